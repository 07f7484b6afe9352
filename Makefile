# Ennis-LDPC build
SHELL := /bin/bash
PYTHON ?= python3
NM ?= 5
THREADS ?= 8
BUILD := build

export THREADS

.PHONY: all cases model units test ci lock bench early check-floorplan signoff clean-core clean-top

all: place-core

include tools/tools.mk
include flow/flow.mk
include scripts/scan.mk

# Test vectors from the reference model
cases:
	$(PYTHON) scripts/gen_cases.py --nm $(NM)

model-test:
	$(PYTHON) scripts/test_model.py

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

# Sign-off of sources: lock, design, bench and mutants on both levels
signoff-sources:
	signoff run signoff/ldpc_core.toml --only lock,design,bench,mutants -j $(THREADS)
	signoff run signoff/ldpc_top.toml --only lock,design,bench,mutants -j $(THREADS)

# Constraints and taps before routing, on the placed layouts
early: place-core abstract-core place-top
	signoff run signoff/ldpc_core.toml --early $(BUILD)/ldpc_core/place/ldpc_core.def -j $(THREADS)
	signoff run signoff/ldpc_top.toml --early $(BUILD)/ldpc_top/place/ldpc_top.def -j $(THREADS)

check-floorplan: place-core
	$(PNR_BATCH) scripts/check_floorplan.tcl

# Everything CI runs, in order
test: model-test signoff-sources place-core equiv-core-place early check-floorplan scan-shift-core
	@echo "make test: every step passed"
