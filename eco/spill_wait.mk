# Longest spill wait in the B0 bench runs

# The monitor is bound into every spill buffer of a build of its own, since the sign-off bench sees the ports alone
SPILL_WAIT_DIR := $(BUILD)/b0/spill_wait
SPILL_WAIT_WORK ?= $(SPILL_WAIT_DIR)
SPILL_WAIT_RTL ?= $(BUILD)/b0/rtl
SPILL_WAIT_RTL_DONE ?= $(BUILD)/b0/rtl.done
SPILL_WAIT_MONITOR := eco/monitor/spill_wait_monitor.sv
SPILL_WAIT_DESIGN ?= designs/ldpc_core_b0.json
SPILL_WAIT_LIMIT ?= 5
SPILL_WAIT_THREADS ?= 2
SPILL_WAIT_TIMEOUT ?= 600
SPILL_WAIT_INSTANCE := ^SPILL WAIT ldpc_tb\.dut\.u_core[0-3]\.u_spill_buffer

.PHONY: b0-spill-wait b0-spill-wait-fails

# Build the B0 bench with the monitor, as b0-bench-sim builds it
$(SPILL_WAIT_WORK)/obj/bench: $(SPILL_WAIT_RTL_DONE) $(B0_BENCH_DIR)/tb.done $(SPILL_WAIT_MONITOR)
	@mkdir -p $(SPILL_WAIT_WORK)
	@rm -f $@
	@echo "b0-spill-wait: building the bench with the monitor on $(SPILL_WAIT_RTL)"
	@start=$$(date +%s); verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(SPILL_WAIT_THREADS) \
	  --Mdir $(SPILL_WAIT_WORK)/obj --top-module ldpc_tb -o bench -I$(B0_BENCH_DIR) $(B0_BENCH_MODELS) \
	  $(SPILL_WAIT_RTL)/common/*.v $(SPILL_WAIT_RTL)/core/*.v $(SPILL_WAIT_RTL)/top/*.v $(B0_BENCH_DIR)/ldpc_tb.sv \
	  $(SPILL_WAIT_MONITOR) > $(SPILL_WAIT_WORK)/build.log 2>&1 || { tail -20 $(SPILL_WAIT_WORK)/build.log; exit 1; }; \
	  echo "b0-spill-wait: built in $$(( $$(date +%s) - start )) s"

# Run the design file's runs and age_b0, two at a time
b0-spill-wait: b0-rtl b0-bench $(SPILL_WAIT_WORK)/obj/bench
	@$(PYTHON) -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	  runs += [] if any("+test=age_b0" in run.split() for run in runs) else ["+test=age_b0"]; print("\n".join(runs))' \
	  $(SPILL_WAIT_DESIGN) > $(SPILL_WAIT_WORK)/runs.txt
	@rm -f $(SPILL_WAIT_WORK)/*.log $(SPILL_WAIT_WORK)/*.status $(SPILL_WAIT_WORK)/*.seconds $(SPILL_WAIT_WORK)/summary.txt
	@echo "b0-spill-wait: $$(wc -l < $(SPILL_WAIT_WORK)/runs.txt) runs, limit $(SPILL_WAIT_LIMIT) cycles"
	@start=$$(date +%s.%N); while IFS= read -r run; do \
	  name=$$(echo "$$run" | sed -E -e 's/^\+test=//' -e 's/ \+then=/+/' -e 's/ .*//' -e 's/,/+/g'); \
	  while [ $$(jobs -rp | wc -l) -ge $(SPILL_WAIT_THREADS) ]; do wait -n; done; \
	  echo "b0-spill-wait: starting $$name ($$run)"; \
	  ( begin=$$(date +%s.%N); \
	    timeout $(SPILL_WAIT_TIMEOUT) $(SPILL_WAIT_WORK)/obj/bench +verilator+seed+1 $$run +period_ns=1 \
	      +spill_wait_limit=$(SPILL_WAIT_LIMIT) > $(SPILL_WAIT_WORK)/$$name.log 2>&1 < /dev/null; \
	    echo $$? > $(SPILL_WAIT_WORK)/$$name.status; \
	    printf "%.1f\n" $$(echo "$$(date +%s.%N) - $$begin" | bc) > $(SPILL_WAIT_WORK)/$$name.seconds; \
	    echo "b0-spill-wait: $$name done in $$(cat $(SPILL_WAIT_WORK)/$$name.seconds) s" ) & \
	done < $(SPILL_WAIT_WORK)/runs.txt; wait; \
	echo "b0-spill-wait: all runs done in $$(printf "%.1f" $$(echo "$$(date +%s.%N) - $$start" | bc)) s"

	@# Judge each run from its log: four monitor reports, no monitor failure, the limit and the bench verdict
	@summary=$(SPILL_WAIT_WORK)/summary.txt; failed=0; longest=-1; reached=""; best=(- - - -); \
	{ echo "Longest spill wait and spill entries of each core (cycles / entries), limit $(SPILL_WAIT_LIMIT) cycles."; \
	  echo "The wait counts the cycles after an entry's own cycle that it is still held, as the spill model does."; echo; \
	  printf "%-38s %-12s %-12s %-12s %-12s %-6s %s\n" Run "Core 0" "Core 1" "Core 2" "Core 3" Bench Seconds; } > $$summary; \
	while IFS= read -r run; do \
	  name=$$(echo "$$run" | sed -E -e 's/^\+test=//' -e 's/ \+then=/+/' -e 's/ .*//' -e 's/,/+/g'); \
	  log=$(SPILL_WAIT_WORK)/$$name.log; problems=""; row=$$(printf "%-38s" "$$name"); run_longest=-1; \
	  status=$$(cat $(SPILL_WAIT_WORK)/$$name.status 2>/dev/null); seconds=$$(cat $(SPILL_WAIT_WORK)/$$name.seconds 2>/dev/null); \
	  last=$$(grep -vE '^(- |SPILL WAIT)' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then bench=pass; else bench=FAIL; fi; \
	  note=""; if [ "$$name" = age_b0 ]; then note=" (not judged)"; fi; \
	  echo "b0-spill-wait: $$name, bench $$bench$$note, exit $$status, $$seconds s"; \
	  if [ "$$bench" = FAIL ] && [ "$$name" != age_b0 ]; then problems="$$problems, bench verdict"; fi; \
	  if [ "$$status" = 124 ]; then problems="$$problems, timed out after $(SPILL_WAIT_TIMEOUT) s"; fi; \
	  for core in 0 1 2 3; do \
	    lines=$$(grep -E "^SPILL WAIT ldpc_tb\.dut\.u_core$$core\.u_spill_buffer longest [0-9]+ cycles, [0-9]+ entries, [0-9]+ writes$$" $$log); \
	    if [ $$(echo -n "$$lines" | grep -c '^') != 1 ]; then \
	      problems="$$problems, no report of core $$core"; row="$$row $$(printf "%-12s" missing)"; continue; fi; \
	    set -- $$(echo "$$lines" | sed -E 's/.* longest ([0-9]+) cycles, ([0-9]+) entries, ([0-9]+) writes$$/\1 \2 \3/'); \
	    echo "  core $$core: longest $$1 cycles, $$2 entries, $$3 writes"; \
	    if [ $$2 = 0 ]; then row="$$row $$(printf "%-12s" "- / 0")"; else row="$$row $$(printf "%-12s" "$$1 / $$2")"; fi; \
	    if [ $$1 -gt $(SPILL_WAIT_LIMIT) ]; then problems="$$problems, core $$core longest $$1 cycles, over the limit of $(SPILL_WAIT_LIMIT)"; fi; \
	    if [ $$2 -gt 0 ] && [ $$1 -gt $$run_longest ]; then run_longest=$$1; fi; \
	    if [ $$2 -gt 0 ] && { [ "$${best[$$core]}" = - ] || [ $$1 -gt $${best[$$core]} ]; }; then best[$$core]=$$1; fi; \
	  done; \
	  if [ $$run_longest -gt $$longest ]; then longest=$$run_longest; reached="$$name"; \
	  elif [ $$run_longest = $$longest ]; then reached="$$reached, $$name"; fi; \
	  grep -E "$(SPILL_WAIT_INSTANCE) of which" $$log | sed 's/^SPILL WAIT /  /'; \
	  grep -qE "^SPILL WAIT all 4 instances longest" $$log || problems="$$problems, no report of all four instances"; \
	  unparsed=$$(grep '^SPILL WAIT' $$log | grep -vcE "$(SPILL_WAIT_INSTANCE) (longest|of which) |^SPILL WAIT (all|FAIL) "); \
	  if [ $$unparsed != 0 ]; then problems="$$problems, $$unparsed monitor lines not parsed"; fi; \
	  if grep -q '^SPILL WAIT FAIL' $$log; then \
	    grep '^SPILL WAIT FAIL' $$log | head -5 | sed 's/^/  /'; problems="$$problems, monitor failure"; fi; \
	  printf "%s %-6s %s\n" "$$row" $$bench "$$seconds" >> $$summary; \
	  if [ -n "$$problems" ]; then echo "  FAIL$$problems"; failed=$$((failed + 1)); fi; \
	done < $(SPILL_WAIT_WORK)/runs.txt; \
	total=$$(wc -l < $(SPILL_WAIT_WORK)/runs.txt); \
	{ echo; echo "Longest wait $$longest cycles, in $$reached"; \
	  echo "Longest wait of each core over the runs: $${best[0]}, $${best[1]}, $${best[2]}, $${best[3]} cycles"; \
	  echo "The bench verdict of age_b0 is not judged."; \
	  echo "$$failed of $$total runs failed"; } >> $$summary; \
	echo "b0-spill-wait: longest wait $$longest cycles, in $$reached"; \
	echo "b0-spill-wait: longest wait of cores 0 to 3: $${best[0]}, $${best[1]}, $${best[2]}, $${best[3]} cycles"; \
	echo "b0-spill-wait: summary in $$summary"; \
	if [ $$failed = 0 ]; then echo "b0-spill-wait: PASS, $$total runs"; \
	else echo "b0-spill-wait: FAIL, $$failed of $$total runs"; exit 1; fi

# Mutant of the B0 spill buffer for b0-spill-wait-fails. Its first register drains only when a write finds both
# registers full or when it has held its entry for 7 cycles, so entries wait longer than the limit.
SPILL_WAIT_MUTANT := $(SPILL_WAIT_DIR)/mutant
SPILL_WAIT_MUTATION := \
  -e 's/^    wire first_next;/&\n    wire spill_drain;\n    reg  [2:0] first_wait;/' \
  -e 's/^    assign first_next = .*/    assign first_next = read_valid ? (first_full | write_valid) : (first_full \& (~spill_drain | second_full | write_valid));/' \
  -e 's/^    assign second_next = .*/    assign second_next = read_valid ? (second_full | (first_full \& write_valid)) : spill_drain ? (second_full \& write_valid) : (second_full | (first_full \& write_valid));/' \
  -e 's/^    assign first_load = .*/    assign first_load = (read_valid \& write_valid \& ~first_full) | (~read_valid \& first_full \& spill_drain \& (second_full | write_valid));/' \
  -e 's/^    assign first_from_second = .*/    assign first_from_second = ~read_valid \& second_full \& spill_drain;/' \
  -e 's/^    assign second_load = .*/    assign second_load = (read_valid \& write_valid \& first_full \& ~second_full) | (~read_valid \& write_valid \& first_full \& (spill_drain ? second_full : ~second_full));\n\n    assign spill_drain = (second_full \& write_valid) | (first_wait == 7);\n\n    always @(posedge clk) first_wait <= (reset | first_load) ? 0 : first_wait + (first_full \& ~\&first_wait);/' \
  -e 's/^            assign local_take_spill = .*/            assign local_take_spill = ~read_valid \& local_first_full \& spill_drain;/'

# Show that b0-spill-wait fails on the mutant, for the limit and for nothing else in the measurement
b0-spill-wait-fails: b0-rtl b0-bench
	@rm -rf $(SPILL_WAIT_MUTANT)/stage
	@mkdir -p $(SPILL_WAIT_MUTANT)/stage
	@cp -r $(BUILD)/b0/rtl $(SPILL_WAIT_MUTANT)/stage/rtl
	@sed -i $(SPILL_WAIT_MUTATION) $(SPILL_WAIT_MUTANT)/stage/rtl/core/spill_buffer.v
	@file=$(SPILL_WAIT_MUTANT)/stage/rtl/core/spill_buffer.v; \
	  if [ $$(grep -c spill_drain $$file) != 8 ] || [ $$(grep -c first_wait $$file) != 3 ]; then \
	    echo "b0-spill-wait-fails: the mutation does not apply to $(BUILD)/b0/rtl/core/spill_buffer.v"; exit 1; fi

	@# Keep the copy, and its build, while the B0 RTL is unchanged
	@if diff -rq $(SPILL_WAIT_MUTANT)/stage/rtl $(SPILL_WAIT_MUTANT)/rtl > /dev/null 2>&1; then rm -rf $(SPILL_WAIT_MUTANT)/stage; \
	  else rm -rf $(SPILL_WAIT_MUTANT)/rtl; mv $(SPILL_WAIT_MUTANT)/stage/rtl $(SPILL_WAIT_MUTANT)/rtl; \
	    rm -rf $(SPILL_WAIT_MUTANT)/stage; touch $(SPILL_WAIT_MUTANT)/rtl.done; fi
	@echo "b0-spill-wait-fails: b0-spill-wait on $(SPILL_WAIT_MUTANT)/rtl, whose spill buffer holds entries for 7 cycles"

	@set -o pipefail; if $(MAKE) --no-print-directory b0-spill-wait SPILL_WAIT_RTL=$(SPILL_WAIT_MUTANT)/rtl \
	  SPILL_WAIT_RTL_DONE=$(SPILL_WAIT_MUTANT)/rtl.done SPILL_WAIT_WORK=$(SPILL_WAIT_MUTANT) 2>&1 \
	  | tee $(SPILL_WAIT_DIR)/mutant.txt; then \
	  echo "b0-spill-wait-fails: FAIL, b0-spill-wait passed on the mutant"; exit 1; fi

	@# Require the limit and a whole measurement. The mutant moves the core's stall timing, so registers_b0 may
	@# fail its sweep there; that verdict is not required either way.
	@if ! grep -q "over the limit of $(SPILL_WAIT_LIMIT)" $(SPILL_WAIT_DIR)/mutant.txt || \
	  grep -qE "no report of|not parsed|timed out" $(SPILL_WAIT_DIR)/mutant.txt; then \
	  echo "b0-spill-wait-fails: FAIL, b0-spill-wait failed on the mutant without a wait over the limit, or with a measurement missing"; \
	  exit 1; fi
	@echo "b0-spill-wait-fails: PASS, b0-spill-wait failed on the mutant as expected ($$(grep -o 'longest wait [0-9]* cycles' \
	  $(SPILL_WAIT_DIR)/mutant.txt | head -1), limit $(SPILL_WAIT_LIMIT))"
