# Scan shift simulation

SCAN_THREADS ?= 4
SCAN_CORE_NETLIST ?= $(BUILD)/ldpc_core/place/ldpc_core.v
SCAN_CORE_CHAINS ?= $(dir $(SCAN_CORE_NETLIST))chains.txt
SCAN_CORE_WORK ?= $(BUILD)/scanshift/ldpc_core

.PHONY: scan-shift-core

# Shift through every chain of the placed core
# The netlist is not a prerequisite, so that this check never starts synthesis or the layout. Run
# make place-core first; the script fails on a missing netlist or chain table.
scan-shift-core:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_CORE_NETLIST) --chains $(SCAN_CORE_CHAINS) \
	  --work $(SCAN_CORE_WORK) --threads $(SCAN_THREADS)
