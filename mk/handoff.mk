# hand-off views and timing model check

STA ?= sta
MODELS := $(B)/views/tte_slow.lib $(B)/views/tte_fast.lib
HANDOFF := $(B)/handoff
MODEL_CHECK := $(B)/model-check
MODEL_CASE := $(B)/model-case
MODEL_SESSION = env SIDE=model WORK=$(MODEL_CHECK) $(STA) -no_init -exit -threads $(THREADS) scripts/model_check.tcl

.PHONY: handoff lef-check test-lef-check model-check test-model-check

# timing models, one corner per session
# A session of its own keeps slow delays out of the fast model. Each session writes both the late
# and the early model.
$(MODELS): $(B)/views/tte_%.lib: flow/views.tcl $(FLOW) $(SDC) constraints/tte_func.sdc $(B)/6_final.odb
	$(call run_stage,views_$*,env TTE_CORNER=$* $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views.tcl)
	@tail -n 1 $(LOGS)/views_$*.log

# early models, written with the late ones
$(B)/views/tte_%_early.lib: $(B)/views/tte_%.lib ;

# hand-off folder
# The mode files source tte.sdc from constraints/, so the folder keeps that layout.
handoff: $(B)/6_final.gds $(MODELS) $(MODELS:.lib=_early.lib) lef-check
	@mkdir -p $(HANDOFF)/constraints
	cp $(B)/6_final.gds $(HANDOFF)/tte.gds
	cp $(B)/6_final.lef $(HANDOFF)/tte.lef
	cp $(B)/6_final.v $(HANDOFF)/tte.v
	cp $(B)/6_final.spef $(HANDOFF)/tte.spef
	cp $(MODELS) $(MODELS:.lib=_early.lib) $(HANDOFF)/
	cp constraints/tte.sdc constraints/tte_func.sdc constraints/tte_shift.sdc $(HANDOFF)/constraints/
	@{ echo "tte hand-off views, from $(B)"; echo; \
		echo "tte.gds      layout; the SRAM macros are placed as empty cells, without layout of their own"; \
		echo "tte.lef      abstract: signal pins on M4 (west) and M5 (north, south), supplies on M7, obstructions M1 to M7"; \
		echo "tte.v        final netlist, with the scan ports; tte.spef its extracted parasitics"; \
		echo "tte_slow.lib, tte_fast.lib              timing model at SS and FF, functional mode, late delays (setup)"; \
		echo "tte_slow_early.lib, tte_fast_early.lib  the same with each output's earliest delay (hold), read with read_liberty -min"; \
		echo "constraints/tte_func.sdc, tte_shift.sdc  the two modes; each sources tte.sdc and /opt/signoff/sdc.tcl"; \
		echo; echo "The models carry no OCV derate, no driving cell and no output load: the top applies its own."; \
		echo "Their header comment says whether any port arc passes through an SRAM macro, whose view is typical only."; \
		} > $(HANDOFF)/README
	@ls -l $(HANDOFF) $(HANDOFF)/constraints

# abstract check
lef-check: $(B)/6_final.gds
	@mkdir -p $(LOGS)
	@LEF=$(B)/6_final.lef NETLIST=$(B)/6_final.v $(OPENROAD) -exit -no_init scripts/lef_check.tcl > $(LOGS)/lef_check.log 2>&1; status=$$?; \
		grep -E "^(pass|FAIL|lef check)" $(LOGS)/lef_check.log || { tail -n 20 $(LOGS)/lef_check.log; status=1; }; \
		exit $$status

# The check must fail on an abstract with a pin off its edge, VDD on M6 and no M3 obstruction.
LEF_CASE := $(B)/lef-case
test-lef-check: $(B)/6_final.gds
	@mkdir -p $(LEF_CASE)
	tclsh tests/cases/lef_check_faults.tcl $(B)/6_final.lef $(LEF_CASE)/tte.lef
	@if LEF=$(LEF_CASE)/tte.lef NETLIST=$(B)/6_final.v $(OPENROAD) -exit -no_init scripts/lef_check.tcl > $(LEF_CASE)/check.log 2>&1; then \
		echo "lef_check passed a faulty abstract"; exit 1; fi
	@for item in "pins on the edges" "supply VDD" "obstructions"; do \
		grep -q "^FAIL $$item " $(LEF_CASE)/check.log \
		|| { echo "lef_check missed $$item"; tail -n 20 $(LEF_CASE)/check.log; exit 1; }; done
	@grep "^FAIL" $(LEF_CASE)/check.log
	@echo "lef_check failed the faulty abstract as it should"

# block side of the model check
# The block and the model are timed with the same port constraints, one corner and one side per
# session. The block side is the long one, so its results are kept for the faulty case.
$(MODEL_CHECK)/block_%.txt $(MODEL_CHECK)/block_%.sdc: scripts/model_check.tcl scripts/netlist_ports.tcl $(SDC) constraints/tte_func.sdc $(B)/6_final.odb
	$(call run_stage,model_check_block_$*,env CORNER=$* SIDE=block WORK=$(MODEL_CHECK) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/model_check.tcl)

# model side against the block
# Both corners always run, so the report is whole even when one corner misses.
model-check: $(MODELS) $(MODELS:.lib=_early.lib) $(MODEL_CHECK)/block_slow.txt $(MODEL_CHECK)/block_fast.txt
	@status=0; for corner in slow fast; do \
		CORNER=$$corner $(MODEL_SESSION) > $(MODEL_CHECK)/model_$$corner.log 2>&1 || status=1; \
		grep -E "^(pass|FAIL|tte timing|model check)" $(MODEL_CHECK)/model_$$corner.log \
		|| { tail -n 20 $(MODEL_CHECK)/model_$$corner.log; status=1; }; \
	done; exit $$status

# The check must fail on a model with the setup arcs of receive lane 2 shifted 40 ps late and the
# early output arcs of transmit lane 1 shifted 30 ps early, and name both.
test-model-check: $(B)/views/tte_slow.lib $(B)/views/tte_slow_early.lib $(MODEL_CHECK)/block_slow.txt
	@mkdir -p $(MODEL_CASE)
	tclsh tests/cases/model_check_faults.tcl $(B)/views/tte_slow.lib $(B)/views/tte_slow_early.lib \
		$(MODEL_CASE)/tte_slow.lib $(MODEL_CASE)/tte_slow_early.lib
	@if CORNER=slow MODEL=$(MODEL_CASE)/tte_slow.lib $(MODEL_SESSION) > $(MODEL_CASE)/check.log 2>&1; then \
		echo "model_check passed a faulty model"; exit 1; fi
	@for item in "rx_lane2 setup" "tx_lane1 hold"; do \
		grep -q "^FAIL $$item " $(MODEL_CASE)/check.log \
		|| { echo "model_check missed $$item"; tail -n 20 $(MODEL_CASE)/check.log; exit 1; }; done
	@grep "^FAIL" $(MODEL_CASE)/check.log
	@echo "model_check failed the faulty model as it should"
