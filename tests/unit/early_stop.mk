# Unit testbench of the core's longest iteration with early stop

EARLY_STOP_OUT ?= $(UNIT_OUT)/early_stop
EARLY_STOP_BENCH = tests/unit/early_stop_tb.sv
EARLY_STOP_PATCH = tests/unit/early_stop_pause.patch
EARLY_STOP_MODELS = sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v
EARLY_STOP_VECTORS = tests/cases/table_default.hex tests/cases/table_stress.hex \
  $(foreach set,pause_es pause_long_es pause_stress_es,tests/cases/$(set)_ch.hex tests/cases/$(set)_out.hex)
EARLY_STOP_TIMEOUT ?= 120

.PHONY: unit-early-stop unit-early-stop-b0 unit-early-stop-fails

unit-tests: unit-early-stop unit-early-stop-b0

# Build the bench on the RTL folder $(1) in $(2) and run it there. The run leaves its exit code in $(2)/status and
# its verdict, the last PASS or FAIL line, in $(2)/verdict (none without one). A missing file or a failed build
# stops the recipe.
define early_stop_run
	mkdir -p $(2); \
	rm -f $(2)/run.log $(2)/status $(2)/verdict; \
	for file in $(EARLY_STOP_BENCH) $(EARLY_STOP_MODELS) $(EARLY_STOP_VECTORS); do \
	  test -f $$file || { echo "unit: $$file is missing"; exit 1; }; \
	done; \
	ls $(1)/common/*.v $(1)/core/*.v > /dev/null || { echo "unit: no RTL in $(1)"; exit 1; }; \
	echo "unit: building early_stop_tb with $(1)"; \
	start=$$(date +%s.%N); \
	$(UNIT_VERILATOR) --timescale 1ns/1ps --top-module early_stop_tb --Mdir $(2)/obj -o early_stop_tb \
	  $(EARLY_STOP_MODELS) $(1)/common/*.v $(1)/core/*.v $(EARLY_STOP_BENCH) > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; echo "unit: early_stop_tb did not build with $(1)"; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "unit: built in %.1f s\n", end - start }'; \
	echo "unit: running early_stop_tb"; \
	start=$$(date +%s.%N); \
	(cd $(2) && timeout $(EARLY_STOP_TIMEOUT) ./obj/early_stop_tb +verilator+quiet +cases=$(CURDIR)/tests/cases \
	  > run.log 2>&1); \
	echo $$? > $(2)/status; \
	cat $(2)/run.log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "unit: ran in %.2f s\n", end - start }'; \
	grep -v '^- ' $(2)/run.log | grep -E '^(PASS|FAIL)' | tail -1 | awk '{ print $$1 }' > $(2)/verdict; \
	grep -q . $(2)/verdict || echo none > $(2)/verdict
endef

# Pass on PASS as the last line before Verilator's own lines, with exit 0
define early_stop_verdict
	if [ "$$(cat $(1)/verdict)" = PASS ] && [ "$$(cat $(1)/status)" = 0 ] \
	  && [ "$$(grep -v '^- ' $(1)/run.log | tail -1)" = PASS ]; then \
	  echo "unit: early_stop_tb PASS on $(2)"; \
	else echo "unit: early_stop_tb FAIL on $(2) (exit $$(cat $(1)/status))"; exit 1; fi
endef

unit-early-stop:
	@$(call early_stop_run,rtl,$(EARLY_STOP_OUT)/a0); \
	$(call early_stop_verdict,$(EARLY_STOP_OUT)/a0,rtl)

unit-early-stop-b0: b0-rtl
	@$(call early_stop_run,$(B0_DIR)/rtl,$(EARLY_STOP_OUT)/b0); \
	$(call early_stop_verdict,$(EARLY_STOP_OUT)/b0,$(B0_DIR)/rtl)

# The sequencer that paused at a layer boundary, rebuilt from a copy of rtl/ and the patch. The target passes only
# when the bench fails there on an ITER_CYCLES above the limit; a patch that does not apply, a time-out or a
# crash fails it.
unit-early-stop-fails:
	@dir=$(EARLY_STOP_OUT)/pause; \
	test -f $(EARLY_STOP_PATCH) || { echo "unit: $(EARLY_STOP_PATCH) is missing"; exit 1; }; \
	rm -rf $$dir/rtl; \
	mkdir -p $$dir; \
	cp -r rtl $$dir/rtl; \
	echo "unit: applying $(EARLY_STOP_PATCH) to a copy of rtl/ in $$dir"; \
	(cd $$dir && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(EARLY_STOP_PATCH)) \
	  > $$dir/patch.log 2>&1; status=$$?; \
	sed 's/^/  /' $$dir/patch.log; \
	if [ $$status != 0 ]; then echo "unit: $(EARLY_STOP_PATCH) does not apply to rtl/"; exit 1; fi; \
	$(call early_stop_run,$$dir/rtl,$$dir); \
	verdict=$$(cat $$dir/verdict); code=$$(cat $$dir/status); \
	if [ $$code -ge 124 ]; then \
	  echo "unit: early_stop_tb timed out or crashed on the earlier sequencer (exit $$code)"; exit 1; \
	elif [ $$verdict = FAIL ] && [ $$code != 0 ] && grep -qE '^FAIL .*ITER_CYCLES [0-9]+ above 640$$' $$dir/run.log; then \
	  echo "unit: early_stop_tb fails on the earlier sequencer, as it must:"; \
	  grep -E '^FAIL .*ITER_CYCLES [0-9]+ above 640$$' $$dir/run.log | sed 's/^/  /'; \
	else \
	  echo "unit: early_stop_tb gives no ITER_CYCLES above 640 on the earlier sequencer (verdict $$verdict, exit $$code)"; \
	  exit 1; \
	fi
