# Clock tree figures, utilization and cell mix, and the lane report for the PHY team

CLOCK_REPORTS ?= $(B)/reports
CELL_MIX_FLOORPLAN_DB ?= $(B)/2_floorplan.odb
CELL_MIX_DB ?= $(B)/6_final.odb
CLOCK_CASE ?= $(B)/clock-case
CLOCK_THREADS ?= 4
CLOCK_OPENROAD = $(OPENROAD) -exit -no_init -threads $(CLOCK_THREADS)

.PHONY: cell-mix test-cell-mix

cell-mix:
	@mkdir -p $(CLOCK_REPORTS)
	FLOORPLAN_DB=$(CELL_MIX_FLOORPLAN_DB) FINAL_DB=$(CELL_MIX_DB) REPORT=$(CLOCK_REPORTS)/cell_mix.txt \
		$(CLOCK_OPENROAD) scripts/cell_mix.tcl

# The check must fail on a database with known faults, and name every fault.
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
