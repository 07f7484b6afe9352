# Revision B0 testbench

# The B0 bench is tb/ with eco/b0_bench.patch applied and the B0 runs of eco/bench/ beside it, in $(BUILD)/b0/tb
B0_BENCH_DIR := $(BUILD)/b0/tb
B0_BENCH_PATCH := eco/b0_bench.patch
B0_BENCH_INPUTS := $(sort $(shell find tb eco/bench -type f)) $(B0_BENCH_PATCH)

# Simulation of the B0 runs on an RTL copy, B0 by default. B0_BENCH_RUNS holds one run a line as plusargs;
# with B0_BENCH_DESIGN set to a design file, its bench plusargs are the runs instead.
B0_BENCH_RTL ?= $(BUILD)/b0/rtl
B0_BENCH_WORK ?= $(BUILD)/b0/bench
B0_BENCH_DESIGN ?=
B0_BENCH_RUNS ?= +test=stress_b0,+test=age_b0,+test=registers_b0
B0_BENCH_THREADS ?= 2
B0_BENCH_MODELS := sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeram_256x128.v

.PHONY: FORCE b0-bench b0-bench-sim
FORCE:

b0-bench: $(B0_BENCH_DIR)/tb.done

# Sum tb/, the B0 runs and the patch; the copy is remade only when one of them changes
$(BUILD)/b0/tb.md5: $(B0_BENCH_INPUTS) FORCE
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "b0-bench: tb/, eco/bench/ or the patch changed"; fi

# Copy tb/ and apply the patch. The A0 bench keeps changing, so a hunk may move, but it must not need fuzz.
$(B0_BENCH_DIR)/tb.done: $(BUILD)/b0/tb.md5
	@rm -rf $(B0_BENCH_DIR) $(BUILD)/b0/tb_stage
	@mkdir -p $(BUILD)/b0/tb_stage
	@cp -r tb $(BUILD)/b0/tb_stage/
	@cd $(BUILD)/b0/tb_stage && patch -p0 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(abspath $(B0_BENCH_PATCH)) > patch.log 2>&1; status=$$?; cat patch.log; \
	  if [ $$status != 0 ] || grep -qiE 'fuzz|reject|fail' patch.log; then \
	    echo "b0-bench: $(B0_BENCH_PATCH) does not apply to tb/ldpc_tb.sv"; exit 1; fi
	@cp eco/bench/*.svh $(BUILD)/b0/tb_stage/tb/
	@mv $(BUILD)/b0/tb_stage/tb $(B0_BENCH_DIR)
	@rm -rf $(BUILD)/b0/tb_stage
	@touch $@
	@echo "b0-bench: $(B0_BENCH_DIR) is tb/ with $(B0_BENCH_PATCH) and eco/bench/"

# Build the B0 bench on $(B0_BENCH_RTL) with Verilator and run each run; every run must end in BENCH PASS, the
# simulator's closing report aside
b0-bench-sim: b0-bench
	@test -d $(B0_BENCH_RTL) || { echo "b0-bench-sim: no $(B0_BENCH_RTL)"; exit 1; }
	@mkdir -p $(B0_BENCH_WORK)
	@echo "b0-bench-sim: building on $(B0_BENCH_RTL)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(B0_BENCH_THREADS) \
	  --Mdir $(B0_BENCH_WORK)/obj --top-module ldpc_tb -o bench -I$(B0_BENCH_DIR) $(B0_BENCH_MODELS) \
	  $(B0_BENCH_RTL)/common/*.v $(B0_BENCH_RTL)/core/*.v $(B0_BENCH_RTL)/top/*.v $(B0_BENCH_DIR)/ldpc_tb.sv \
	  > $(B0_BENCH_WORK)/build.log 2>&1 || { tail -20 $(B0_BENCH_WORK)/build.log; exit 1; }
	@if [ -n "$(B0_BENCH_DESIGN)" ]; then \
	  $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(B0_BENCH_DESIGN) > $(B0_BENCH_WORK)/runs.txt || exit 1; \
	else echo "$(B0_BENCH_RUNS)" | tr ',' '\n' > $(B0_BENCH_WORK)/runs.txt; fi
	@failed=0; total=0; while IFS= read -r run; do \
	  name=$$(echo "$$run" | sed -E -e 's/^\+test=//' -e 's/ \+then=/+/' -e 's/ .*//' -e 's/,/+/g'); \
	  echo "b0-bench-sim: $$name ($$run)"; total=$$((total + 1)); start=$$(date +%s.%N); \
	  $(B0_BENCH_WORK)/obj/bench +verilator+seed+1 $$run +period_ns=1 > $(B0_BENCH_WORK)/$$name.log 2>&1 < /dev/null; \
	  grep -E '^(B0 SWEEP|B0 AGE|BENCH FAIL)' $(B0_BENCH_WORK)/$$name.log | head -30; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(B0_BENCH_WORK)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(B0_BENCH_WORK)/$$name.log; \
	  then echo "  pass, $$seconds s"; else echo "  FAIL, $$seconds s, see $(B0_BENCH_WORK)/$$name.log"; failed=$$((failed + 1)); fi; \
	done < $(B0_BENCH_WORK)/runs.txt; echo "b0-bench-sim: $$failed of $$total runs failed"; test $$failed = 0
