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

SCAN_TOP_NETLIST ?= $(BUILD)/ldpc_top/place/ldpc_top.v
SCAN_TOP_CHAINS ?= $(dir $(SCAN_TOP_NETLIST))chains.txt
SCAN_TOP_CORE_NETLIST ?= $(BUILD)/ldpc_core/place/ldpc_core.v
SCAN_TOP_CORE_CHAINS ?= $(dir $(SCAN_TOP_CORE_NETLIST))chains.txt
SCAN_TOP_WORK ?= $(BUILD)/scanshift/ldpc_top

.PHONY: scan-shift-top

# Shift through the top's chains and the sixteen partition chains
# One core netlist serves all four partitions. As for the core, no netlist is a prerequisite.
scan-shift-top:
	$(PYTHON) scripts/scan_shift_top.py --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --core-netlist $(SCAN_TOP_CORE_NETLIST) --core-chains $(SCAN_TOP_CORE_CHAINS) \
	  --work $(SCAN_TOP_WORK) --threads $(SCAN_THREADS)
