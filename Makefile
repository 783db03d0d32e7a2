# tte flow, checks and hand-off

export FLOW_HOME ?= /opt/orfs/flow
export TTE_DESIGN ?= $(CURDIR)/design.json
export TTE_BUILD ?= $(CURDIR)/build/tte

# Keep TMPDIR short, because Yosys' ABC can hang on a long one.
export TMPDIR := /tmp

# tools and paths
OPENROAD ?= openroad
YOSYS ?= yosys
export THREADS ?= 8
# Detailed routing has a pinned count of its own, since it is most of a pass and runs alone.
ROUTE_THREADS ?= 12
B := $(TTE_BUILD)
LOGS := $(B)/logs
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TTE_DESIGN) 2>/dev/null)
FLOW := flow/settings.tcl flow/setup.tcl flow/rc.tcl
SDC := constraints/tte.sdc

# stage runner, tail of the log on failure
define run_stage
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; echo "$(1) failed, log in $(LOGS)/$(1).log"; exit 1; }
endef

.PHONY: all synth floorplan pdn legalize place cts route finish eco handoff ci-place check-floorplan test-check-floorplan early picture clean-flow probe-grt

all: finish

# flow stages

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/2_pdn.odb
legalize: $(B)/3_2_legalized.odb
place: $(B)/3_place.odb
cts: $(B)/4_cts.odb
route: $(B)/5_route.odb
finish: $(B)/6_final.gds
eco: $(B)/5_4_swap.odb

# synthesis to routing
$(B)/1_synth.v: flow/synth.tcl flow/settings.tcl $(TTE_DESIGN) $(RTL)
	@test -n "$(RTL)" || { echo "no file list in $(TTE_DESIGN)"; exit 1; }
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)
	@cat $(B)/reports/synth_cells.txt

$(B)/2_floorplan.odb: flow/floorplan.tcl $(FLOW) $(SDC) $(B)/1_synth.v
	$(call run_stage,2_floorplan,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/floorplan.tcl)

$(B)/2_pdn.odb: flow/pdn.tcl $(FLOW) $(B)/2_floorplan.odb
	$(call run_stage,2_pdn,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/pdn.tcl)

$(B)/3_2_legalized.odb: flow/place.tcl flow/scan.tcl $(FLOW) $(SDC) $(B)/2_pdn.odb
	$(call run_stage,3_2_legalize,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/place.tcl)
	@grep -E "^(worst slack|tns|Design area)" $(LOGS)/3_2_legalize.log

$(B)/3_place.odb: flow/place_repair.tcl $(FLOW) $(SDC) $(B)/3_2_legalized.odb
	$(call run_stage,3_place,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/place_repair.tcl)
	@head -n 13 $(B)/reports/3_place_timing.txt
	@grep -E "^(worst slack|tns|Design area)" $(LOGS)/3_place.log

$(B)/4_1_tree.odb: flow/cts.tcl flow/scan.tcl $(FLOW) $(SDC) $(B)/3_place.odb
	$(call run_stage,4_1_tree,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/cts.tcl)

# The lane window is tuned at the slow corner alone.
$(B)/4_2_lanes.odb: flow/lanes.tcl $(FLOW) $(SDC) constraints/tte_func.sdc $(B)/4_1_tree.odb
	$(call run_stage,4_2_lanes,env TTE_CORNER=slow $(OPENROAD) -exit -no_init -threads $(THREADS) flow/lanes.tcl)
	@grep "^lane" $(LOGS)/4_2_lanes.log

# hold repair, one mode per session
$(B)/4_3_hold_func.odb: flow/cts_repair.tcl $(FLOW) $(SDC) constraints/tte_func.sdc $(B)/4_2_lanes.odb
	$(call run_stage,4_3_hold_func,env TTE_MODE=func $(OPENROAD) -exit -no_init -threads $(THREADS) flow/cts_repair.tcl)

$(B)/4_cts.odb: flow/cts_repair.tcl $(FLOW) $(SDC) constraints/tte_shift.sdc $(B)/4_3_hold_func.odb
	$(call run_stage,4_cts,env TTE_MODE=shift $(OPENROAD) -exit -no_init -threads $(THREADS) flow/cts_repair.tcl)

$(B)/5_1_global_route.odb: flow/route.tcl $(FLOW) $(SDC) constraints/tte_func.sdc $(B)/4_cts.odb
	$(call run_stage,5_1_global_route,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/route.tcl)

$(B)/5_route.odb: flow/detail_route.tcl $(FLOW) $(B)/5_1_global_route.odb
	$(call run_stage,5_route,env THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl)

