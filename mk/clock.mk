# clock, cell mix and lane reports

CLOCK_DB ?= $(B)/6_final.odb
CLOCK_SPEF ?= $(B)/6_final.spef
# Set CLOCK_PARASITICS=estimate to time a database that is not routed yet from placement estimates.
CLOCK_PARASITICS ?= spef
CLOCK_THREADS ?= 4
CLOCK_REPORTS ?= $(B)/reports
CELL_MIX_FLOORPLAN_DB ?= $(B)/2_floorplan.odb
CELL_MIX_DB ?= $(B)/6_final.odb
CLOCK_CASE ?= $(B)/clock-case

TIMING_SESSION = THREADS=$(CLOCK_THREADS) TIMING_DB=$(CLOCK_DB) SPEF=$(CLOCK_SPEF) PARASITICS=$(CLOCK_PARASITICS)
CLOCK_OPENROAD = $(OPENROAD) -exit -no_init -threads $(CLOCK_THREADS)

.PHONY: clock-figures cell-mix lane-report test-clock-figures test-cell-mix test-lane-report

# clock tree figures at SS
clock-figures:
	@mkdir -p $(CLOCK_REPORTS)
	@rm -f $(CLOCK_REPORTS)/clock_figures.txt
	@echo "$(TIMING_SESSION) CORNER=slow $(CLOCK_OPENROAD) scripts/clock_figures.tcl"
	@$(TIMING_SESSION) CORNER=slow REPORT=$(CLOCK_REPORTS)/clock_figures.txt \
		$(CLOCK_OPENROAD) scripts/clock_figures.tcl > $(CLOCK_REPORTS)/clock_figures.log 2>&1; status=$$?; \
	if [ -f $(CLOCK_REPORTS)/clock_figures.txt ]; then cat $(CLOCK_REPORTS)/clock_figures.txt; \
	else grep -E "^(FAIL|Error)" $(CLOCK_REPORTS)/clock_figures.log || tail -n 20 $(CLOCK_REPORTS)/clock_figures.log; status=1; fi; \
	exit $$status

# utilization and threshold voltage mix
cell-mix:
	@mkdir -p $(CLOCK_REPORTS)
	FLOORPLAN_DB=$(CELL_MIX_FLOORPLAN_DB) FINAL_DB=$(CELL_MIX_DB) REPORT=$(CLOCK_REPORTS)/cell_mix.txt \
		$(CLOCK_OPENROAD) scripts/cell_mix.tcl

# lane report for the PHY team, one session per corner
# Both corners always run, so the report is whole even when one corner misses.
lane-report:
	@mkdir -p $(CLOCK_REPORTS)
	@rm -f $(CLOCK_REPORTS)/lane_report*.txt
	@status=0; for corner in slow fast; do \
		echo "$(TIMING_SESSION) CORNER=$$corner $(CLOCK_OPENROAD) scripts/lane_report.tcl"; \
		$(TIMING_SESSION) CORNER=$$corner REPORT=$(CLOCK_REPORTS)/lane_report_$$corner.txt \
			$(CLOCK_OPENROAD) scripts/lane_report.tcl > $(CLOCK_REPORTS)/lane_report_$$corner.log 2>&1 \
			|| { status=1; grep -E "^(FAIL|Error)" $(CLOCK_REPORTS)/lane_report_$$corner.log; }; \
		test -f $(CLOCK_REPORTS)/lane_report_$$corner.txt || status=1; \
	done; \
	cat $(CLOCK_REPORTS)/lane_report_slow.txt $(CLOCK_REPORTS)/lane_report_fast.txt > $(CLOCK_REPORTS)/lane_report.txt 2>/dev/null || status=1; \
	head -n 20 $(CLOCK_REPORTS)/lane_report_slow.txt $(CLOCK_REPORTS)/lane_report_fast.txt 2>/dev/null; \
	echo "lane report in $(CLOCK_REPORTS)/lane_report.txt"; \
	exit $$status

