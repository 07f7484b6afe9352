# Tools and the synthesis and equivalence rules

# Tools
SYNTH_TOOL := gatesyn
PNR := laypnr
PNR_BATCH := $(PNR) -no_init -no_splash -exit
# The router's own steps that the layout scripts call by hook
CLOCK_TREE_HOOK := tools/hooks/clock_tree.tcl
SIM := poppy
EQUIV := eqcheck

# Threads: synthesis at most 8, other runs 2
SYNTH_THREADS ?= $(if $(filter-out 1 2 3 4 5 6 7 8,$(THREADS)),8,$(THREADS))
EQUIV_THREADS ?= 2
SYNTH_EFFORT ?= high

# Parameters of the core for trial builds, such as CORE_PARAMS=NM=5; sign-off takes the RTL's own values
CORE_PARAMS ?=

# RTL folder, such as the patched copy of a revision (RTL_DIR=build/b0/rtl)
RTL_DIR ?= rtl
RTL_COMMON := $(wildcard $(RTL_DIR)/common/*.v)
RTL_CORE := $(wildcard $(RTL_DIR)/core/*.v)
RTL_TOP := $(wildcard $(RTL_DIR)/top/*.v)
CORE_SYNTH := $(BUILD)/ldpc_core/synth
TOP_SYNTH := $(BUILD)/ldpc_top/synth
SYNTH_SETTINGS = threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) rtl=$(abspath $(RTL_DIR))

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
	@failed=0; while IFS= read -r run; do \
	  name=$$(echo "$$run" | sed -E -e 's/^\+test=//' -e 's/ \+then=/+/' -e 's/ .*//' -e 's/,/+/g'); \
	  echo "four-state bench: $$name ($$run)"; \
	  if $(SIM) sim $(BENCH_FILES) --top ldpc_tb --timescale 1ns/1ps --seed 1 $$run +period_ns=1.0 \
	       > $(BUILD)/bench_four_state/$$name.log 2>&1 < /dev/null \
	     && tail -1 $(BUILD)/bench_four_state/$$name.log | grep -qx "BENCH PASS"; \
	  then echo "  pass"; else echo "  FAIL, see $(BUILD)/bench_four_state/$$name.log"; failed=$$((failed + 1)); fi; \
	done < tb/bench_runs.txt; echo "four-state bench: $$failed failed"; test $$failed = 0

# Tool-neutral names for the rest of the build
equiv-core-place: eqcheck-core-place
bench-all-states: bench-four-state

# Four-state reset check: every control output of ldpc_top and ldpc_core known after reset
FOUR_STATE_OUT ?= $(BUILD)/fourstate
FOUR_STATE_ARGS ?=
FOUR_STATE_OPTIONS := --timescale 1ns/1fs --seed 1 --threads 2 --build-threads 2
FOUR_STATE_MACROS := sim/fakeram_256x64.v sim/fakeram_256x128.v
FOUR_STATE_TOP_RTL := $(RTL_COMMON) $(RTL_CORE) $(RTL_TOP) $(FOUR_STATE_MACROS) sim/ICGx1_ASAP7_75t_R.v
FOUR_STATE_CORE_RTL := $(RTL_COMMON) $(RTL_CORE) $(FOUR_STATE_MACROS) sim/ICGx1_ASAP7_75t_R.v
GATE_CORE_NETLIST ?= $(BUILD)/ldpc_core/final/ldpc_core.v
GATE_TOP_NETLIST ?= $(BUILD)/ldpc_top/place/ldpc_top.v
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)

.PHONY: four-state-check four-state-check-gates

# Run one testbench and pass it only on exit 0 with its PASS line: $(1) run name, $(2) top, $(3) files, $(4) more options
define four_state_run
{ echo "four-state $(1):"; \
  $(SIM) sim $(3) --top $(2) $(FOUR_STATE_OPTIONS) $(4) $(FOUR_STATE_ARGS) 2>&1 | tee $(FOUR_STATE_OUT)/$(1).log \
    | { grep --line-buffered -E '^(\[|  unknown|FOUR-STATE)' || true; }; \
  status=$${PIPESTATUS[0]}; \
  if [ $$status = 0 ] && grep -q '^FOUR-STATE PASS' $(FOUR_STATE_OUT)/$(1).log \
       && ! grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_OUT)/$(1).log; \
  then echo "  pass"; else echo "  FAIL (exit $$status), see $(FOUR_STATE_OUT)/$(1).log"; false; fi; }