# extraction and timing ECO
$(B)/5_route.spef: flow/extract.tcl $(FLOW) $(B)/5_route.odb
	$(call run_stage,5_2_extract,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/extract.tcl)

$(B)/5_3_eco_shift.odb: flow/eco.tcl $(FLOW) $(SDC) constraints/tte_shift.sdc $(B)/5_route.odb $(B)/5_route.spef
	$(call run_stage,5_3_eco_shift,env TTE_MODE=shift $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco.tcl)
	@grep -E "^(worst slack|tns|ECO)" $(LOGS)/5_3_eco_shift.log

$(B)/5_3_eco_func.odb: flow/eco.tcl $(FLOW) $(SDC) constraints/tte_func.sdc $(B)/5_3_eco_shift.odb $(B)/5_route.spef
	$(call run_stage,5_3_eco_func,env TTE_MODE=func $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco.tcl)
	@grep -E "^(==|worst slack|tns|electrical|SLVT share|ECO)" $(LOGS)/5_3_eco_func.log

# receive clock ECO, in shift mode
$(B)/5_3_eco_clock.odb: flow/eco_clock.tcl $(FLOW) $(SDC) constraints/tte_shift.sdc $(B)/5_3_eco_func.odb $(B)/5_route.spef
	$(call run_stage,5_3_eco_clock,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco_clock.tcl)
	@grep -E "^(lane|ECO|worst slack)" $(LOGS)/5_3_eco_clock.log

