# Layout through placement

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
STAGE_THREADS := 4
PLACE_THREADS := 8
ROUTE_THREADS := 8

CORE_DIR := $(BUILD)/ldpc_core/place
TOP_DIR := $(BUILD)/ldpc_top/place
CORE_NETLIST := $(BUILD)/ldpc_core/synth/ldpc_core.v
TOP_NETLIST := $(BUILD)/ldpc_top/synth/ldpc_top.v
CORE_SDC := constraints/ldpc_core.sdc
TOP_SDC := constraints/ldpc_top.sdc
CORE_SDC_FILES := $(filter-out %_shift.sdc,$(wildcard constraints/ldpc_core*.sdc constraints/ldpc_core*.tcl constraints/port_budget.tcl))
TOP_SDC_FILES := $(filter-out %_shift.sdc,$(wildcard constraints/ldpc_top*.sdc constraints/ldpc_top*.tcl constraints/port_budget.tcl))
COMMON_TCL := $(filter-out flow/common/picture.tcl,$(wildcard flow/common/*.tcl))

# Stage order
STAGE_CHAIN := 1_floorplan:2_macros 2_macros:3_pins 3_pins:4_power 4_power:5_scan_swap \
  5_scan_swap:6_spares 6_spares:7_global_place 7_global_place:8_scan_stitch 8_scan_stitch:9_place_repair
PLACE_STAGES := 7_global_place 9_place_repair
previous_of = $(word 1,$(subst :, ,$(1)))
stage_of = $(word 2,$(subst :, ,$(1)))
threads_for = $(if $(filter $(1),$(PLACE_STAGES)),$(PLACE_THREADS),$(if $(filter $(1),$(ROUTE_STAGES)),$(ROUTE_THREADS),$(STAGE_THREADS)))

.PHONY: FORCE floorplan-core gpl-core place-core abstract-core picture-core clean-core
.PHONY: cts-core route-core final-core views-core picture-final-core clean-route-core
.PHONY: floorplan-top gpl-top place-top picture-top clean-top
FORCE:

# Stamp a stage's inputs
# The stamp holds the md5 sums of the inputs and is rewritten only when a sum changes. A stage's database
# depends on its stamp alone, so the stage reruns on changed content and never on a new date.
define write_stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(basename $(notdir $@)) changed"; fi
endef

# Run a stage: script, threads, environment
define run_stage
	@echo "layout $(dir $@) $(basename $(notdir $(1)))"
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(dir $@) THREADS=$(2) $(3) \
	  $(PNR_BATCH) $(1) > $(dir $@)$(basename $(notdir $(1))).log 2>&1 \
	  || { tail -30 $(dir $@)$(basename $(notdir $(1))).log; exit 1; }
endef

# Rules of a stage: folder, scripts, stage, first input, constraints, environment
define stage_rules
$(1)/$(3).md5: $(4) $(2)/$(3).tcl $(2)/settings.tcl $(COMMON_TCL) $(5) FORCE
	$$(write_stamp)
$(1)/$(3).odb: $(1)/$(3).md5
	$$(call run_stage,$(2)/$(3).tcl,$(call threads_for,$(3)),$(6))
endef

# Rules of a level: folder, scripts, netlist and views, constraints, environment
level_rules = $(eval $(call stage_rules,$(1),$(2),1_floorplan,$(3),$(4),$(5)))$(foreach link,$(STAGE_CHAIN),\
  $(eval $(call stage_rules,$(1),$(2),$(call stage_of,$(link)),$(1)/$(call previous_of,$(link)).odb,$(4),$(5))))

# Core
CORE_ENV := NETLIST=$(CORE_NETLIST) SDC=$(CORE_SDC)
$(call level_rules,$(CORE_DIR),flow/core,$(CORE_NETLIST),$(CORE_SDC_FILES),$(CORE_ENV))
$(eval $(call stage_rules,$(CORE_DIR),flow/core,10_abstract,$(CORE_DIR)/9_place_repair.odb,$(CORE_SDC_FILES),$(CORE_ENV)))

$(CORE_DIR)/ldpc_core.def $(CORE_DIR)/ldpc_core.v: $(CORE_DIR)/9_place_repair.odb
	@test -f $@
$(CORE_DIR)/ldpc_core.lef $(CORE_DIR)/ldpc_core.lib: $(CORE_DIR)/10_abstract.odb
	@test -f $@

$(CORE_DIR)/ldpc_core.png: $(CORE_DIR)/ldpc_core.def flow/common/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef" PICTURE_DEF=$< PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(STAGE_THREADS) flow/common/picture.tcl \
	  > $(CORE_DIR)/picture.log 2>&1

floorplan-core: $(CORE_DIR)/4_power.odb
gpl-core: $(CORE_DIR)/8_scan_stitch.odb
place-core: $(CORE_DIR)/ldpc_core.def $(CORE_DIR)/ldpc_core.v
abstract-core: $(CORE_DIR)/ldpc_core.lef $(CORE_DIR)/ldpc_core.lib
picture-core: $(CORE_DIR)/ldpc_core.png

clean-core:
	rm -rf $(CORE_DIR)

# Core clock tree, routing and streaming
ROUTE_DIR := $(BUILD)/ldpc_core/route
FINAL_DIR := $(BUILD)/ldpc_core/final
ROUTE_CHAIN := 11_clock_tree:12_repair 12_repair:13_global_route 13_global_route:14_detail_route \
  14_detail_route:15_route_repair 15_route_repair:16_fill
ROUTE_STAGES := 11_clock_tree 12_repair 13_global_route 14_detail_route 15_route_repair 16_fill
ROUTE_INPUTS := $(CORE_SDC_FILES) flow/core/corners.tcl $(CLOCK_TREE_HOOK)
ROUTE_ENV := $(CORE_ENV) PLACE_DIR=$(CORE_DIR) FINAL_DIR=$(FINAL_DIR) CLOCK_TREE_HOOK=$(abspath $(CLOCK_TREE_HOOK))
KLAYOUT ?= klayout

$(eval $(call stage_rules,$(ROUTE_DIR),flow/core,11_clock_tree,$(CORE_DIR)/9_place_repair.odb,$(ROUTE_INPUTS),$(ROUTE_ENV)))
$(foreach link,$(ROUTE_CHAIN),$(eval $(call stage_rules,$(ROUTE_DIR),flow/core,$(call stage_of,$(link)),\
  $(ROUTE_DIR)/$(call previous_of,$(link)).odb,$(ROUTE_INPUTS),$(ROUTE_ENV))))

$(FINAL_DIR)/ldpc_core.def $(FINAL_DIR)/ldpc_core.v: $(ROUTE_DIR)/16_fill.odb
	@test -f $@

# Stream the routed core with the cells' GDS
$(FINAL_DIR)/ldpc_core.gds: $(FINAL_DIR)/ldpc_core.def flow/core/17_stream.py
	@echo "layout $(FINAL_DIR)/ 17_stream"
	@$(KLAYOUT) -zz -r flow/core/17_stream.py -rd platform_dir=$(PLATFORM_DIR) -rd design=ldpc_core \
	  -rd def_file=$< -rd gds_file=$@ -rd macro_lefs="$(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
	  > $(FINAL_DIR)/17_stream.log 2>&1 || { tail -30 $(FINAL_DIR)/17_stream.log; rm -f $@; exit 1; }

$(FINAL_DIR)/ldpc_core.png: $(FINAL_DIR)/ldpc_core.def flow/common/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef" PICTURE_DEF=$< PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(STAGE_THREADS) flow/common/picture.tcl \
	  > $(FINAL_DIR)/picture.log 2>&1

# Views of the routed core, one session a corner
VIEW_CORNERS := ss ff tt
VIEW_ENV := $(CORE_ENV) ROUTED_DB=$(ROUTE_DIR)/16_fill.odb ROUTED_SPEF=$(ROUTE_DIR)/15_route_repair.spef

$(FINAL_DIR)/views_%.md5: $(ROUTE_DIR)/16_fill.odb flow/core/18_views.tcl flow/core/settings.tcl $(COMMON_TCL) \
  $(CORE_SDC_FILES) FORCE
	$(write_stamp)

$(FINAL_DIR)/ldpc_core_%.lib: $(FINAL_DIR)/views_%.md5
	@echo "layout $(FINAL_DIR)/ 18_views $*"
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FINAL_DIR)/ THREADS=$(STAGE_THREADS) VIEW_CORNER=$* $(VIEW_ENV) \
	  $(PNR_BATCH) flow/core/18_views.tcl > $(FINAL_DIR)/18_views_$*.log 2>&1 \
	  || { tail -30 $(FINAL_DIR)/18_views_$*.log; rm -f $@; exit 1; }
	@test -f $@

# Views of the placed core, for the top's early checks
PLACED_VIEW_ENV := $(CORE_ENV) ROUTED_DB=$(CORE_DIR)/9_place_repair.odb ROUTED_SPEF=

$(CORE_DIR)/views_%.md5: $(CORE_DIR)/9_place_repair.odb flow/core/18_views.tcl flow/core/settings.tcl $(COMMON_TCL) \
  $(CORE_SDC_FILES) FORCE
	$(write_stamp)

$(CORE_DIR)/ldpc_core_%.lib: $(CORE_DIR)/views_%.md5
	@echo "layout $(CORE_DIR)/ 18_views $*"
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(CORE_DIR)/ THREADS=$(STAGE_THREADS) VIEW_CORNER=$* $(PLACED_VIEW_ENV) \
	  $(PNR_BATCH) flow/core/18_views.tcl > $(CORE_DIR)/18_views_$*.log 2>&1 \
	  || { tail -30 $(CORE_DIR)/18_views_$*.log; rm -f $@; exit 1; }
	@test -f $@

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/views_$(corner).md5 $(CORE_DIR)/views_$(corner).md5)

$(FINAL_DIR)/ldpc_core.lef: $(FINAL_DIR)/ldpc_core_ss.lib
	@test -f $@

cts-core: $(ROUTE_DIR)/12_repair.odb
route-core: $(ROUTE_DIR)/15_route_repair.odb
final-core: $(FINAL_DIR)/ldpc_core.def $(FINAL_DIR)/ldpc_core.v $(FINAL_DIR)/ldpc_core.gds
views-core: $(FINAL_DIR)/ldpc_core.lef $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/ldpc_core_$(corner).lib)
picture-final-core: $(FINAL_DIR)/ldpc_core.png

clean-route-core:
	rm -rf $(ROUTE_DIR) $(FINAL_DIR)

include flow/top.mk
