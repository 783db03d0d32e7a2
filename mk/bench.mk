# lane edge fault test

# testbench binary from make bench or make ci-signoff
BENCH_BIN ?= $(firstword $(wildcard build/signoff-ci/bench/obj/bench build/signoff-bench/bench/obj/bench))
LANE_EDGE_CASE ?= build/lane-edge-case

.PHONY: test-lane-edge

# The far end's same-edge check backs the lane window's multicycle paths, so it must fail on a
# lane bit that changes between two edges of its forwarded clock.
test-lane-edge:
	@test -n "$(BENCH_BIN)" && test -x "$(BENCH_BIN)" || { echo "no bench binary: run make bench or make ci-signoff first"; exit 1; }
	@mkdir -p $(LANE_EDGE_CASE)
	$(BENCH_BIN) +verilator+seed+1 +test=align +period_ns=0.909 +lane_edge_fault > $(LANE_EDGE_CASE)/run.log 2>&1 || true
	@grep -q "BENCH FAIL.*lane 0 data changed at .* between rising edges of tx_lclk0" $(LANE_EDGE_CASE)/run.log \
		|| { echo "the same-edge check missed the turned lane bit"; tail -n 20 $(LANE_EDGE_CASE)/run.log; exit 1; }
	@if grep -q "^BENCH PASS" $(LANE_EDGE_CASE)/run.log; then echo "the faulty run passed"; exit 1; fi
	@grep "lane 0 data changed" $(LANE_EDGE_CASE)/run.log
	@echo "the same-edge check failed the turned lane bit as it should"

# link-reset session fault case

# The link control before the 16-bit session number (commit 8638448) kept one session bit and
# inverted it at every restart of its own. Three starts before the far end's answer to the first,
# or a core reset that cuts a restart's start, give the answer to an older start the session of the
# newest. Its five files put that bit in header bit 23 with zeros above, so the far-end model
# still reads them, and both session tests must fail on them for that reason.
SESSION_CASE ?= build/session-case
SESSION_COMMIT := 8638448
SESSION_FILES := tte_pkg.sv tte_link_control.sv tte_rx_parse.sv tte_segment.sv tte.sv
SESSION_JOBS ?= 2
SESSION_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TTE_DESIGN))
SESSION_TB = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(TTE_DESIGN))

# The case is built without optimisation, which takes a minute or two where -Os takes over ten.
SESSION_VERILATOR := verilator --binary --timing -j $(SESSION_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique --output-split-cfuncs 1000 --output-groups 2 --top-module tte_tb \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0"

.PHONY: test-session

test-session:
	@mkdir -p $(SESSION_CASE)/rtl
	@for file in $(SESSION_FILES); do \
		git show $(SESSION_COMMIT):rtl/$$file > $(SESSION_CASE)/rtl/$$file \
			|| { echo "rtl/$$file of commit $(SESSION_COMMIT) is not in this clone"; exit 1; }; done
	@echo "== session case build in $(SESSION_CASE)"
	@$(SESSION_VERILATOR) --Mdir $(SESSION_CASE)/obj -o bench tb/tte_pair_cells.sv \
		$(foreach file,$(SESSION_RTL),$(if $(filter $(notdir $(file)),$(SESSION_FILES)),$(SESSION_CASE)/rtl/$(notdir $(file)),$(file))) \
		$(SESSION_TB) > $(SESSION_CASE)/build.log 2>&1 \
		|| { tail -n 30 $(SESSION_CASE)/build.log; echo "session case build failed, log in $(SESSION_CASE)/build.log"; exit 1; }
	@for test in session_starts session_core; do \
		$(SESSION_CASE)/obj/bench +verilator+seed+1 +test=$$test +period_ns=0.909 > $(SESSION_CASE)/$$test.log 2>&1; done
	@missed=0; \
	for expected in "session_starts:engine sent a credit init at .* on a stale far-end answer" \
			"session_starts:engine sent .* under a stale far-end credit init" \
			"session_starts:far-end write lost without a disturbance" \
			"session_core:engine sent a link-reset start with session .*, the same as its previous start" \
			"session_core:engine sent a credit init at .* on a stale far-end answer"; do \
		test=$${expected%%:*}; text=$${expected#*:}; \
		if grep -m 1 "^BENCH FAIL.*$$text" $(SESSION_CASE)/$$test.log; then :; \
		else echo "test=$$test did not fail with: $$text"; missed=1; fi; done; \
	for test in session_starts session_core; do \
		if grep -q "^BENCH PASS" $(SESSION_CASE)/$$test.log; then echo "test=$$test passed the one-bit session"; missed=1; fi; done; \
	if [ $$missed -ne 0 ]; then echo "the session case was not failed as it should be, logs in $(SESSION_CASE)"; exit 1; fi; \
	echo "both session tests failed the one-bit session as they should"

# session check fault case

# The session check lets a start skip one number for each core reset that may have cut a start
# after it took its number: one that cut an alignment beat from its T-PDU at the pins, or one
# asserted with a restart's start due and nothing at the pins. +session_fault=plain reads every
# session one higher from the first core reset that cut nothing, +session_fault=cut from the
# first one that cut a beat and +session_fault=hidden from the first one with a start due. The
# first such reset in test=session_core leaves its start uncut, so the hidden fault runs in
# test=reset_core, whose first one cuts it. Each run must fail on a skip without a cut or on two
# skips behind one cut.
SESSION_SKIP_CASE ?= build/session-skip-case

.PHONY: test-session-skip

test-session-skip:
	@test -n "$(BENCH_BIN)" && test -x "$(BENCH_BIN)" || { echo "no bench binary: run make bench or make ci-signoff first"; exit 1; }
	@mkdir -p $(SESSION_SKIP_CASE)
	@for run in plain:session_core cut:session_core hidden:reset_core; do \
		fault=$${run%%:*}; test=$${run#*:}; \
		$(BENCH_BIN) +verilator+seed+1 +test=$$test +period_ns=0.909 +session_fault=$$fault \
			> $(SESSION_SKIP_CASE)/$$fault.log 2>&1; done; true
	@missed=0; \
	for expected in "plain:with no start cut at the pins since" \
			"cut:or up to 1 more for the starts cut at the pins since" \
			"hidden:or up to 1 more for the starts cut at the pins since"; do \
		fault=$${expected%%:*}; text=$${expected#*:}; \
		if grep -m 1 "^BENCH FAIL.*engine sent a link-reset start with session .*, expected .*$$text" $(SESSION_SKIP_CASE)/$$fault.log; then :; \
		else echo "+session_fault=$$fault did not fail with: $$text"; missed=1; fi; \
		if grep -q "^BENCH PASS" $(SESSION_SKIP_CASE)/$$fault.log; then echo "+session_fault=$$fault passed"; missed=1; fi; done; \
	if [ $$missed -ne 0 ]; then echo "the session check missed a fault, logs in $(SESSION_SKIP_CASE)"; exit 1; fi; \
	echo "the session check failed all three skips as it should"
