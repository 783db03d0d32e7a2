# Scan shift simulation and the four-state reset check

.PHONY: scan-shift test-scan-shift xcheck test-xcheck

SCAN_WORK := build/scanC
NETLIST ?= $(B)/6_final.v
NETLIST_DB ?= $(basename $(NETLIST)).odb

# A netlist that is not there yet is written from the database beside it.
ifeq ($(wildcard $(NETLIST)),)
SCAN_NETLIST := $(SCAN_WORK)/$(notdir $(NETLIST))
$(SCAN_NETLIST): $(wildcard $(NETLIST_DB))
	@test -f $(NETLIST_DB) || { echo "FAIL scan shift: neither $(NETLIST) nor $(NETLIST_DB) exists"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	SCAN_DB=$(NETLIST_DB) SCAN_NETLIST=$@ $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/scan_shift_netlist.tcl > $(SCAN_WORK)/write_verilog.log 2>&1 \
		|| { tail -n 20 $(SCAN_WORK)/write_verilog.log; exit 1; }
else
SCAN_NETLIST := $(NETLIST)
endif

# shift simulation through every chain
scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(SCAN_WORK)/shift

# scan shift fault test
# One copy has a flop of chain 5 out of shift, the other has chain 12 cut. Each must fail on
# its own chain and no other.
SCAN_CASE := $(SCAN_WORK)/case
test-scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_CASE)
	python3 tests/cases/scan_shift_faults.py $(SCAN_NETLIST) $(SCAN_CASE)
	@for fault in enable:5 cut:12; do \
		name=$${fault%:*}; chain=$${fault#*:}; \
		if python3 scripts/scan_shift.py --netlist $(SCAN_CASE)/$${name}_fault.v --work $(SCAN_CASE)/$$name > $(SCAN_CASE)/$$name.log 2>&1; then \
			echo "scan_shift passed a netlist with chain $$chain broken"; exit 1; fi; \
		grep -q "^FAIL chain $$chain[: ]" $(SCAN_CASE)/$$name.log \
			|| { echo "scan_shift did not name chain $$chain"; tail -n 20 $(SCAN_CASE)/$$name.log; exit 1; }; \
		if grep "^FAIL chain" $(SCAN_CASE)/$$name.log | grep -v "^FAIL chain $$chain[: ]"; then \
			echo "scan_shift failed other chains too, so the netlist itself is faulty"; exit 1; fi; \
		grep "^FAIL chain" $(SCAN_CASE)/$$name.log; \
	done
	@echo "scan_shift failed both broken netlists on the broken chain, as it should"

# four-state reset check
# Run on the synthesized netlist with the kit's cell models, because Icarus 13 does not elaborate
# the RTL (it wants casts on enum assignments).
XCHECK_WORK := build/xcheckC
XCHECK_NETLIST ?= $(B)/1_synth.v

xcheck:
	scripts/xcheck.sh $(XCHECK_NETLIST) $(XCHECK_WORK)/run

# xcheck fault test
# The case leaves the tx_lane2_valid flop without reset, and the check must name that output.
test-xcheck:
	@mkdir -p $(XCHECK_WORK)/case
	python3 tests/cases/xcheck_fault.py $(XCHECK_NETLIST) $(XCHECK_WORK)/case/tx_valid_fault.v
	@if scripts/xcheck.sh $(XCHECK_WORK)/case/tx_valid_fault.v $(XCHECK_WORK)/case > $(XCHECK_WORK)/case/make.log 2>&1; then \
		echo "xcheck passed a netlist with tx_lane2_valid never reset"; exit 1; fi
	@grep -q "^FAIL tx_lane2_valid is" $(XCHECK_WORK)/case/make.log \
		|| { echo "xcheck did not name tx_lane2_valid"; tail -n 20 $(XCHECK_WORK)/case/make.log; exit 1; }
	@if grep "^FAIL [a-z]" $(XCHECK_WORK)/case/make.log | grep -v "^FAIL tx_lane2_valid is" | grep -v "^FAIL xcheck:"; then \
		echo "xcheck found other unknown outputs, so the netlist itself is faulty"; exit 1; fi
	@grep -m 3 "^FAIL" $(XCHECK_WORK)/case/make.log
	@echo "xcheck failed the netlist without a reset on tx_lane2_valid, as it should"
