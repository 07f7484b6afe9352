# Layout XOR of revision B0 against A0

A0_CORE_GDS ?= $(BUILD)/ldpc_core/final/ldpc_core.gds
B0_CORE_GDS ?= $(BUILD)/b0/ldpc_core/final/ldpc_core.gds
A0_TOP_GDS ?= $(BUILD)/ldpc_top/final/ldpc_top.gds
B0_TOP_GDS ?= $(BUILD)/b0/ldpc_top/final/ldpc_top.gds
XOR_DIR ?= $(BUILD)/xor
XOR_LEVELS ?= ldpc_core ldpc_top
XOR_THREADS ?= 2
XOR_LAYER_PROPERTIES ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
XOR_TECHNOLOGY ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

# Layers that the stream writes outside the kit's map
# The DEF reader puts the DEF's REGIONS (placement fences) on a layer of its own, which the GDS writer numbers 31/0.
# They are reported but not judged, since they are no mask.
XOR_FLOW_LAYERS ?= 31/0=placement_regions

xor_a0 = $(if $(filter ldpc_core,$(1)),$(A0_CORE_GDS),$(A0_TOP_GDS))
xor_b0 = $(if $(filter ldpc_core,$(1)),$(B0_CORE_GDS),$(B0_TOP_GDS))

.PHONY: xor

# Compare each level, each even after another failed, and gather the summary
xor:
	@mkdir -p $(XOR_DIR)
	@rm -f $(XOR_DIR)/summary.txt $(foreach level,$(XOR_LEVELS),$(XOR_DIR)/$(level).summary)
	@failed=""; \
	$(foreach level,$(XOR_LEVELS),echo "xor $(level): $(call xor_b0,$(level)) against $(call xor_a0,$(level))"; \
	$(PYTHON) scripts/xor.py --level $(level) --a0 $(call xor_a0,$(level)) --b0 $(call xor_b0,$(level)) \
	  --lyp $(XOR_LAYER_PROPERTIES) --lyt $(XOR_TECHNOLOGY) $(foreach layer,$(XOR_FLOW_LAYERS),--flow-layer $(layer)) \
	  --threads $(XOR_THREADS) --out $(XOR_DIR) > $(XOR_DIR)/$(level).log 2>&1 \
	  || failed="$$failed $(level)"; \
	tail -n 3 $(XOR_DIR)/$(level).log; \
	test -s $(XOR_DIR)/$(level).summary || echo "$(level) FAIL no report, see $(XOR_DIR)/$(level).log" > $(XOR_DIR)/$(level).summary; \
	cat $(XOR_DIR)/$(level).summary >> $(XOR_DIR)/summary.txt;) \
	echo "xor: summary in $(XOR_DIR)/summary.txt"; \
	if [ -n "$$failed" ]; then echo "xor: failed:$$failed"; exit 1; fi; echo "xor: every level passed"
