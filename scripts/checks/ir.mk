# Own static drop check of the top, with each partition's current over its supply pins

IR_CHECK_DB ?= $(BUILD)/ldpc_top/final/ldpc_top.odb
IR_SOURCES ?= signoff/ldpc_top.toml
IR_SPEF ?= $(BUILD)/signoff/ldpc_top/parasitics/TT.spef
IR_PARTITION_FIGURES ?= runs/signoff.csv
IR_PARTITION_REPORT ?= $(BUILD)/signoff/ldpc_core/report.json
IR_PARTITION_IR ?= $(BUILD)/signoff/ldpc_core/ir
IR_PARTITION_LIB ?= $(BUILD)/ldpc_core/final/ldpc_core_tt.lib
IR_OUT ?= $(BUILD)/checks/ir
IR_THREADS ?= 4
IR_RAILS ?= VDD VSS

.PHONY: ir-partitions

# Run the check, show its lines, and the log's end when it stopped before its verdict
ir-partitions:
	@echo "own check ir_partitions on top: $(IR_CHECK_DB) with the sources of $(IR_SOURCES)"; mkdir -p $(IR_OUT); \
	CHECK_DB=$(IR_CHECK_DB) CHECK_OUT=$(IR_OUT) CHECK_THREADS=$(IR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	CORE_LEF=$(BUILD)/ldpc_core/final/ldpc_core.lef IR_SOURCES=$(IR_SOURCES) IR_SPEF=$(IR_SPEF) \
	IR_PARTITION_FIGURES=$(IR_PARTITION_FIGURES) IR_PARTITION_REPORT=$(IR_PARTITION_REPORT) \
	IR_PARTITION_IR=$(IR_PARTITION_IR) IR_PARTITION_LIB=$(IR_PARTITION_LIB) IR_RAILS="$(IR_RAILS)" \
	  $(PNR_BATCH) scripts/checks/ir_partitions.tcl 2>&1 | tee $(IR_OUT)/ir_partitions.log \
	  | grep --line-buffered -E '^ir_partitions[ :]'; status=$${PIPESTATUS[0]}; \
	[ $$status = 0 ] || { grep -q -E '^ir_partitions( top)?: ([0-9]+ passed|FAIL)' $(IR_OUT)/ir_partitions.log \
	  || tail -n 5 $(IR_OUT)/ir_partitions.log; \
	  echo "own check ir_partitions failed (exit $$status), see $(IR_OUT)/ir_partitions.log"; }; \
	[ $$status = 0 ]
