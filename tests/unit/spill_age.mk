# Unit bench and proof of the B0 spill age logic

# The mutant script sets SPILL_AGE_RTL and the output folders for each copy through the -run targets,
# which do not rebuild the B0 RTL.
SPILL_AGE_RTL ?= $(B0_DIR)/rtl/core/spill_buffer.v
SPILL_AGE_OUT ?= $(UNIT_OUT)/spill_age
SPILL_AGE_FORMAL_OUT ?= $(BUILD)/formal/spill_age
SPILL_AGE_SEED ?= 1
SPILL_AGE_THREADS ?= $(UNIT_THREADS)
SPILL_AGE_MODELS = sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v rtl/common/clock_gate.v rtl/common/bank_sram.v
SPILL_AGE_TASKS ?= free honour contract reach reach_contract

.PHONY: unit-spill-age unit-spill-age-run formal-spill-age formal-spill-age-run unit-spill-age-mutants

unit-tests: unit-spill-age formal-spill-age

unit-spill-age: b0-rtl
	@$(MAKE) --no-print-directory unit-spill-age-run

formal-spill-age: b0-rtl
	@$(MAKE) --no-print-directory formal-spill-age-run

# Build and run the bench; its verdict is the last line before Verilator's own lines, which begin with "- "
unit-spill-age-run:
	@mkdir -p $(SPILL_AGE_OUT)
	@echo "unit: building spill_age_tb with $(SPILL_AGE_RTL)"
	@start=$$(date +%s); \
	$(UNIT_VERILATOR) --top-module spill_age_tb --Mdir $(SPILL_AGE_OUT)/obj -o spill_age_tb \
	  $(SPILL_AGE_MODELS) $(SPILL_AGE_RTL) tests/unit/spill_age_tb.sv > $(SPILL_AGE_OUT)/build.log 2>&1 \
	  || { tail -20 $(SPILL_AGE_OUT)/build.log; echo "unit: spill_age_tb does not build"; exit 1; }; \
	echo "unit: built in $$(( $$(date +%s) - start )) s; running spill_age_tb (seed $(SPILL_AGE_SEED))"
	@cd $(SPILL_AGE_OUT) && ./obj/spill_age_tb +verilator+quiet +seed=$(SPILL_AGE_SEED) > run.log 2>&1; status=$$?; \
	  cat run.log; \
	  if [ $$status != 0 ] || [ "$$(grep -v '^- ' run.log | tail -1)" != PASS ]; then echo "unit: spill_age_tb FAIL"; exit 1; fi
	@echo "unit: spill_age_tb PASS"

# Run sby in the output folder on a copy of the .sby file that names the spill buffer under test; every
# task must end in PASS, so a failed or undecided proof or an unreached cover fails the target
formal-spill-age-run:
	@rm -rf $(SPILL_AGE_FORMAL_OUT)
	@mkdir -p $(SPILL_AGE_FORMAL_OUT)
	@sed -e 's#^spill_buffer.v .*#spill_buffer.v $(abspath $(SPILL_AGE_RTL))#' -e 's# \.\./\.\./# $(CURDIR)/#' \
	  tests/formal/spill_age.sby > $(SPILL_AGE_FORMAL_OUT)/spill_age.sby
	@cp tests/formal/spill_age_props.sv $(SPILL_AGE_FORMAL_OUT)/
	@echo "formal: proving the spill age properties on $(SPILL_AGE_RTL)"
	@start=$$(date +%s); cd $(SPILL_AGE_FORMAL_OUT) && sby -f -j $(SPILL_AGE_THREADS) spill_age.sby $(SPILL_AGE_TASKS) > sby.log 2>&1; \
	  grep -E 'DONE|failed assertion|unreached cover|ERROR' sby.log | sed 's/^SBY [0-9:]* /  /'; \
	  failed=0; for task in $(SPILL_AGE_TASKS); do \
	    if grep -qs '^PASS' spill_age_$$task/status; then echo "formal: $$task PASS"; \
	    else echo "formal: $$task FAIL ($$(cat spill_age_$$task/status 2>/dev/null || echo no status))"; failed=1; fi; \
	  done; echo "formal: $$(( $$(date +%s) - start )) s"; \
	  if [ $$failed != 0 ]; then echo "formal: spill age proof FAIL"; exit 1; fi
	@echo "formal: spill age proof PASS"

# Mutated copies of the B0 spill buffer and A0 behind a shim: each must fail the bench or the proof
unit-spill-age-mutants: b0-rtl
	$(PYTHON) tests/unit/spill_age_mutants.py --b0 $(SPILL_AGE_RTL) --a0 rtl/core/spill_buffer.v \
	  --out $(UNIT_OUT)/spill_age_mutants --jobs $(SPILL_AGE_THREADS)
