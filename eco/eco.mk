# Revision B0 as metal-only ECOs on the routed A0 layouts

# B0 takes eco/b0.mk's copy of the RTL; both levels start from A0's final folders
ECO_THREADS ?= 4
B0_DIR ?= $(BUILD)/b0
B0_CORE := $(B0_DIR)/ldpc_core
B0_TOP := $(B0_DIR)/ldpc_top
B0_CORE_FINAL := $(B0_CORE)/final
B0_TOP_FINAL := $(B0_TOP)/final
A0_CORE_FINAL := $(BUILD)/ldpc_core/final
A0_TOP_FINAL := $(BUILD)/ldpc_top/final
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_LIBERTY := $(sort $(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*))
ECO_SCRIPTS := eco/eco_route.tcl flow/common/setup.tcl
# The spare types are the layout's own
SPARE_CELLS = $(sort $(shell sed -n 's/^set spare_set {\(.*\)}/\1/p' flow/core/settings.tcl))
SPARE_FLOP = $(shell sed -n 's/^set spare_flop //p' flow/core/settings.tcl)

.PHONY: eco-core eco-top eco-tie-check b0-synth-core b0-synth-top

eco-core: $(B0_CORE)/synth/ldpc_core.v $(B0_CORE_FINAL)/ldpc_core.gds $(foreach corner,ss ff tt,$(B0_CORE_FINAL)/ldpc_core_$(corner).lib)
eco-top: $(B0_TOP)/synth/ldpc_top.v $(B0_TOP_FINAL)/ldpc_top.def $(B0_TOP_FINAL)/ldpc_top.v $(B0_TOP_FINAL)/ldpc_top.spef \
  $(B0_TOP_FINAL)/ldpc_top.gds
b0-synth-core: $(B0_CORE)/synth/ldpc_core.v
b0-synth-top: $(B0_TOP)/synth/ldpc_top.v

# Check that no tie wire of A0 lies on M1, where B0 may not change a shape
eco-tie-check: $(A0_CORE_FINAL)/ldpc_core.def $(A0_TOP_FINAL)/ldpc_top.def
	$(PYTHON) eco/check_tie_wires.py $(A0_CORE_FINAL)/ldpc_core.def --layers V0 M1
	$(PYTHON) eco/check_tie_wires.py $(A0_TOP_FINAL)/ldpc_top.def --layers V0 M1

# Synthesize B0: the reference netlist, and one on the spare types alone for a whole-netlist patch by find_patch.py
# Every B0 step below depends on a stamp of its inputs' md5 sums (write_stamp of flow/flow.mk), so it reruns
# when their content changes and never on a new date alone.
$(B0_CORE)/synth.md5: $(B0_DIR)/rtl.md5 $(B0_DIR)/rtl.done tools/synth.tcl $(CORE_SDC_FILES) FORCE
	$(write_stamp)
$(B0_CORE)/synth/ldpc_core.v: $(B0_CORE)/synth.md5
	$(call synthesize,ldpc_core,$(B0_CORE)/synth,rtl=$(B0_DIR)/rtl)

$(B0_TOP)/synth.md5: $(B0_DIR)/rtl.md5 $(B0_DIR)/rtl.done tools/synth.tcl $(TOP_SDC_FILES) FORCE
	$(write_stamp)
$(B0_TOP)/synth/ldpc_top.v: $(B0_TOP)/synth.md5
	$(call synthesize,ldpc_top,$(B0_TOP)/synth,rtl=$(B0_DIR)/rtl)

$(B0_DIR)/%/spares/netlist.v: $(B0_DIR)/rtl.done tools/eco_synth.tcl flow/core/settings.tcl
	@mkdir -p $(dir $@)
	set -o pipefail; $(SYNTH_TOOL) tools/eco_synth.tcl $* $(dir $@) rtl=$(B0_DIR)/rtl "cells=$(SPARE_CELLS)" \
	  threads=$(ECO_THREADS) 2>&1 | tee $(dir $@)synth.log
	mv $(dir $@)$*.v $@

# Take the core's patch from its hand mapping onto the spares nearest the spill registers
# The patched A0 netlist is simulated against the B0 netlist, and any differing point stops the rule.
$(B0_CORE)/patch.md5: eco/core_b0.eco eco/map_patch.py eco/find_patch.py $(B0_CORE)/synth/ldpc_core.v \
  $(A0_CORE_FINAL)/ldpc_core.v $(A0_CORE_FINAL)/ldpc_core.def FORCE
	$(write_stamp)
