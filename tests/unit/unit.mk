# Unit testbenches in Verilator

UNIT_OUT ?= $(BUILD)/unit
UNIT_THREADS ?= 2
UNIT_SPILL_RTL ?= rtl/core/spill_buffer.v
UNIT_SPILL_FILES = sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v rtl/common/clock_gate.v rtl/common/bank_sram.v \
  $(UNIT_SPILL_RTL) tests/unit/spill_buffer_tb.sv
UNIT_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(UNIT_THREADS)

.PHONY: unit-tests unit-spill-buffer

unit-tests: unit-spill-buffer

# Build with line coverage, run, and show the counts of the bypass lines.
# Verilator ends the log with its own lines, which begin with "- ", so the verdict is the last line before them.
unit-spill-buffer:
	@mkdir -p $(UNIT_OUT)/spill_buffer
	@echo "unit: building spill_buffer_tb with $(UNIT_SPILL_RTL)"
	$(UNIT_VERILATOR) --coverage-line --top-module spill_buffer_tb --Mdir $(UNIT_OUT)/spill_buffer/obj -o spill_buffer_tb \
	  $(UNIT_SPILL_FILES) > $(UNIT_OUT)/spill_buffer/build.log 2>&1 || { tail -20 $(UNIT_OUT)/spill_buffer/build.log; exit 1; }
	@echo "unit: running spill_buffer_tb"
	@cd $(UNIT_OUT)/spill_buffer && set -o pipefail && ./obj/spill_buffer_tb +verilator+quiet | tee run.log
	@grep -v '^- ' $(UNIT_OUT)/spill_buffer/run.log | tail -1 | grep -qx PASS || { echo "unit: spill_buffer_tb FAIL"; exit 1; }
	@rm -rf $(UNIT_OUT)/spill_buffer/annotated
	@verilator_coverage --annotate $(UNIT_OUT)/spill_buffer/annotated $(UNIT_OUT)/spill_buffer/coverage.dat > /dev/null
	@echo "unit: coverage of the bypass in spill_buffer.v"
	@grep -E "if \(second_hit\)|data <= (second|first)_data" $(UNIT_OUT)/spill_buffer/annotated/$(notdir $(UNIT_SPILL_RTL))
	@echo "unit: spill_buffer_tb PASS"
