# Two engines back to back through resets of either end

PAIR_WORK ?= build/pair
# Seed 13 meets, in round 30, lane resets at both engines a few lane cycles apart just before a
# periodic alignment beat. Each deskew drops the other's start, and the link comes up only after
# both engines send a retry start 2,048 core_clk cycles later.
PAIR_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
PAIR_ROUNDS ?= 30
PAIR_JOBS ?= 3
# wall-clock limit of one run, in seconds
PAIR_TIME_LIMIT ?= 600
PAIR_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TTE_DESIGN))
PAIR_TB := tb/tte_pair_pkg.sv tb/tte_pair_cells.sv tb/tte_pair_clock.sv tb/tte_pair_lane.sv \
	tb/tte_pair_ring.sv tb/tte_pair_host.sv tb/tte_pair_tb.sv
PAIR_MODELS := rtl/models/fakeregfile_128x64.v rtl/models/fakeram_256x128.v

# Every variable starts at random, for the reset-state hash.
PAIR_VERILATOR := verilator --binary --timing -j $(PAIR_JOBS) --timescale-override 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique --top-module tte_pair_tb

.PHONY: pair test-pair

# build DIR, RTL files
define pair_build
	@mkdir -p $(1)
	@echo "== pair build in $(1)"
	@$(PAIR_VERILATOR) --Mdir $(1)/obj -o pair $(PAIR_MODELS) $(2) $(PAIR_TB) > $(1)/build.log 2>&1 \
		|| { tail -n 30 $(1)/build.log; echo "pair build failed, log in $(1)/build.log"; exit 1; }
endef

# One run per seed, three at a time. A run passes when it ends in PAIR PASS after its summary.
# The first seed runs again from another random start, and both runs must give the same output
# hash.
pair:
	$(call pair_build,$(PAIR_WORK),$(PAIR_RTL))
	@rm -f $(PAIR_WORK)/*.log.run
	@for seed in $(PAIR_SEEDS) repeat; do echo $$seed; done | xargs -P $(PAIR_JOBS) -I{} sh -c '\
		if [ {} = repeat ]; then args="+seed=$(firstword $(PAIR_SEEDS)) +verilator+seed+7 +verilator+rand+reset+2"; else args="+seed={} +verilator+seed+{} +verilator+rand+reset+2"; fi; \
		timeout $(PAIR_TIME_LIMIT) $(PAIR_WORK)/obj/pair $$args +rounds=$(PAIR_ROUNDS) > $(PAIR_WORK)/seed_{}.log 2>&1; \
		echo $$? > $(PAIR_WORK)/seed_{}.status'
	@failed=""; for seed in $(PAIR_SEEDS) repeat; do \
		log=$(PAIR_WORK)/seed_$$seed.log; status=$$(cat $(PAIR_WORK)/seed_$$seed.status); \
		if [ "$$status" = 124 ]; then echo "seed $$seed: time-out after $(PAIR_TIME_LIMIT) s"; failed="$$failed $$seed"; \
		elif ! grep -q "^summary: .* errors" $$log; then echo "seed $$seed: no summary (status $$status)"; tail -n 5 $$log; failed="$$failed $$seed"; \
		elif [ "$$(grep -v '^- ' $$log | tail -n 1)" != "PAIR PASS" ]; then echo "seed $$seed: PAIR FAIL"; grep -m 5 "PAIR ERROR" $$log; failed="$$failed $$seed"; \
		else echo "seed $$seed: PAIR PASS"; fi; \
		grep "^summary: longest time" $$log; grep "^summary: .* retry starts" $$log; done; \
		first=$$(grep "^summary: control output hash" $(PAIR_WORK)/seed_$(firstword $(PAIR_SEEDS)).log); \
		again=$$(grep "^summary: control output hash" $(PAIR_WORK)/seed_repeat.log); \
		if [ -z "$$first" ] || [ "$$first" != "$$again" ]; then \
			echo "reset state: seed $(firstword $(PAIR_SEEDS)) gave '$$first' and '$$again' from two random starts"; failed="$$failed hash"; \
		else echo "reset state: both random starts of seed $(firstword $(PAIR_SEEDS)) gave the same outputs"; fi; \
		if [ -n "$$failed" ]; then echo "PAIR FAIL:$$failed"; exit 1; fi; echo "pair: every seed passed"

# The same runs on a faulty link control must end in PAIR FAIL. PAIR_FAULT picks the variant
# (tests/cases/pair_faults.py). The link control without the retry fails only at seed 13, where
# round 30 misses the bound. The one of 8638448 (one_bit_session) fails every seed, but only on
# the session numbers of its starts, since no round makes its single bit match a stale answer.
PAIR_FAULT ?= no_retry
PAIR_FAULT_SEEDS ?= $(PAIR_SEEDS)
PAIR_FAULT_ARGS ?=
PAIR_CASE := $(PAIR_WORK)/case-$(PAIR_FAULT)

test-pair:
	@mkdir -p $(PAIR_CASE)
	python3 tests/cases/pair_faults.py $(PAIR_FAULT) $(PAIR_CASE)/tte_link_control.sv
	$(call pair_build,$(PAIR_CASE),$(subst rtl/tte_link_control.sv,$(PAIR_CASE)/tte_link_control.sv,$(PAIR_RTL)))
	@for seed in $(PAIR_FAULT_SEEDS); do echo $$seed; done | xargs -P $(PAIR_JOBS) -I{} sh -c '\
		timeout $(PAIR_TIME_LIMIT) $(PAIR_CASE)/obj/pair +seed={} +rounds=$(PAIR_ROUNDS) $(PAIR_FAULT_ARGS) > $(PAIR_CASE)/seed_{}.log 2>&1; \
		echo $$? > $(PAIR_CASE)/seed_{}.status'
	@caught=""; for seed in $(PAIR_FAULT_SEEDS); do \
		log=$(PAIR_CASE)/seed_$$seed.log; \
		if grep -q "^PAIR FAIL" $$log; then caught="$$caught $$seed"; echo "seed $$seed: PAIR FAIL"; grep -m 3 "PAIR ERROR" $$log; \
		else echo "seed $$seed: $$(grep -v '^- ' $$log | tail -n 1)"; fi; done; \
		if [ -z "$$caught" ]; then echo "the pair test passed the $(PAIR_FAULT) link control"; exit 1; fi; \
		echo "the pair test failed the $(PAIR_FAULT) link control as it should (seeds$$caught)"