$(B0_CORE)/patch.txt: $(B0_CORE)/patch.md5
	@mkdir -p $(dir $@)
	set -o pipefail; $(PYTHON) eco/map_patch.py --liberty $(ECO_LIBERTY) --base $(A0_CORE_FINAL)/ldpc_core.v \
	  --def $(A0_CORE_FINAL)/ldpc_core.def --revised $(B0_CORE)/synth/ldpc_core.v --mapping eco/core_b0.eco \
	  --top ldpc_core --hold scan_en=0 --anchor 'u_spill_buffer.*full*' --out $@ --table $(B0_CORE)/mapping.txt \
	  2>&1 | tee $(B0_CORE)/patch.log || { rm -f $@; exit 1; }

# Take the top's patch from its mapping onto the spares nearest the low read-data registers
# The register names are the RTL's, so the mapping finds them again in a rebuilt A0 top.
TOP_ANCHOR := $(foreach bit,0 1 2 3,'u_register_file.read_data[$(bit)]*')

# The partition's LEF places the buffers beside its eco_out[0] pins.
$(B0_TOP)/patch.md5: eco/top_b0.eco eco/map_patch.py eco/find_patch.py $(B0_TOP)/synth/ldpc_top.v \
  $(A0_TOP_FINAL)/ldpc_top.v $(A0_TOP_FINAL)/ldpc_top.def $(B0_CORE_FINAL)/ldpc_core.lef FORCE
	$(write_stamp)
$(B0_TOP)/patch.txt: $(B0_TOP)/patch.md5
	@mkdir -p $(dir $@)
	set -o pipefail; $(PYTHON) eco/map_patch.py --liberty $(ECO_LIBERTY) --base $(A0_TOP_FINAL)/ldpc_top.v \
	  --def $(A0_TOP_FINAL)/ldpc_top.def --revised $(B0_TOP)/synth/ldpc_top.v --mapping eco/top_b0.eco \
	  --top ldpc_top --hold scan_en=0 scan_mode=0 --anchor $(TOP_ANCHOR) --lef $(B0_CORE_FINAL)/ldpc_core.lef \
	  --out $@ --table $(B0_TOP)/mapping.txt 2>&1 | tee $(B0_TOP)/patch.log || { rm -f $@; exit 1; }

# Wire the spares of the routed A0 core and route the touched nets
$(B0_CORE)/eco_route.md5: $(B0_CORE)/patch.txt $(A0_CORE_FINAL)/ldpc_core.odb $(ECO_SCRIPTS) \
  flow/core/settings.tcl flow/core/corners.tcl $(CORE_SDC_FILES) FORCE
	$(write_stamp)
$(B0_CORE_FINAL)/ldpc_core.odb: $(B0_CORE)/eco_route.md5
	@mkdir -p $(dir $@)
	@echo "layout $(dir $@) eco_route"
	@LEVEL=core BASE_LAYOUT=$(A0_CORE_FINAL)/ldpc_core.odb PATCH=$(B0_CORE)/patch.txt FINAL_DIR=$(dir $@) RESULTS_DIR=$(dir $@) \
	  ANCHOR='u_spill_buffer.*full*' PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(ECO_THREADS) SDC=$(CORE_SDC) \
	  $(PNR_BATCH) eco/eco_route.tcl > $(dir $@)eco_route.log 2>&1 || { tail -30 $(dir $@)eco_route.log; rm -f $@; exit 1; }

$(B0_CORE_FINAL)/ldpc_core.def $(B0_CORE_FINAL)/ldpc_core.v $(B0_CORE_FINAL)/ldpc_core.spef: $(B0_CORE_FINAL)/ldpc_core.odb
	@test -f $@

$(B0_CORE)/stream.md5: $(B0_CORE_FINAL)/ldpc_core.def flow/core/17_stream.py FORCE
	$(write_stamp)
$(B0_CORE_FINAL)/ldpc_core.gds: $(B0_CORE)/stream.md5
	@echo "layout $(B0_CORE_FINAL)/ 17_stream"
	@$(KLAYOUT) -zz -r flow/core/17_stream.py -rd platform_dir=$(PLATFORM_DIR) -rd design=ldpc_core \
	  -rd def_file=$(B0_CORE_FINAL)/ldpc_core.def -rd gds_file=$@ -rd macro_lefs="$(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
	  > $(B0_CORE_FINAL)/17_stream.log 2>&1 || { tail -30 $(B0_CORE_FINAL)/17_stream.log; rm -f $@; exit 1; }

# Views of the B0 core, one session a corner, as for A0
$(B0_CORE)/views_%.md5: $(B0_CORE_FINAL)/ldpc_core.odb flow/core/18_views.tcl flow/core/settings.tcl $(CORE_SDC_FILES) FORCE
	$(write_stamp)