# ECO route
# The block is routed again only if the ECO did more than swap threshold flavors. The last attempt
# routes the whole block, and by default it is the only one. With ECO_ROUTE_ATTEMPTS="1 2 3",
# exit code 3 means that a partial attempt stopped on a pin without access points (DRT-1231). That
# pin is added to the blocked list, whose cells' nets the next attempt also routes again.
ECO_ROUTE_ATTEMPTS ?= 1
$(B)/5_3_eco.odb: flow/eco_route.tcl flow/route_markers.tcl $(FLOW) $(SDC) constraints/tte_func.sdc $(B)/5_3_eco_clock.odb $(B)/5_route.odb
	@mkdir -p $(LOGS)
	@echo "== 5_3_eco"
	@rm -f $(B)/5_3_eco_blocked_pins.txt; touch $(B)/5_3_eco_blocked_pins.txt
	@for attempt in $(ECO_ROUTE_ATTEMPTS); do \
		status=0; ECO_ROUTE_ATTEMPT=$$attempt ECO_ROUTE_LAST=$(lastword $(ECO_ROUTE_ATTEMPTS)) THREADS=$(ROUTE_THREADS) \
			$(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/eco_route.tcl \
			> $(LOGS)/5_3_eco_$$attempt.log 2>&1 || status=$$?; \
		grep -E "^(ECO|router violations|\[ERROR DRT-1231\])" $(LOGS)/5_3_eco_$$attempt.log; \
		if [ $$status -eq 0 ]; then exit 0; fi; \
		if [ $$status -ne 3 ]; then tail -n 40 $(LOGS)/5_3_eco_$$attempt.log; exit 1; fi; \
		pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$$/\1/p' $(LOGS)/5_3_eco_$$attempt.log); \
		if [ -z "$$pins" ]; then echo "5_3_eco: exit 3 without a DRT-1231 line"; exit 1; fi; \
		printf "%s\n" "$$pins" >> $(B)/5_3_eco_blocked_pins.txt; \
	done; echo "5_3_eco: no attempt routed the block"; exit 1

# threshold swaps against the rerouted block's own extraction
$(B)/5_3_eco.spef: flow/extract.tcl $(FLOW) $(B)/5_3_eco.odb
	$(call run_stage,5_4_extract,env EXTRACT_STAGE=5_3_eco $(OPENROAD) -exit -no_init -threads $(THREADS) flow/extract.tcl)

$(B)/5_4_swap.odb: flow/swap.tcl $(FLOW) $(SDC) constraints/tte_func.sdc $(B)/5_3_eco.odb $(B)/5_3_eco.spef
	$(call run_stage,5_4_swap,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/swap.tcl)
	@grep -E "^(==|worst slack|tns|electrical|SLVT share|slew round)" $(LOGS)/5_4_swap.log

# GDS
$(B)/6_final.odb $(B)/6_final.gds &: flow/finish.tcl $(FLOW) $(SDC) $(B)/5_4_swap.odb
	$(call run_stage,6_finish,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/finish.tcl)

# hand-off views and own checks, by topic
include $(wildcard mk/*.mk)

# floorplan and scan check
# CI checks the legalized placement, before timing repair (PLACED selects another).
PLACED ?= $(B)/3_2_legalized.odb
check-floorplan: $(PLACED)
	CHECK_DB=$(PLACED) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The check must fail on a placed design with a turned bank, a pin on the wrong edge and a broken chain.
CASE := $(B)/check-case
test-check-floorplan: $(PLACED)
	@mkdir -p $(CASE)
	PLACED_DB=$(PLACED) CHECK_DB=$(CASE)/3_place.odb $(OPENROAD) -exit -no_init tests/cases/floorplan_faults.tcl > $(CASE)/make.log 2>&1 \
		|| { tail -n 20 $(CASE)/make.log; exit 1; }
	@if CHECK_DB=$(CASE)/3_place.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(CASE)/check.log 2>&1; then \
		echo "check_floorplan passed a faulty floorplan"; exit 1; fi
	@for item in macros/banks pins/tlp_in_hdr scan/chain3; do \
		grep -q "^FAIL $$item" $(CASE)/check.log \
		|| { echo "check_floorplan missed $$item"; tail -n 5 $(CASE)/check.log; exit 1; }; done
	@grep "^FAIL" $(CASE)/check.log
	@echo "check_floorplan failed the faulty floorplan as it should"

# early sign-off on a saved database
# Neither this target nor picture depends on the database, to avoid restarting the flow after an
# RTL edit.
EARLY_DB ?= $(B)/3_place.odb
EARLY_OUT ?= $(CURDIR)/build/signoff-early
early:
	@test -f $(EARLY_DB) || { echo "no $(EARLY_DB), run make place first"; exit 1; }
	signoff run signoff/tte.toml -j $(THREADS) --early $(EARLY_DB) --out $(EARLY_OUT)

# layout picture
# Qt's offscreen platform lets save_image draw without a display.
PICTURE_STAGE ?= 3_place
PICTURE_FILE ?= $(CURDIR)/runs/place.png
picture:
	@test -f $(B)/$(PICTURE_STAGE).odb || { echo "no $(B)/$(PICTURE_STAGE).odb, run that stage first"; exit 1; }
	PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_FILE=$(PICTURE_FILE) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -threads $(THREADS) flow/picture.tcl
	@echo "picture in $(PICTURE_FILE)"

# global-route probe of a saved database
# PROBE_TIMING=1 also reports core_clk setup from the placement estimate.
PROBE_DB ?= $(B)/3_2_legalized.odb
PROBE_ITERATIONS ?= 5
probe-grt:
	@test -f $(PROBE_DB) || { echo "no $(PROBE_DB)"; exit 1; }
	@mkdir -p $(B)/probe
	PROBE_DB=$(PROBE_DB) PROBE_ITERATIONS=$(PROBE_ITERATIONS) TTE_BUILD=$(B)/probe \
		$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/grt_probe.tcl > $(B)/probe/grt_probe.log 2>&1
	@grep -E "^region|Total wirelength|^Total " $(B)/probe/grt_probe.log
	python3 scripts/congestion_map.py $(B)/probe/reports/grt_probe_congestion.rpt 10

# CI placement and early sign-off
# CI stops before timing repair, which takes longer than CI allows.
ci-place: check-floorplan test-check-floorplan
	$(MAKE) early EARLY_DB=$(PLACED)

# remove the build
clean-flow:
	rm -rf $(B)

# testbench, models and sign-off

SIGNOFF ?= signoff
CONFIG := signoff/tte.toml

.PHONY: bench model ci ci-signoff

# RTL checks and testbench
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

# Murphi models of the ordering rules, outside CI
model:
	$(MAKE) -C model

# own checks, each run even after a failure
OWN_CHECKS ?= check-floorplan scan-shift xcheck clock-figures cell-mix lane-report model-check
# SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff own-checks
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check PLACED=$(B)/6_final.odb || failed="$$failed $$check"; done; \
		if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# full sign-off with the views and own checks
signoff: handoff
	@status=0; $(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/tte || status=$$?; \
		$(MAKE) --no-print-directory own-checks || status=1; exit $$status

# CI checks of the RTL
ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-ci

# RTL checks, the lane edge test, the link-reset session tests, the lane pointer check and the
# two-engine test, each with its faulty case
.PHONY: ci-bench
ci-bench: ci-signoff
	$(MAKE) --no-print-directory test-lane-edge
	$(MAKE) --no-print-directory test-session
	$(MAKE) --no-print-directory test-session-skip
	$(MAKE) --no-print-directory lane-pointer
	$(MAKE) --no-print-directory test-lane-pointer
	$(MAKE) --no-print-directory pair
	$(MAKE) --no-print-directory test-pair

# The RTL checks and the flow to the legalized placement share no files, so CI runs them side by
# side.
ci:
	$(MAKE) --no-print-directory -j3 --output-sync=recurse ci-bench ci-place
