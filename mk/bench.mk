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
