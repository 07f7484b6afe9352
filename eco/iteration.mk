# Longest iteration in the bench runs

# The monitor is bound into every layer sequencer of a build of its own, since the bench reads only the core's
# longest iteration, and only at its audits
ITERATION_DIR := $(BUILD)/iteration
ITERATION_NAME ?= iteration-longest
ITERATION_WORK ?= $(ITERATION_DIR)/a0
ITERATION_RTL ?= rtl
ITERATION_RTL_DONE ?= $(sort $(wildcard rtl/common/*.v rtl/core/*.v rtl/top/*.v))
ITERATION_MONITOR := eco/monitor/iteration_monitor.sv
ITERATION_DESIGN ?= designs/ldpc_top.json
ITERATION_LIMIT ?= 640
ITERATION_THREADS ?= 2
ITERATION_TIMEOUT ?= 600
ITERATION_INSTANCE := ^ITERATION ldpc_tb\.dut\.u_core[0-3]\.u_sequencer

.PHONY: iteration-longest iteration-longest-b0 iteration-longest-fails

# Build the B0 bench with the monitor, as b0-spill-wait builds it
$(ITERATION_WORK)/obj/bench: $(ITERATION_RTL_DONE) $(B0_BENCH_DIR)/tb.done $(ITERATION_MONITOR) \
  tests/cases/table_default.hex tests/cases/table_stress.hex
	@mkdir -p $(ITERATION_WORK)
	@rm -f $@
	@echo "$(ITERATION_NAME): building the bench with the monitor on $(ITERATION_RTL)"
	@start=$$(date +%s); verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(ITERATION_THREADS) \
	  --Mdir $(ITERATION_WORK)/obj --top-module ldpc_tb -o bench -I$(B0_BENCH_DIR) $(B0_BENCH_MODELS) \
	  $(ITERATION_RTL)/common/*.v $(ITERATION_RTL)/core/*.v $(ITERATION_RTL)/top/*.v $(B0_BENCH_DIR)/ldpc_tb.sv \
	  $(ITERATION_MONITOR) > $(ITERATION_WORK)/build.log 2>&1 || { tail -20 $(ITERATION_WORK)/build.log; exit 1; }; \
	  echo "$(ITERATION_NAME): built in $$(( $$(date +%s) - start )) s"

# Run the design file's runs, two at a time
iteration-longest: b0-bench $(ITERATION_WORK)/obj/bench
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ITERATION_DESIGN) > $(ITERATION_WORK)/runs.txt
	@test -s $(ITERATION_WORK)/runs.txt || { echo "$(ITERATION_NAME): FAIL, no runs in $(ITERATION_DESIGN)"; exit 1; }
	@rm -f $(ITERATION_WORK)/*.log $(ITERATION_WORK)/*.status $(ITERATION_WORK)/*.seconds $(ITERATION_WORK)/summary.txt
	@echo "$(ITERATION_NAME): $$(wc -l < $(ITERATION_WORK)/runs.txt) runs of $(ITERATION_DESIGN) on $(ITERATION_RTL), limit $(ITERATION_LIMIT) cycles"
	@start=$$(date +%s.%N); while IFS= read -r run; do \
	  name=$$(echo "$$run" | sed -E -e 's/^\+test=//' -e 's/ \+then=/+/' -e 's/ .*//' -e 's/,/+/g'); \
	  while [ $$(jobs -rp | wc -l) -ge $(ITERATION_THREADS) ]; do wait -n; done; \
	  echo "$(ITERATION_NAME): starting $$name ($$run)"; \
	  ( begin=$$(date +%s.%N); \
	    timeout $(ITERATION_TIMEOUT) $(ITERATION_WORK)/obj/bench +verilator+seed+1 $$run +period_ns=1 \
	      +iteration_limit=$(ITERATION_LIMIT) > $(ITERATION_WORK)/$$name.log 2>&1 < /dev/null; \
	    echo $$? > $(ITERATION_WORK)/$$name.status; \
	    printf "%.1f\n" $$(echo "$$(date +%s.%N) - $$begin" | bc) > $(ITERATION_WORK)/$$name.seconds; \
	    echo "$(ITERATION_NAME): $$name done in $$(cat $(ITERATION_WORK)/$$name.seconds) s" ) & \
	done < $(ITERATION_WORK)/runs.txt; wait; \
	echo "$(ITERATION_NAME): all runs done in $$(printf "%.1f" $$(echo "$$(date +%s.%N) - $$start" | bc)) s"

	@# Judge each run from its log: four monitor reports, no monitor failure, the limit and the bench verdict
	@summary=$(ITERATION_WORK)/summary.txt; failed=0; longest=-1; reached=""; other=-1; other_reached=""; \
	best=(- - - -); \
	{ echo "Longest iteration of each core in cycles (held / other) on $(ITERATION_RTL), runs of $(ITERATION_DESIGN)."; \
	  echo "Held iterations ran on the default table at a gap of at most 5 or on the stress table at gap 3, and are"; \
	  echo "limited to $(ITERATION_LIMIT) cycles. A dash marks a core with no iteration of that kind."; echo; \
	  printf "%-38s %-11s %-11s %-11s %-11s %-5s %-6s %s\n" Run "Core 0" "Core 1" "Core 2" "Core 3" Held Bench Seconds; } > $$summary; \
	while IFS= read -r run; do \
	  name=$$(echo "$$run" | sed -E -e 's/^\+test=//' -e 's/ \+then=/+/' -e 's/ .*//' -e 's/,/+/g'); \
	  log=$(ITERATION_WORK)/$$name.log; problems=""; row=$$(printf "%-38s" "$$name"); run_longest=-1; run_other=-1; \
	  status=$$(cat $(ITERATION_WORK)/$$name.status 2>/dev/null); seconds=$$(cat $(ITERATION_WORK)/$$name.seconds 2>/dev/null); \
	  last=$$(grep -vE '^(- |ITERATION)' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then bench=pass; else bench=FAIL; fi; \
	  echo "$(ITERATION_NAME): $$name, bench $$bench, exit $$status, $$seconds s"; \
	  if [ "$$bench" = FAIL ]; then problems="$$problems, bench verdict"; grep "BENCH FAIL" $$log | head -3 | sed 's/^/  /'; fi; \
	  if [ "$$status" = 124 ]; then problems="$$problems, timed out after $(ITERATION_TIMEOUT) s"; fi; \
	  for core in 0 1 2 3; do \
	    lines=$$(grep -E "^ITERATION ldpc_tb\.dut\.u_core$$core\.u_sequencer longest held [0-9]+ cycles in [0-9]+ iterations, longest other [0-9]+ cycles in [0-9]+ iterations$$" $$log); \
	    if [ $$(echo -n "$$lines" | grep -c '^') != 1 ]; then \
	      problems="$$problems, no report of core $$core"; row="$$row $$(printf "%-11s" missing)"; continue; fi; \
	    set -- $$(echo "$$lines" | sed -E 's/.* longest held ([0-9]+) cycles in ([0-9]+) iterations, longest other ([0-9]+) cycles in ([0-9]+) iterations$$/\1 \2 \3 \4/'); \
	    echo "  core $$core: longest held $$1 cycles in $$2 iterations, longest other $$3 cycles in $$4 iterations"; \
	    if [ $$2 = 0 ]; then cell=-; else cell=$$1; fi; \
	    if [ $$4 = 0 ]; then cell="$$cell / -"; else cell="$$cell / $$3"; fi; \
	    row="$$row $$(printf "%-11s" "$$cell")"; \
	    if [ $$2 -gt 0 ] && [ $$1 -gt $(ITERATION_LIMIT) ]; then \
	      problems="$$problems, core $$core longest held $$1 cycles, over the limit of $(ITERATION_LIMIT)"; fi; \
	    if [ $$2 -gt 0 ] && [ $$1 -gt $$run_longest ]; then run_longest=$$1; fi; \
	    if [ $$4 -gt 0 ] && [ $$3 -gt $$run_other ]; then run_other=$$3; fi; \
	    if [ $$2 -gt 0 ] && { [ "$${best[$$core]}" = - ] || [ $$1 -gt $${best[$$core]} ]; }; then best[$$core]=$$1; fi; \
	  done; \
	  if [ $$run_longest -ge 0 ]; then \
	    if [ $$run_longest -gt $$longest ]; then longest=$$run_longest; reached="$$name"; \
	    elif [ $$run_longest = $$longest ]; then reached="$$reached, $$name"; fi; fi; \
	  if [ $$run_other -ge 0 ]; then \
	    if [ $$run_other -gt $$other ]; then other=$$run_other; other_reached="$$name"; \
	    elif [ $$run_other = $$other ]; then other_reached="$$other_reached, $$name"; fi; fi; \
	  grep -E "$(ITERATION_INSTANCE) of which" $$log | sed 's/^ITERATION /  /'; \
	  grep -qE "^ITERATION all 4 instances longest held" $$log || problems="$$problems, no report of all four instances"; \
	  unparsed=$$(grep '^ITERATION' $$log | grep -vcE "$(ITERATION_INSTANCE) (longest held|of which) |^ITERATION (all|FAIL) "); \
	  if [ $$unparsed != 0 ]; then problems="$$problems, $$unparsed monitor lines not parsed"; fi; \
	  if grep -q '^ITERATION FAIL' $$log; then \
	    grep '^ITERATION FAIL' $$log | head -5 | sed 's/^/  /'; problems="$$problems, monitor failure"; fi; \
	  if [ $$run_longest -ge 0 ]; then held=$$run_longest; else held=-; fi; \
	  printf "%s %-5s %-6s %s\n" "$$row" $$held $$bench "$$seconds" >> $$summary; \
	  if [ -n "$$problems" ]; then echo "  FAIL$$problems"; failed=$$((failed + 1)); fi; \
	done < $(ITERATION_WORK)/runs.txt; \
	total=$$(wc -l < $(ITERATION_WORK)/runs.txt); \
	if [ $$longest -lt 0 ]; then \
	  echo "$(ITERATION_NAME): no held iteration in any run, so nothing was measured against the limit"; \
	  failed=$$((failed + 1)); longest=none; reached="no run"; fi; \
	if [ $$other -lt 0 ]; then other=none; other_reached="no run"; fi; \
	{ echo; echo "Longest held iteration $$longest cycles, in $$reached"; \
	  echo "Longest held iteration of each core over the runs: $${best[0]}, $${best[1]}, $${best[2]}, $${best[3]} cycles"; \
	  echo "Longest other iteration $$other cycles, in $$other_reached"; \
	  echo "$$failed of $$total runs failed"; } >> $$summary; \
	echo "$(ITERATION_NAME): longest held iteration $$longest cycles, in $$reached"; \
	echo "$(ITERATION_NAME): longest held iteration of cores 0 to 3: $${best[0]}, $${best[1]}, $${best[2]}, $${best[3]} cycles"; \
	echo "$(ITERATION_NAME): longest other iteration $$other cycles, in $$other_reached"; \
	echo "$(ITERATION_NAME): summary in $$summary"; \
	if [ $$failed = 0 ]; then echo "$(ITERATION_NAME): PASS, $$total runs"; \
	else echo "$(ITERATION_NAME): FAIL, $$failed of $$total runs"; exit 1; fi

# The same on the B0 RTL with the B0 runs
iteration-longest-b0: b0-rtl b0-bench
	@$(MAKE) --no-print-directory iteration-longest ITERATION_NAME=iteration-longest-b0 \
	  ITERATION_RTL=$(BUILD)/b0/rtl ITERATION_RTL_DONE=$(BUILD)/b0/rtl.done ITERATION_WORK=$(ITERATION_DIR)/b0 \
	  ITERATION_DESIGN=designs/ldpc_top_b0.json

# Mutant of the A0 sequencer for iteration-longest-fails. It waits one cycle more after every group, so the
# default table at gap 5 takes at least 64 x 10 cycles an iteration before the turn-around.
ITERATION_MUTANT := $(ITERATION_DIR)/mutant
ITERATION_MUTANT_FROM := (issue & last_slot) ? gap :
ITERATION_MUTANT_TO := (issue & last_slot) ? gap + 4'd1 :

# Show that iteration-longest fails on the mutant, for the limit and with the whole measurement
iteration-longest-fails: b0-bench
	@rm -rf $(ITERATION_MUTANT)/stage
	@mkdir -p $(ITERATION_MUTANT)/stage
	@cp -r rtl $(ITERATION_MUTANT)/stage/rtl
	@file=$(ITERATION_MUTANT)/stage/rtl/core/layer_sequencer.v; \
	  if [ $$(grep -cF "$(ITERATION_MUTANT_FROM)" $$file) != 1 ]; then \
	    echo "iteration-longest-fails: the mutation does not apply to rtl/core/layer_sequencer.v"; exit 1; fi; \
	  sed -i "s/$(ITERATION_MUTANT_FROM)/$(subst &,\&,$(ITERATION_MUTANT_TO))/" $$file; \
	  if [ $$(grep -cF "$(ITERATION_MUTANT_TO)" $$file) != 1 ] || \
	    [ $$(grep -cF "$(ITERATION_MUTANT_FROM)" $$file) != 0 ] || \
	    [ $$(diff rtl/core/layer_sequencer.v $$file | grep -c '^[<>]') != 2 ]; then \
	    echo "iteration-longest-fails: the mutation did not apply to rtl/core/layer_sequencer.v"; exit 1; fi

	@# Keep the copy, and its build, while rtl/ is unchanged
	@if diff -rq $(ITERATION_MUTANT)/stage/rtl $(ITERATION_MUTANT)/rtl > /dev/null 2>&1; then rm -rf $(ITERATION_MUTANT)/stage; \
	  else rm -rf $(ITERATION_MUTANT)/rtl; mv $(ITERATION_MUTANT)/stage/rtl $(ITERATION_MUTANT)/rtl; \
	    rm -rf $(ITERATION_MUTANT)/stage; touch $(ITERATION_MUTANT)/rtl.done; fi
	@echo "iteration-longest-fails: iteration-longest on $(ITERATION_MUTANT)/rtl, whose sequencer waits gap + 1 cycles after each group"

	@set -o pipefail; if $(MAKE) --no-print-directory iteration-longest ITERATION_RTL=$(ITERATION_MUTANT)/rtl \
	  ITERATION_RTL_DONE=$(ITERATION_MUTANT)/rtl.done ITERATION_WORK=$(ITERATION_MUTANT) 2>&1 \
	  | tee $(ITERATION_DIR)/mutant.txt; then \
	  echo "iteration-longest-fails: FAIL, iteration-longest passed on the mutant"; exit 1; fi

	@# Require the limit and a whole measurement. The mutant is slower than the bench allows, so its verdicts
	@# are not required either way.
	@if ! grep -q "over the limit of $(ITERATION_LIMIT)" $(ITERATION_DIR)/mutant.txt || \
	  grep -qE "no report of|not parsed|timed out|no held iteration|no runs in" $(ITERATION_DIR)/mutant.txt; then \
	  echo "iteration-longest-fails: FAIL, iteration-longest failed on the mutant without a held iteration over the limit, or with a measurement missing"; \
	  exit 1; fi
	@echo "iteration-longest-fails: PASS, iteration-longest failed on the mutant as expected ($$(grep -o 'longest held iteration [0-9]* cycles' \
	  $(ITERATION_DIR)/mutant.txt | head -1), limit $(ITERATION_LIMIT))"
