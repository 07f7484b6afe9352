# Top layout

# Partition views
# The routed core's views, one Liberty file a corner, take over from the placed core's abstract once the core's
# flow has written them. Placement times the partitions with the slow view alone, the stages behind the clock tree
# with one view a corner. The top depends on the view files only, so point PARTITION_VIEW_DIR at copies to keep
# make off the core's stages.
PARTITION_VIEW_DIR ?= $(if $(wildcard $(FINAL_DIR)/ldpc_core_ss.lib),$(FINAL_DIR),$(CORE_DIR))
PARTITION_LEF ?= $(PARTITION_VIEW_DIR)/ldpc_core.lef
PARTITION_LIB_SS ?= $(firstword $(wildcard $(PARTITION_VIEW_DIR)/ldpc_core_ss.lib) $(PARTITION_VIEW_DIR)/ldpc_core.lib)
PARTITION_LIB_FF ?= $(firstword $(wildcard $(PARTITION_VIEW_DIR)/ldpc_core_ff.lib) $(PARTITION_LIB_SS))
PARTITION_LIB ?= $(PARTITION_LIB_SS)
PARTITION_GDS ?= $(FINAL_DIR)/ldpc_core.gds
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PARTITION_LEF)

# Placement, stages 1 to 9
CORE_VIEWS := $(PARTITION_LEF) $(PARTITION_LIB)
TOP_ENV := NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) CORE_LEF=$(PARTITION_LEF) CORE_LIB=$(PARTITION_LIB)
# Every stage takes the views as an input, since they time the placement and its repair.
$(call level_rules,$(TOP_DIR),flow/top,$(TOP_NETLIST) $(CORE_VIEWS),$(TOP_SDC_FILES) $(CORE_VIEWS) flow/top/rows.tcl,$(TOP_ENV))

$(TOP_DIR)/ldpc_top.def $(TOP_DIR)/ldpc_top.v: $(TOP_DIR)/9_place_repair.odb
	@test -f $@

$(TOP_DIR)/ldpc_top.png: $(TOP_DIR)/ldpc_top.def $(PARTITION_LEF) flow/common/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE=$@ MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(STAGE_THREADS) flow/common/picture.tcl \
	  > $(TOP_DIR)/picture.log 2>&1

floorplan-top: $(TOP_DIR)/4_power.odb
gpl-top: $(TOP_DIR)/8_scan_stitch.odb
place-top: $(TOP_DIR)/ldpc_top.def $(TOP_DIR)/ldpc_top.v
picture-top: $(TOP_DIR)/ldpc_top.png

clean-top:
	rm -rf $(TOP_DIR)

# Clock trees, routing and streaming, stages 10 to 16
TOP_ROUTE_DIR := $(BUILD)/ldpc_top/route
TOP_FINAL_DIR := $(BUILD)/ldpc_top/final
TOP_ROUTE_CHAIN := 10_clock_tree:11_repair 11_repair:12_global_route 12_global_route:13_detail_route \
  13_detail_route:14_route_repair 14_route_repair:15_fill
ROUTE_STAGES += 10_clock_tree 11_repair 12_global_route 13_detail_route 14_route_repair 15_fill
TOP_ROUTE_INPUTS := $(TOP_SDC_FILES) flow/top/corners.tcl flow/top/ports.tcl flow/top/route_settings.tcl \
  $(PARTITION_LIB_SS) $(PARTITION_LIB_FF)
TOP_ROUTE_ENV := $(TOP_ENV) CORE_LIB_SS=$(PARTITION_LIB_SS) CORE_LIB_FF=$(PARTITION_LIB_FF) \
  PLACE_DIR=$(TOP_DIR) FINAL_DIR=$(TOP_FINAL_DIR)

$(eval $(call stage_rules,$(TOP_ROUTE_DIR),flow/top,10_clock_tree,$(TOP_DIR)/9_place_repair.odb,$(TOP_ROUTE_INPUTS),$(TOP_ROUTE_ENV)))
$(foreach link,$(TOP_ROUTE_CHAIN),$(eval $(call stage_rules,$(TOP_ROUTE_DIR),flow/top,$(call stage_of,$(link)),\
  $(TOP_ROUTE_DIR)/$(call previous_of,$(link)).odb,$(TOP_ROUTE_INPUTS),$(TOP_ROUTE_ENV))))

$(TOP_FINAL_DIR)/ldpc_top.odb $(TOP_FINAL_DIR)/ldpc_top.def $(TOP_FINAL_DIR)/ldpc_top.v: $(TOP_ROUTE_DIR)/15_fill.odb
	@test -f $@

# Stream the routed top with the cells', SRAMs' and partitions' GDS
$(TOP_FINAL_DIR)/ldpc_top.gds: $(TOP_FINAL_DIR)/ldpc_top.def flow/top/16_stream.py $(PARTITION_GDS) $(PARTITION_LEF)
	@echo "layout $(TOP_FINAL_DIR)/ 16_stream"
	@$(KLAYOUT) -zz -r flow/top/16_stream.py -rd platform_dir=$(PLATFORM_DIR) -rd design=ldpc_top \
	  -rd def_file=$< -rd gds_file=$@ -rd macro_lefs="$(TOP_MACRO_LEFS)" -rd macro_gds="$(PARTITION_GDS)" \
	  > $(TOP_FINAL_DIR)/16_stream.log 2>&1 || { tail -30 $(TOP_FINAL_DIR)/16_stream.log; rm -f $@; exit 1; }

$(TOP_FINAL_DIR)/ldpc_top.png: $(TOP_FINAL_DIR)/ldpc_top.def $(PARTITION_LEF) flow/common/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE=$@ MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(STAGE_THREADS) flow/common/picture.tcl \
	  > $(TOP_FINAL_DIR)/picture.log 2>&1

.PHONY: cts-top route-top final-top picture-final-top clean-route-top
cts-top: $(TOP_ROUTE_DIR)/11_repair.odb
route-top: $(TOP_ROUTE_DIR)/14_route_repair.odb
final-top: $(TOP_FINAL_DIR)/ldpc_top.odb $(TOP_FINAL_DIR)/ldpc_top.def $(TOP_FINAL_DIR)/ldpc_top.v \
  $(TOP_FINAL_DIR)/ldpc_top.gds
picture-final-top: $(TOP_FINAL_DIR)/ldpc_top.png

clean-route-top:
	rm -rf $(TOP_ROUTE_DIR) $(TOP_FINAL_DIR)
