# Unit bench of the B0 register file

UNIT_RF_OUT = $(UNIT_OUT)/register_file_b0
UNIT_RF_RTL = $(B0_DIR)/rtl/top/register_file.v
UNIT_RF_BENCH = tests/unit/register_file_b0_tb.sv
UNIT_RF_TIMEOUT ?= 120

# Build without optimization. The run is a few hundred cycles, so the C++ compile is nearly all the time.
UNIT_RF_VERILATOR = $(UNIT_VERILATOR) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: unit-register-file-b0 unit-register-file-b0-mutants

unit-tests: unit-register-file-b0

# Build the bench on $(1) in $(2) and run it there. The run leaves its exit code in $(2)/status and its
# verdict, the last PASS or FAIL line, in $(2)/verdict (none without one). A build that fails stops the recipe.
define unit_rf_run
	mkdir -p $(2); \
	rm -f $(2)/run.log $(2)/status $(2)/verdict; \
	echo "unit: building register_file_b0_tb with $(1)"; \
	start=$$(date +%s.%N); \
	$(UNIT_RF_VERILATOR) --top-module register_file_b0_tb --Mdir $(2)/obj -o register_file_b0_tb \
	  $(B0_DIR)/rtl/common/sync_cell.v $(1) $(UNIT_RF_BENCH) > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; echo "unit: register_file_b0_tb did not build with $(1)"; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "unit: built in %.1f s\n", end - start }'; \
	echo "unit: running register_file_b0_tb"; \
	start=$$(date +%s.%N); \
	(cd $(2) && timeout $(UNIT_RF_TIMEOUT) ./obj/register_file_b0_tb +verilator+quiet > run.log 2>&1); \
	echo $$? > $(2)/status; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "unit: ran in %.2f s\n", end - start }'; \
	grep -v '^- ' $(2)/run.log | grep -E '^(PASS|FAIL)' | tail -1 | awk '{ print $$1 }' > $(2)/verdict; \
	grep -q . $(2)/verdict || echo none > $(2)/verdict
endef

# The bench on the B0 register file; it must end with PASS and exit 0
unit-register-file-b0: b0-rtl
	@$(call unit_rf_run,$(UNIT_RF_RTL),$(UNIT_RF_OUT)); \
	cat $(UNIT_RF_OUT)/run.log; \
	if [ "$$(cat $(UNIT_RF_OUT)/verdict)" = PASS ] && [ "$$(cat $(UNIT_RF_OUT)/status)" = 0 ] \
	  && [ "$$(grep -v '^- ' $(UNIT_RF_OUT)/run.log | tail -1)" = PASS ]; then \
	  echo "unit: register_file_b0_tb PASS"; \
	else echo "unit: register_file_b0_tb FAIL (exit $$(cat $(UNIT_RF_OUT)/status))"; exit 1; fi

# Mutants of the B0 register file, each a sed edit of a copy. The A0 register file has no spill_stall port,
# so its copy gets the port alone and reads 0 at 0x0003.
UNIT_RF_MUTANTS ?= clear_wins zero_clears reset_kept set_late upper_bits a0
UNIT_RF_SOURCE_a0 = rtl/top/register_file.v
UNIT_RF_EDIT_a0 = s/^\(    input  wire \[4:0\]   slots_used,\)$$/\1\n    input  wire [3:0]   spill_stall,/
UNIT_RF_EDIT_clear_wins = s/(spill_seen & ~spill_clear) | spill_stall;/(spill_seen | spill_stall) \& ~spill_clear;/
UNIT_RF_EDIT_zero_clears = s/? write_data\[3:0\] :/? (write_data[3:0] == 4'd0 ? 4'hf : write_data[3:0]) :/
UNIT_RF_EDIT_reset_kept = s/spill_seen <= 4'd0;/spill_seen <= spill_seen;/
UNIT_RF_EDIT_set_late = s/^    wire \[3:0\] spill_clear;/    reg  [3:0] stall_late;\n    always @(posedge clk) stall_late <= spill_stall;\n&/; s/| spill_stall;/| stall_late;/
UNIT_RF_EDIT_upper_bits = s/? write_data\[3:0\] :/? (write_data[3:0] | write_data[7:4]) :/

# Every mutant must build and make the bench fail; a mutant that survives, does not build or gives no
# verdict fails the target
unit-register-file-b0-mutants: b0-rtl
	@failed=""; for mutant in $(UNIT_RF_MUTANTS); do \
	  $(MAKE) --no-print-directory unit-register-file-b0-mutant-$$mutant || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit: mutants not caught:$$failed"; exit 1; fi; \
	echo "unit: every mutant of the register file caught ($(UNIT_RF_MUTANTS))"

unit-register-file-b0-mutant-%: b0-rtl
	@dir=$(UNIT_RF_OUT)/mutants/$*; source=$(or $(UNIT_RF_SOURCE_$*),$(UNIT_RF_RTL)); \
	echo "unit: mutant $* of $$source"; \
	mkdir -p $$dir; \
	test -n "$(UNIT_RF_EDIT_$*)" || { echo "unit: mutant $*: no edit defined"; exit 1; }; \
	sed -e "$(UNIT_RF_EDIT_$*)" $$source > $$dir/register_file.v; \
	if cmp -s $$source $$dir/register_file.v; then echo "unit: mutant $*: the edit changed nothing"; exit 1; fi; \
	diff $$source $$dir/register_file.v | sed 's/^/  /'; \
	$(call unit_rf_run,$$dir/register_file.v,$$dir); \
	verdict=$$(cat $$dir/verdict); code=$$(cat $$dir/status); \
	if [ $$code -ge 124 ]; then \
	  tail -5 $$dir/run.log; echo "unit: mutant $*: timed out or crashed (exit $$code)"; exit 1; \
	elif [ $$verdict = FAIL ] && [ $$code != 0 ]; then \
	  echo "unit: mutant $* caught by$$(grep '^FAIL' $$dir/run.log | tail -1 | cut -c5-)"; \
	  grep '^  ' $$dir/run.log; \
	elif [ $$verdict = PASS ] && [ $$code = 0 ]; then \
	  echo "unit: mutant $* survived"; exit 1; \
	else \
	  tail -5 $$dir/run.log; echo "unit: mutant $*: verdict $$verdict with exit $$code"; exit 1; \
	fi
