# Flat timing of the top with its partitions

CORE_SIGNOFF ?= $(BUILD)/signoff/ldpc_core
TOP_SIGNOFF ?= $(BUILD)/signoff/ldpc_top
FLAT_DIR ?= $(BUILD)/flat
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_SDC_func ?= constraints/ldpc_top.sdc
FLAT_SDC_shift ?= constraints/ldpc_top_shift.sdc
FLAT_THREADS ?= 4
FLAT_PATHS ?= 5
FLAT_CORE_NETLIST ?= $(CORE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v

# Top wires come from the top's sign-off (spef), or for development from its placement (estimate) or nowhere (ideal)
FLAT_TOP_WIRES ?= spef
FLAT_TOP_PLACED ?= $(BUILD)/ldpc_top/place
FLAT_ESTIMATE := $(FLAT_DIR)/estimate/ldpc_top.spef

.PHONY: flat-timing flat-estimate

# Estimate the top's wires from its placement
flat-estimate:
	@mkdir -p $(dir $(FLAT_ESTIMATE))
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FLAT_TOP_PLACED) THREADS=$(FLAT_THREADS) FLAT_SPEF=$(FLAT_ESTIMATE) \
	  $(PNR_BATCH) scripts/flat_estimate.tcl > $(dir $(FLAT_ESTIMATE))estimate.log 2>&1 \
	  || { tail -20 $(dir $(FLAT_ESTIMATE))estimate.log; exit 1; }

# Time every mode at every corner, one session each, and gather the figures
flat-timing: $(if $(filter estimate,$(FLAT_TOP_WIRES)),flat-estimate)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/flat_timing.txt
	@export $(foreach mode,$(FLAT_MODES),FLAT_SDC_$(mode)=$(FLAT_SDC_$(mode))); \
	sessions=0; failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  case "$(FLAT_TOP_WIRES)" in \
	    spef) top_spef=$(TOP_SIGNOFF)/parasitics/$$corner.spef;; \
	    estimate) top_spef=$(FLAT_ESTIMATE);; \
	    *) top_spef=;; \
	  esac; \
	  for mode in $(FLAT_MODES); do \
	    out=$(FLAT_DIR)/$${mode}_$$corner; rm -rf $$out; mkdir -p $$out; \
	    sdc_name=FLAT_SDC_$$mode; sessions=$$((sessions + 1)); \
	    echo "flat timing: $$mode at $$corner"; \
	    if PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLAT_THREADS) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	         FLAT_SDC=$${!sdc_name} FLAT_OUT=$$out FLAT_PATHS=$(FLAT_PATHS) FLAT_TOP_WIRES=$(FLAT_TOP_WIRES) \
	         FLAT_CORE_NETLIST=$(FLAT_CORE_NETLIST) FLAT_CORE_SPEF=$(CORE_SIGNOFF)/parasitics/$$corner.spef \
	         FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$top_spef \
	         $(PNR_BATCH) scripts/flat_timing.tcl > $$out/flat_timing.log 2>&1; \
	    then echo "  pass"; \
	    else echo "  FAIL, see $$out/flat_timing.log"; grep "MISS" $$out/flat_timing.log | head -10; \
	      failed=$$((failed + 1)); fi; \
	    if [ -s $$out/figures.txt ]; then cat $$out/figures.txt >> $(FLAT_DIR)/flat_timing.txt; \
	    else echo "  no figures from $$mode at $$corner"; echo "verdict $$mode $$corner fail" >> $(FLAT_DIR)/flat_timing.txt; fi; \
	  done; \
	done; \
	echo "flat timing: $$failed of $$sessions sessions failed, figures in $(FLAT_DIR)/flat_timing.txt"; \
	test $$failed = 0
