# Tools and the synthesis and equivalence rules

# Tools
SYNTH_TOOL := gatesyn
PNR := laypnr
PNR_BATCH := $(PNR) -no_init -no_splash -exit
SIM := poppy
EQUIV := eqcheck

# Threads: synthesis at most 8, other runs 2
SYNTH_THREADS ?= $(if $(filter-out 1 2 3 4 5 6 7 8,$(THREADS)),8,$(THREADS))
EQUIV_THREADS ?= 2
SYNTH_EFFORT ?= high

# Parameters of the core for trial builds, such as CORE_PARAMS=NM=5; sign-off takes the RTL's own values
CORE_PARAMS ?=

RTL_COMMON := $(wildcard rtl/common/*.v)
RTL_CORE := $(wildcard rtl/core/*.v)
RTL_TOP := $(wildcard rtl/top/*.v)
CORE_SYNTH := $(BUILD)/ldpc_core/synth
TOP_SYNTH := $(BUILD)/ldpc_top/synth
SYNTH_SETTINGS = threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT)

.PHONY: synth-core synth-top eqcheck-core eqcheck-core-synth eqcheck-core-place eqcheck-top

synth-core: $(CORE_SYNTH)/ldpc_core.v
synth-top: $(TOP_SYNTH)/ldpc_top.v

# Synthesize a level; a level that fails its own checks loses its netlist, so that make runs it again
# $(1) level, $(2) output folder, $(3) more settings
define synthesize
	@mkdir -p $(2)
	set -o pipefail; $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(SYNTH_SETTINGS) $(3) 2>&1 | tee $(2)/synth.log \
	  || { rm -f $(2)/$(1).v; exit 1; }
endef

$(CORE_SYNTH)/ldpc_core.v: tools/synth.tcl $(RTL_COMMON) $(RTL_CORE) constraints/ldpc_core.sdc \
  constraints/ldpc_core_common.tcl constraints/port_budget.tcl
	$(call synthesize,ldpc_core,$(CORE_SYNTH),$(CORE_PARAMS))

# The top takes the core as a black box, or as its timing view once CORE_LIB names one
$(TOP_SYNTH)/ldpc_top.v: tools/synth.tcl $(RTL_COMMON) $(RTL_CORE) $(RTL_TOP) constraints/ldpc_top.sdc \
  constraints/ldpc_top_common.tcl constraints/port_budget.tcl $(CORE_LIB)
	$(call synthesize,ldpc_top,$(TOP_SYNTH),$(if $(CORE_LIB),core_lib=$(abspath $(CORE_LIB))))

# Prove a netlist equal to the RTL: $(1) job template, $(2) level, $(3) netlist, $(4) work folder
define prove
	EQUIV_THREADS=$(EQUIV_THREADS) bash tools/eqcheck/run.sh $(1) $(2) $(3) $(BUILD)/$(2)/synth/stages $(4)
endef

# The synthesized core, and the placed one where the layout has reached placement
eqcheck-core: eqcheck-core-synth
	@if [ -f $(BUILD)/ldpc_core/place/ldpc_core.v ]; then $(MAKE) --no-print-directory eqcheck-core-place; \
	  else echo "eqcheck: no placed core netlist yet"; fi

eqcheck-core-synth: $(CORE_SYNTH)/ldpc_core.v
	$(call prove,synth,ldpc_core,$<,$(BUILD)/ldpc_core/eqcheck/synth)

# Scan is stitched in the placed netlist: scan_en is held at 0 and the scan outputs are left out
eqcheck-core-place: $(BUILD)/ldpc_core/place/ldpc_core.v $(CORE_SYNTH)/ldpc_core.v
	$(call prove,place,ldpc_core,$<,$(BUILD)/ldpc_core/eqcheck/place)

eqcheck-top: $(TOP_SYNTH)/ldpc_top.v
	$(call prove,synth,ldpc_top,$<,$(BUILD)/ldpc_top/eqcheck/synth)

# Every bench run in the four-state simulator, outside CI
BENCH_FILES := $(wildcard rtl/common/*.v rtl/core/*.v rtl/top/*.v) sim/fakeram_256x64.v sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_R.v tb/ldpc_tb.sv

bench-four-state:
	@mkdir -p $(BUILD)/bench_four_state
	@failed=0; for run in $$(cat tb/bench_runs.txt); do \
	  name=$${run#+test=}; echo "four-state bench: $$name"; \
	  if $(SIM) sim $(BENCH_FILES) --top ldpc_tb --timescale 1ns/1ps --seed 1 $$run +period_ns=1.0 \
	       > $(BUILD)/bench_four_state/$$name.log 2>&1 && tail -1 $(BUILD)/bench_four_state/$$name.log | grep -qx "BENCH PASS"; \
	  then echo "  pass"; else echo "  FAIL, see $(BUILD)/bench_four_state/$$name.log"; failed=$$((failed + 1)); fi; \
	done; echo "four-state bench: $$failed failed"; test $$failed = 0

# Tool-neutral names for the rest of the build
equiv-core-place: eqcheck-core-place
bench-all-states: bench-four-state
