# Hand-off views of both levels

HANDOFF_REVISIONS ?= A0 B0
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS := ldpc_core ldpc_top
HANDOFF_CORNERS := ss ff tt
# Slowest first, the order that the view check takes
HANDOFF_CHECK_ORDER := ss tt ff
HANDOFF_MODES := func shift

# Sources of each revision
# B0 is built in a tree of its own under $(BUILD)/b0. The top's views of A0 are those that views-top writes.
HANDOFF_ROOT_A0 ?= $(BUILD)
HANDOFF_ROOT_B0 ?= $(BUILD)/b0
HANDOFF_VIEWS_A0_ldpc_core ?= $(HANDOFF_ROOT_A0)/ldpc_core/final
HANDOFF_VIEWS_A0_ldpc_top ?= $(TOP_VIEW_DIR)
HANDOFF_VIEWS_B0_ldpc_core ?= $(HANDOFF_ROOT_B0)/ldpc_core/final
HANDOFF_VIEWS_B0_ldpc_top ?= $(HANDOFF_ROOT_B0)/ldpc_top/final

handoff_sdc_func = constraints/$(1).sdc
handoff_sdc_shift = constraints/$(1)_shift.sdc
handoff_constraints = $(wildcard constraints/$(1)*.sdc constraints/$(1)*.tcl) constraints/port_budget.tcl

.PHONY: handoff

# Collect one level of one revision: revision, level
# Every view is checked before anything is copied, and again in the folder at the end.
define handoff_rules
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): HANDOFF_FINAL = $$(HANDOFF_ROOT_$(1))/$(2)/final
handoff-$(1)-$(2): HANDOFF_VIEWS = $$(HANDOFF_VIEWS_$(1)_$(2))
handoff-$(1)-$(2): HANDOFF_CORE_VIEWS = $$(HANDOFF_VIEWS_$(1)_ldpc_core)
handoff-$(1)-$(2): HANDOFF_OUT = $$(HANDOFF_DIR)/$(1)/$(2)
handoff-$(1)-$(2): $(if $(filter A0-ldpc_top,$(1)-$(2)),views-top)$(if $(filter B0-ldpc_top,$(1)-$(2)),views-top-b0)$(if $(filter B0-ldpc_core,$(1)-$(2)),eco-core)
	@echo "handoff $(1) $(2): from $$(HANDOFF_FINAL) and $$(HANDOFF_VIEWS)"
	@missing=""; for file in $$(HANDOFF_FINAL)/$(2).gds $$(HANDOFF_FINAL)/$(2).v $$(HANDOFF_FINAL)/$(2).odb \
	  $$(HANDOFF_VIEWS)/$(2).lef $$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF_VIEWS)/$(2)_$$(corner).lib) \
	  $$(if $$(filter ldpc_top,$(2)),$$(HANDOFF_CORE_VIEWS)/ldpc_core.lef \
	    $$(foreach corner,ss ff,$$(HANDOFF_CORE_VIEWS)/ldpc_core_$$(corner).lib)); do \
	  test -s $$$$file || missing="$$$$missing $$$$file"; done; \
	  if [ -n "$$$$missing" ]; then echo "handoff $(1) $(2): missing$$$$missing"; exit 1; fi
	@rm -rf $$(HANDOFF_OUT)
	@mkdir -p $$(HANDOFF_OUT)/constraints $$(HANDOFF_OUT)/logs

	@# Copy the layout, netlist and timing views
	@cp $$(HANDOFF_FINAL)/$(2).gds $$(HANDOFF_FINAL)/$(2).v $$(HANDOFF_VIEWS)/$(2).lef \
	  $$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF_VIEWS)/$(2)_$$(corner).lib) $$(HANDOFF_OUT)/
	@cp $$(call handoff_constraints,$(2)) $$(HANDOFF_OUT)/constraints/

	@# Extract the parasitics and resolve each mode's constraints
	@for mode in $$(HANDOFF_MODES); do \
	  echo "handoff $(1) $(2): $$$$mode constraints$$$$([ $$$$mode = func ] && echo ' and parasitics')"; \
	  sdc=$$$$([ $$$$mode = func ] && echo $$(call handoff_sdc_func,$(2)) || echo $$(call handoff_sdc_shift,$(2))); \
	  PLATFORM_DIR=$$(PLATFORM_DIR) RESULTS_DIR=$$(HANDOFF_OUT)/logs THREADS=$$(HANDOFF_THREADS) LEVEL=$(2) \
	    FINAL_DB=$$(HANDOFF_FINAL)/$(2).odb SPEF_DIR=$$(HANDOFF_OUT) EXTRACT=$$$$([ $$$$mode = func ] && echo 1 || echo 0) \
	    SDC=$$$$sdc SDC_OUT=$$(HANDOFF_OUT)/$(2)_$$$$mode.sdc CORE_LEF=$$(HANDOFF_CORE_VIEWS)/ldpc_core.lef \
	    CORE_LIB=$$(HANDOFF_CORE_VIEWS)/ldpc_core_ss.lib CORE_LIB_SS=$$(HANDOFF_CORE_VIEWS)/ldpc_core_ss.lib \
	    CORE_LIB_FF=$$(HANDOFF_CORE_VIEWS)/ldpc_core_ff.lib \
	    $$(PNR_BATCH) scripts/handoff_parasitics.tcl > $$(HANDOFF_OUT)/logs/$$$$mode.log 2>&1 \
	    || { tail -20 $$(HANDOFF_OUT)/logs/$$$$mode.log; echo "handoff $(1) $(2): $$$$mode session failed"; exit 1; }; \
	done

	@# Check the timing views against the netlist
	@$$(PYTHON) scripts/check_views.py --cell $(2) --netlist $$(HANDOFF_OUT)/$(2).v \
	  $$(foreach corner,$$(HANDOFF_CHECK_ORDER),--lib $$(corner)=$$(HANDOFF_OUT)/$(2)_$$(corner).lib) \
	  --report $$(HANDOFF_OUT)/logs/views_check.rpt | grep -E '^(clk|clock|problem|VIEWS|pins)' ; \
	  test $$$${PIPESTATUS[0]} = 0

	@# List the folder, failing on any view missing or empty
	@cd $$(HANDOFF_OUT) && missing=""; for file in $(2).gds $(2).lef $(2).v \
	  $$(foreach corner,$$(HANDOFF_CORNERS),$(2)_$$(corner).lib $(2)_$$(corner).spef) \
	  $$(foreach mode,$$(HANDOFF_MODES),$(2)_$$(mode).sdc) \
	  $$(foreach file,$$(call handoff_constraints,$(2)),constraints/$$(notdir $$(file))); do \
	  test -s $$$$file || missing="$$$$missing $$$$file"; done; \
	  if [ -n "$$$$missing" ]; then echo "handoff $(1) $(2): missing$$$$missing"; exit 1; fi; \
	  find . -type f ! -name files.txt ! -path './logs/*' | sort | xargs md5sum > files.txt
	@echo "handoff $(1) $(2): $$(HANDOFF_OUT), $$$$(wc -l < $$(HANDOFF_OUT)/files.txt) files"
endef

$(foreach revision,A0 B0,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(revision),$(level)))))

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),handoff-$(revision)-$(level)))
	@echo "handoff: $(HANDOFF_REVISIONS) of $(HANDOFF_LEVELS) in $(HANDOFF_DIR)"