endef

four-state-check:
	@mkdir -p $(FOUR_STATE_OUT)
	@failed=0; \
	$(call four_state_run,rtl_top_dec_first,four_state_tb,$(FOUR_STATE_TOP_RTL) tests/four_state/four_state_tb.sv,+reset_order=dec_first) || failed=$$((failed + 1)); \
	$(call four_state_run,rtl_top_together,four_state_tb,$(FOUR_STATE_TOP_RTL) tests/four_state/four_state_tb.sv,+reset_order=together) || failed=$$((failed + 1)); \
	$(call four_state_run,rtl_top_reg_first,four_state_tb,$(FOUR_STATE_TOP_RTL) tests/four_state/four_state_tb.sv,+reset_order=reg_first) || failed=$$((failed + 1)); \
	$(call four_state_run,rtl_top_late_register_clock,four_state_tb,$(FOUR_STATE_TOP_RTL) tests/four_state/four_state_tb.sv,+reg_clock_start_ns=30) || failed=$$((failed + 1)); \
	$(call four_state_run,rtl_core,four_state_core_tb,$(FOUR_STATE_CORE_RTL) tests/four_state/four_state_core_tb.sv) || failed=$$((failed + 1)); \
	echo "four-state check: $$failed of 5 runs failed"; test $$failed = 0

# The kit has behavioural models of its RVT cells only. The LVT and SLVT cells have the same functions,
# so a copy of each netlist names the RVT cell instead. The kit's clock-gate model replaces sim/'s.
# The netlists are not built here, to avoid starting the layout flow from this target.
four-state-check-gates:
	@mkdir -p $(FOUR_STATE_OUT)/gates
	@for pair in $(GATE_CORE_NETLIST):ldpc_core $(GATE_TOP_NETLIST):ldpc_top; do \
	  netlist=$${pair%:*}; \
	  test -f $$netlist || { echo "four-state: no netlist $$netlist"; exit 1; }; \
	  echo "four-state: $$netlist with its cells mapped to RVT"; \
	  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $$netlist > $(FOUR_STATE_OUT)/gates/$${pair#*:}.v; \
	done
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$(CELL_MODELS))" || { echo "four-state: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@failed=0; \
	$(call four_state_run,gates_top_dec_first,four_state_tb,$(FOUR_STATE_OUT)/gates/ldpc_top.v $(FOUR_STATE_OUT)/gates/ldpc_core.v $(CELL_MODELS) $(FOUR_STATE_MACROS) tests/four_state/four_state_tb.sv,-nospecify +reset_order=dec_first) || failed=$$((failed + 1)); \
	$(call four_state_run,gates_top_together,four_state_tb,$(FOUR_STATE_OUT)/gates/ldpc_top.v $(FOUR_STATE_OUT)/gates/ldpc_core.v $(CELL_MODELS) $(FOUR_STATE_MACROS) tests/four_state/four_state_tb.sv,-nospecify +reset_order=together) || failed=$$((failed + 1)); \
	$(call four_state_run,gates_top_reg_first,four_state_tb,$(FOUR_STATE_OUT)/gates/ldpc_top.v $(FOUR_STATE_OUT)/gates/ldpc_core.v $(CELL_MODELS) $(FOUR_STATE_MACROS) tests/four_state/four_state_tb.sv,-nospecify +reset_order=reg_first) || failed=$$((failed + 1)); \
	$(call four_state_run,gates_top_late_register_clock,four_state_tb,$(FOUR_STATE_OUT)/gates/ldpc_top.v $(FOUR_STATE_OUT)/gates/ldpc_core.v $(CELL_MODELS) $(FOUR_STATE_MACROS) tests/four_state/four_state_tb.sv,-nospecify +reg_clock_start_ns=30) || failed=$$((failed + 1)); \
	$(call four_state_run,gates_core,four_state_core_tb,$(FOUR_STATE_OUT)/gates/ldpc_core.v $(CELL_MODELS) $(FOUR_STATE_MACROS) tests/four_state/four_state_core_tb.sv,-nospecify) || failed=$$((failed + 1)); \
	echo "four-state check on gates: $$failed of 5 runs failed"; test $$failed = 0