$(B0_CORE_FINAL)/ldpc_core_%.lib: $(B0_CORE)/views_%.md5
	@echo "layout $(B0_CORE_FINAL)/ 18_views $*"
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(B0_CORE_FINAL)/ THREADS=$(ECO_THREADS) VIEW_CORNER=$* \
	  NETLIST=$(B0_CORE_FINAL)/ldpc_core.v SDC=$(CORE_SDC) ROUTED_DB=$(B0_CORE_FINAL)/ldpc_core.odb ROUTED_SPEF=$(B0_CORE_FINAL)/ldpc_core.spef \
	  $(PNR_BATCH) flow/core/18_views.tcl > $(B0_CORE_FINAL)/18_views_$*.log 2>&1 \
	  || { tail -30 $(B0_CORE_FINAL)/18_views_$*.log; rm -f $@; exit 1; }

$(B0_CORE_FINAL)/ldpc_core.lef: $(B0_CORE_FINAL)/ldpc_core_ss.lib
	@test -f $@

# Wire the top's spares on the B0 core's views
# The top starts from A0's DEF, so that the partition master comes from the B0 abstract.
B0_TOP_VIEWS := $(B0_CORE_FINAL)/ldpc_core.lef $(B0_CORE_FINAL)/ldpc_core_ss.lib $(B0_CORE_FINAL)/ldpc_core_ff.lib

$(B0_TOP)/eco_route.md5: $(B0_TOP)/patch.txt $(A0_TOP_FINAL)/ldpc_top.def $(B0_TOP_VIEWS) $(ECO_SCRIPTS) \
  flow/top/settings.tcl flow/top/route_settings.tcl flow/top/corners.tcl $(TOP_SDC_FILES) FORCE
	$(write_stamp)
$(B0_TOP_FINAL)/ldpc_top.odb: $(B0_TOP)/eco_route.md5
	@mkdir -p $(dir $@)
	@echo "layout $(dir $@) eco_route"
	@LEVEL=top BASE_LAYOUT=$(A0_TOP_FINAL)/ldpc_top.def PATCH=$(B0_TOP)/patch.txt FINAL_DIR=$(dir $@) RESULTS_DIR=$(dir $@) \
	  ANCHOR='u_register_file.read_data*' PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(ECO_THREADS) SDC=$(TOP_SDC) \
	  CORE_LEF=$(B0_CORE_FINAL)/ldpc_core.lef CORE_LIB=$(B0_CORE_FINAL)/ldpc_core_ss.lib \
	  CORE_LIB_SS=$(B0_CORE_FINAL)/ldpc_core_ss.lib CORE_LIB_FF=$(B0_CORE_FINAL)/ldpc_core_ff.lib \
	  $(PNR_BATCH) eco/eco_route.tcl > $(dir $@)eco_route.log 2>&1 || { tail -30 $(dir $@)eco_route.log; rm -f $@; exit 1; }

$(B0_TOP_FINAL)/ldpc_top.def $(B0_TOP_FINAL)/ldpc_top.v $(B0_TOP_FINAL)/ldpc_top.spef: $(B0_TOP_FINAL)/ldpc_top.odb
	@test -f $@

$(B0_TOP)/stream.md5: $(B0_TOP_FINAL)/ldpc_top.def flow/top/16_stream.py $(B0_CORE_FINAL)/ldpc_core.gds FORCE
	$(write_stamp)
$(B0_TOP_FINAL)/ldpc_top.gds: $(B0_TOP)/stream.md5
	@echo "layout $(B0_TOP_FINAL)/ 16_stream"
	@$(KLAYOUT) -zz -r flow/top/16_stream.py -rd platform_dir=$(PLATFORM_DIR) -rd design=ldpc_top \
	  -rd def_file=$(B0_TOP_FINAL)/ldpc_top.def -rd gds_file=$@ -rd macro_gds="$(B0_CORE_FINAL)/ldpc_core.gds" \
	  -rd macro_lefs="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(B0_CORE_FINAL)/ldpc_core.lef" \
	  > $(B0_TOP_FINAL)/16_stream.log 2>&1 || { tail -30 $(B0_TOP_FINAL)/16_stream.log; rm -f $@; exit 1; }

.SECONDARY: $(foreach corner,ss ff tt,$(B0_CORE)/views_$(corner).md5)

# Views of the B0 top, one session a corner, by the A0 top's rule on the B0 databases and partition views
# The partition's views at every corner come from eco-core; eco-top needs only its SS and FF views.
.PHONY: views-top-b0
views-top-b0: eco-core eco-top
	@$(MAKE) --no-print-directory views-top TOP_VIEW_DIR=$(B0_TOP_FINAL) TOP_VIEW_DB=$(B0_TOP_FINAL)/ldpc_top.odb \
	  TOP_VIEW_SPEF=$(B0_TOP_FINAL)/ldpc_top.spef PARTITION_VIEW_DIR=$(B0_CORE_FINAL)
