# Ennis-LDPC build
SHELL := /bin/bash
PYTHON ?= python3
NM ?= 5
THREADS ?= 8
BUILD := build

export THREADS

.PHONY: all cases model units test ci lock bench early check-floorplan signoff clean-core clean-top
.PHONY: signoff-core signoff-top scan-shift-final four-state-final doc-pictures
.PHONY: signoff-sources-core signoff-sources-top test-sources test-layout signoff-levels
.PHONY: release ir-partitions-b0 signoff-levels-b0 signoff-core-b0 signoff-top-b0 flat-timing-b0 scan-shift-b0 four-state-b0

all: place-core

include tools/tools.mk
include flow/flow.mk
include scripts/scan.mk
include scripts/checks/checks.mk
include scripts/flat_timing.mk
include scripts/checks/ir.mk
include tests/unit/unit.mk
include tests/unit/spill_age.mk
include tests/unit/register_file.mk
include tests/unit/early_stop.mk
include flow/top_views.mk
include scripts/handoff.mk
include scripts/xor.mk
include eco/b0.mk
include eco/bench.mk
include eco/eco.mk
include eco/spill_wait.mk
include eco/iteration.mk
include eco/frozen.mk

# Test vectors from the reference model
cases:
	$(PYTHON) scripts/gen_cases.py --nm $(NM)

model-test:
	$(PYTHON) scripts/test_model.py

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

# Sign-off of sources: lock, design, bench, mutants and coverage on both levels
# Each level has its own folder, apart from that of the whole sign-off run.
signoff-sources: signoff-sources-core signoff-sources-top

signoff-sources-core:
	signoff run signoff/ldpc_core.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff/ldpc_core.sources

signoff-sources-top:
	signoff run signoff/ldpc_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff/ldpc_top.sources

# Constraints and taps before routing, on the placed layouts
PARTITION_VIEWS := $(foreach corner,ss ff tt,$(PARTITION_VIEW_DIR)/ldpc_core_$(corner).lib)

early: place-core abstract-core place-top $(PARTITION_VIEWS)
	signoff run signoff/ldpc_core.toml --early $(BUILD)/ldpc_core/place/ldpc_core.def -j $(THREADS)
	signoff run signoff/ldpc_top.toml --early $(BUILD)/ldpc_top/place/ldpc_top.def -j $(THREADS) \
	  -D core_lef=$(PARTITION_LEF) $(foreach view,slow:ss fast:ff typical:tt,\
	  -D core_$(word 1,$(subst :, ,$(view)))=$(PARTITION_VIEW_DIR)/ldpc_core_$(word 2,$(subst :, ,$(view))).lib)

check-floorplan: place-core
	$(PNR_BATCH) scripts/check_floorplan.tcl

# Every level to GDS, the sign-off command on each, and the project's own checks
# Each step runs even after another failed; the list of failed steps is the next work.
# B0 is built from A0's routed databases after them, and its steps follow A0's.
SIGNOFF_STEPS := signoff-levels ir-partitions flat-timing own-checks scan-shift-final four-state-check \
  four-state-final unit-tests unit-spill-age-mutants unit-register-file-b0-mutants unit-early-stop-fails b0-spill-wait \
  b0-spill-wait-fails iteration-longest iteration-longest-b0 iteration-longest-fails \
  frozen-except frozen-except-fails signoff-levels-b0 ir-partitions-b0 flat-timing-b0 scan-shift-b0 four-state-b0 xor \
  xor-fails handoff

signoff: final-core views-core
	$(MAKE) --no-print-directory final-top PARTITION_VIEW_DIR=$(BUILD)/ldpc_core/final
	@$(MAKE) --no-print-directory views-top-b0 || echo "make signoff: the B0 build failed; its steps fail below"
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "make signoff: $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: every step passed"

# The partition's run comes first, since the top takes each partition's power and its verdict from it.
signoff-levels:
	@$(MAKE) --no-print-directory signoff-core; status=$$?; \
	$(MAKE) --no-print-directory signoff-top && exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

signoff-core:
	signoff run signoff/ldpc_core.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/ldpc_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Revision B0 at both levels; each configuration's own pending rows apply
signoff-levels-b0:
	@$(MAKE) --no-print-directory signoff-core-b0; status=$$?; \
	$(MAKE) --no-print-directory signoff-top-b0 && exit $$status

# The release bars (signoff run --release) on each configuration, after make signoff built them,
# each in its own folder with its log beside it. Release 1.0 needs SIGNOFF PASS from all four;
# RELEASE_CONFIGS="ldpc_core ldpc_top" judges A0 alone.
RELEASE_CONFIGS ?= ldpc_core ldpc_top ldpc_core_b0 ldpc_top_b0

release: b0-rtl b0-bench
	@mkdir -p $(BUILD)/release; failed=""; \
	for c in $(RELEASE_CONFIGS); do \
	  signoff run signoff/$$c.toml --release -j $(THREADS) --out $(BUILD)/release/$$c \
	    >$(BUILD)/release/$$c.log 2>&1; status=$$?; \
	  verdict="$$(grep -E '^SIGNOFF ' $(BUILD)/release/$$c.log | tail -1)"; \
	  echo "release: $$c: exit $$status: $${verdict:-no verdict}"; \
	  case "$$status:$$verdict" in "0:SIGNOFF PASS "*) ;; *) failed="$$failed $$c";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "release: not passed:$$failed"; exit 1; fi; \
	echo "release: SIGNOFF PASS on $(RELEASE_CONFIGS)"