# fault tests of the clock, lane and cell mix checks
# Each check must fail on known faults and name every one. A fault whose query finds nothing
# only warns and leaves its figure passing, so such a warning fails the test.
test-clock-figures:
	@mkdir -p $(CLOCK_CASE)
	@$(TIMING_SESSION) SDC=tests/cases/clock_figures_faults.sdc CORNER=slow REPORT=$(CLOCK_CASE)/clock_figures.txt \
		$(CLOCK_OPENROAD) scripts/clock_figures.tcl > $(CLOCK_CASE)/clock_figures.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then \
		echo "clock_figures ended with status $$status on faulty constraints, not with failed figures"; \
		grep -E "^(FAIL|Error)" $(CLOCK_CASE)/clock_figures.log || tail -n 20 $(CLOCK_CASE)/clock_figures.log; exit 1; fi
	@if grep -E "^\[WARNING STA-[0-9]+\] .* not found" $(CLOCK_CASE)/clock_figures.log; then \
		echo "a fault of tests/cases/clock_figures_faults.sdc finds nothing"; exit 1; fi
	@for item in "rx_lclk2" "core_clk port to tx_lclk3" "tx_lclk0-3 spread"; do \
		grep -q "^FAIL $$item" $(CLOCK_CASE)/clock_figures.log \
		|| { echo "clock_figures missed $$item"; tail -n 20 $(CLOCK_CASE)/clock_figures.log; exit 1; }; done
	@grep "^FAIL" $(CLOCK_CASE)/clock_figures.log
	@echo "clock_figures failed the faulty constraints as it should"

test-lane-report:
	@mkdir -p $(CLOCK_CASE)
	@if $(TIMING_SESSION) SDC=tests/cases/lane_report_faults.sdc CORNER=slow REPORT=$(CLOCK_CASE)/lane_report.txt \
		$(CLOCK_OPENROAD) scripts/lane_report.tcl > $(CLOCK_CASE)/lane_report.log 2>&1; then \
		echo "lane_report passed faulty constraints"; exit 1; fi
	@for item in "tx_lane0_data\[5\] no setup or hold check" "tx lane 1 outside the window" "rx lane 3 capture fails"; do \
		grep -q "^FAIL $$item" $(CLOCK_CASE)/lane_report.log \
		|| { echo "lane_report missed $$item"; tail -n 20 $(CLOCK_CASE)/lane_report.log; exit 1; }; done
	@grep "^FAIL" $(CLOCK_CASE)/lane_report.log
	@echo "lane_report failed the faulty constraints as it should"

test-cell-mix:
	@mkdir -p $(CLOCK_CASE)
	FINAL_DB=$(CELL_MIX_DB) CASE_DB=$(CLOCK_CASE)/cell_mix.odb $(CLOCK_OPENROAD) tests/cases/cell_mix_faults.tcl \
		> $(CLOCK_CASE)/cell_mix_faults.log 2>&1 || { tail -n 20 $(CLOCK_CASE)/cell_mix_faults.log; exit 1; }
	@if FLOORPLAN_DB=$(CLOCK_CASE)/no_floorplan.odb FINAL_DB=$(CLOCK_CASE)/cell_mix.odb \
		$(CLOCK_OPENROAD) scripts/cell_mix.tcl > $(CLOCK_CASE)/cell_mix.log 2>&1; then \
		echo "cell_mix passed a faulty database"; exit 1; fi
	@for item in "$(CLOCK_CASE)/no_floorplan.odb can't be read" "SLVT share of cells"; do \
		grep -q "^FAIL $$item" $(CLOCK_CASE)/cell_mix.log \
		|| { echo "cell_mix missed $$item"; tail -n 20 $(CLOCK_CASE)/cell_mix.log; exit 1; }; done
	@grep "^FAIL" $(CLOCK_CASE)/cell_mix.log
	@echo "cell_mix failed the faulty database as it should"
