# Views of the routed top, one session a corner

TOP_VIEW_DIR ?= $(TOP_FINAL_DIR)
TOP_VIEW_DB ?= $(TOP_ROUTE_DIR)/15_fill.odb
TOP_VIEW_SPEF ?= $(TOP_ROUTE_DIR)/14_route_repair.spef
TOP_VIEW_THREADS ?= $(STAGE_THREADS)
PARTITION_LIB_TT ?= $(PARTITION_VIEW_DIR)/ldpc_core_tt.lib
TOP_VIEW_PARTITION_ss = $(PARTITION_LIB_SS)
TOP_VIEW_PARTITION_ff = $(PARTITION_LIB_FF)
TOP_VIEW_PARTITION_tt = $(PARTITION_LIB_TT)

.PHONY: views-top

# Stamp the views' inputs
# The routed database, its wires and the partition's views are summed but never made here, so that a change to the
# top's constraints cannot start its layout again. Build them with final-top and views-core first.
$(TOP_VIEW_DIR)/views_%.md5: flow/top/17_views.tcl flow/top/settings.tcl $(COMMON_TCL) $(TOP_SDC_FILES) FORCE
	@mkdir -p $(dir $@)
	@for file in $(TOP_VIEW_DB) $(TOP_VIEW_SPEF) $(PARTITION_LEF) $(TOP_VIEW_PARTITION_$*); do \
	  test -f $$file || { echo "views-top: no $$file"; exit 1; }; done
	@md5sum $(filter-out FORCE,$^) $(TOP_VIEW_DB) $(TOP_VIEW_SPEF) $(PARTITION_LEF) $(TOP_VIEW_PARTITION_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(basename $(notdir $@)) changed"; fi

$(TOP_VIEW_DIR)/ldpc_top_%.lib: $(TOP_VIEW_DIR)/views_%.md5
	@echo "layout $(TOP_VIEW_DIR)/ 17_views $*"
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_VIEW_DIR)/ THREADS=$(TOP_VIEW_THREADS) VIEW_CORNER=$* \
	  NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) CORE_LEF=$(PARTITION_LEF) CORE_LIB=$(TOP_VIEW_PARTITION_$*) \
	  ROUTED_DB=$(TOP_VIEW_DB) ROUTED_SPEF=$(TOP_VIEW_SPEF) \
	  $(PNR_BATCH) flow/top/17_views.tcl > $(TOP_VIEW_DIR)/17_views_$*.log 2>&1 \
	  || { tail -30 $(TOP_VIEW_DIR)/17_views_$*.log; rm -f $@; exit 1; }
	@test -f $@

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/views_$(corner).md5)

$(TOP_VIEW_DIR)/ldpc_top.lef: $(TOP_VIEW_DIR)/ldpc_top_ss.lib
	@test -f $@

views-top: $(TOP_VIEW_DIR)/ldpc_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/ldpc_top_$(corner).lib)
