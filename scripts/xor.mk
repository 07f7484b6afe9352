# Layout XOR of revision B0 against A0

A0_CORE_GDS ?= $(BUILD)/ldpc_core/final/ldpc_core.gds
B0_CORE_GDS ?= $(BUILD)/b0/ldpc_core/final/ldpc_core.gds
A0_TOP_GDS ?= $(BUILD)/ldpc_top/final/ldpc_top.gds
B0_TOP_GDS ?= $(BUILD)/b0/ldpc_top/final/ldpc_top.gds
XOR_DIR ?= $(BUILD)/xor
XOR_LEVELS ?= ldpc_core ldpc_top
XOR_THREADS ?= 4
XOR_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
XOR_LAYER_PROPERTIES ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
XOR_TECHNOLOGY ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

# Layers that the stream writes outside the kit's map
# The DEF reader puts the DEF's REGIONS (placement fences) on a layer of its own, which the GDS writer numbers 31/0.
# They are reported but not judged, since they are no mask.
XOR_FLOW_LAYERS ?= 31/0=placement_regions

xor_a0 = $(if $(filter ldpc_core,$(1)),$(A0_CORE_GDS),$(A0_TOP_GDS))
xor_b0 = $(if $(filter ldpc_core,$(1)),$(B0_CORE_GDS),$(B0_TOP_GDS))
xor_options = --lyp $(XOR_LAYER_PROPERTIES) --lyt $(XOR_TECHNOLOGY) \
  $(foreach layer,$(XOR_FLOW_LAYERS),--flow-layer $(layer)) --threads $(XOR_THREADS)

.PHONY: xor xor-fails

# Compare each level, each even after another failed, and gather the summary
xor:
	@mkdir -p $(XOR_DIR)
	@rm -f $(XOR_DIR)/summary.txt $(foreach level,$(XOR_LEVELS),$(XOR_DIR)/$(level).summary)
	@failed=""; \
	$(foreach level,$(XOR_LEVELS),echo "xor $(level): $(call xor_b0,$(level)) against $(call xor_a0,$(level))"; \
	$(XOR_PYTHON) scripts/xor.py --level $(level) --a0 $(call xor_a0,$(level)) --b0 $(call xor_b0,$(level)) \
	  $(xor_options) --out $(XOR_DIR) > $(XOR_DIR)/$(level).log 2>&1 \
	  || failed="$$failed $(level)"; \
	tail -n 3 $(XOR_DIR)/$(level).log; \
	test -s $(XOR_DIR)/$(level).summary || echo "$(level) FAIL no report, see $(XOR_DIR)/$(level).log" > $(XOR_DIR)/$(level).summary; \
	cat $(XOR_DIR)/$(level).summary >> $(XOR_DIR)/summary.txt;) \
	echo "xor: summary in $(XOR_DIR)/summary.txt"; \
	if [ -n "$$failed" ]; then echo "xor: failed:$$failed"; exit 1; fi; echo "xor: every level passed"

# Show the check failing on two spoiled copies of the B0 core
# One copy has a via's M1 enclosure moved onto bare ground, the other a new M1 box apart from every pin. Each must
# fail on M1, and the target passes only if both do.
XOR_FAILS_DIR ?= $(XOR_DIR)/fails

xor-fails:
	@mkdir -p $(XOR_FAILS_DIR)
	@wrong=""; \
	for kind in moved added; do \
	  echo "xor-fails $$kind: spoiling a copy of $(B0_CORE_GDS)"; \
	  $(XOR_PYTHON) scripts/xor.py --level ldpc_core --b0 $(B0_CORE_GDS) --spoil $$kind \
	    --copy $(XOR_FAILS_DIR)/ldpc_core_$$kind.gds || { wrong="$$wrong $$kind(no copy)"; continue; }; \
	  rm -f $(XOR_FAILS_DIR)/$$kind/ldpc_core.summary; \
	  $(XOR_PYTHON) scripts/xor.py --level ldpc_core --a0 $(A0_CORE_GDS) --b0 $(XOR_FAILS_DIR)/ldpc_core_$$kind.gds \
	    $(xor_options) --out $(XOR_FAILS_DIR)/$$kind > $(XOR_FAILS_DIR)/$$kind.log 2>&1; status=$$?; \
	  grep -E "^M1 .*FAIL|outside A0's merged M1|^XOR ldpc_core:" $(XOR_FAILS_DIR)/$$kind.log | cut -c1-240; \
	  summary=$(XOR_FAILS_DIR)/$$kind/ldpc_core.summary; \
	  if [ $$status -ne 0 ] && grep -qE "^ldpc_core +FAIL .*M1 19/0: XOR [1-9]" $$summary \
	    && grep -qE "M1 19/0: [1-9][0-9]* new shapes outside" $$summary; then \
	    echo "xor-fails $$kind: the check failed on M1 (XOR and a new shape off A0's M1), as it must"; \
	  else \
	    echo "xor-fails $$kind: the check did not fail on M1 (exit $$status), see $(XOR_FAILS_DIR)/$$kind.log"; \
	    wrong="$$wrong $$kind"; \
	  fi; \
	  rm -f $(XOR_FAILS_DIR)/ldpc_core_$$kind.gds; \
	done; \
	if [ -n "$$wrong" ]; then echo "xor-fails: FAIL:$$wrong"; exit 1; fi; echo "xor-fails: PASS, both spoiled copies fail"