signoff-core-b0: b0-rtl b0-bench
	signoff run signoff/ldpc_core_b0.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top-b0: b0-rtl b0-bench
	signoff run signoff/ldpc_top_b0.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Flat timing of B0 from its two sign-off runs
flat-timing-b0:
	$(MAKE) --no-print-directory flat-timing CORE_SIGNOFF=$(BUILD)/signoff/ldpc_core_b0 \
	  TOP_SIGNOFF=$(BUILD)/signoff/ldpc_top_b0 FLAT_DIR=$(BUILD)/flat_b0

# The top's drop with each partition's current over its pins, on the B0 top; the B0 partition draws A0's
# power (60.4 mW in both runs), which the check takes from runs/signoff.csv
ir-partitions-b0:
	$(MAKE) --no-print-directory ir-partitions IR_CHECK_DB=$(B0_TOP_FINAL)/ldpc_top.odb \
	  IR_SOURCES=signoff/ldpc_top_b0.toml IR_SPEF=$(BUILD)/signoff/ldpc_top_b0/parasitics/TT.spef \
	  IR_PARTITION_REPORT=$(BUILD)/signoff/ldpc_core_b0/report.json IR_PARTITION_IR=$(BUILD)/signoff/ldpc_core_b0/ir \
	  IR_PARTITION_LIB=$(B0_CORE_FINAL)/ldpc_core_tt.lib IR_OUT=$(BUILD)/checks/ir_b0

# Scan shift and four-state on the B0 netlists; B0 keeps A0's chains
scan-shift-b0:
	$(MAKE) --no-print-directory scan-shift-core SCAN_CORE_NETLIST=$(B0_CORE_FINAL)/ldpc_core.v \
	  SCAN_CORE_CHAINS=$(BUILD)/ldpc_core/place/chains.txt SCAN_CORE_WORK=$(BUILD)/scanshift/ldpc_core_b0
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(B0_TOP_FINAL)/ldpc_top.v \
	  SCAN_TOP_CHAINS=$(BUILD)/ldpc_top/place/chains.txt SCAN_TOP_CORE_NETLIST=$(B0_CORE_FINAL)/ldpc_core.v \
	  SCAN_TOP_CORE_CHAINS=$(BUILD)/ldpc_core/place/chains.txt SCAN_TOP_WORK=$(BUILD)/scanshift/ldpc_top_b0

four-state-b0: b0-rtl
	@status=0; $(MAKE) --no-print-directory four-state-check RTL_DIR=$(B0_DIR)/rtl FOUR_STATE_OUT=$(BUILD)/fourstate_b0 \
	  || status=1; \
	$(MAKE) --no-print-directory four-state-check-gates GATE_CORE_NETLIST=$(B0_CORE_FINAL)/ldpc_core.v \
	  GATE_TOP_NETLIST=$(B0_TOP_FINAL)/ldpc_top.v FOUR_STATE_OUT=$(BUILD)/fourstate_b0 && exit $$status

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift-core SCAN_CORE_NETLIST=$(BUILD)/ldpc_core/final/ldpc_core.v \
	  SCAN_CORE_CHAINS=$(BUILD)/ldpc_core/place/chains.txt SCAN_CORE_WORK=$(BUILD)/scanshift/ldpc_core_final
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(BUILD)/ldpc_top/final/ldpc_top.v \
	  SCAN_TOP_CHAINS=$(BUILD)/ldpc_top/place/chains.txt SCAN_TOP_CORE_NETLIST=$(BUILD)/ldpc_core/final/ldpc_core.v \
	  SCAN_TOP_CORE_CHAINS=$(BUILD)/ldpc_core/place/chains.txt SCAN_TOP_WORK=$(BUILD)/scanshift/ldpc_top_final

four-state-final:
	$(MAKE) --no-print-directory four-state-check-gates GATE_CORE_NETLIST=$(BUILD)/ldpc_core/final/ldpc_core.v \
	  GATE_TOP_NETLIST=$(BUILD)/ldpc_top/final/ldpc_top.v

# Pictures of the routed levels for the documents, without the supply grid
doc-pictures: picture-final-core picture-final-top
	convert $(BUILD)/ldpc_top/final/ldpc_top_signals.png -resize 600x -colors 64 doc/images/ldpc_top_routed.png
	convert $(BUILD)/ldpc_core/final/ldpc_core_signals.png -resize 600x -colors 64 doc/images/ldpc_core_routed.png

# Everything CI runs
# The sources' checks and the layout steps share no files, so they run side by side.
TEST_SOURCES := model-test unit-tests signoff-sources-core signoff-sources-top
TEST_LAYOUT := place-core equiv-core-place early check-floorplan scan-shift-core

test:
	@$(MAKE) --no-print-directory -j2 test-sources test-layout
	@echo "make test: every step passed"

test-sources:
	@for step in $(TEST_SOURCES); do $(MAKE) --no-print-directory $$step || exit 1; done

test-layout:
	@for step in $(TEST_LAYOUT); do $(MAKE) --no-print-directory $$step || exit 1; done
