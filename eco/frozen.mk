# Frozen exceptions of the B0 layouts

FROZEN_DIR ?= $(BUILD)/frozen
FROZEN_LEVELS ?= ldpc_core ldpc_top
FROZEN_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# The top holds the B0 partition, as in its sign-off configuration
frozen_lefs = $(FROZEN_LEFS) $(if $(filter ldpc_top,$(1)),$(BUILD)/b0/ldpc_core/final/ldpc_core.lef)
frozen_list = signoff/$(1)_b0_frozen.toml
frozen_run = $(PYTHON) eco/frozen_except.py --level $(1) --a0 $(2) --b0 $(3) \
  $(foreach lef,$(call frozen_lefs,$(1)),--lef $(lef)) --toml $(4)/$(1)_b0_frozen.toml --landings $(4)/landings_$(1).txt

.PHONY: frozen-except frozen-except-update frozen-except-fails

# Compare each level's list with the committed one
# The script exits 1 for any V0 or M1 change other than a VIA12 added or removed inside a pin, and 2 for input it
# can't read.
frozen-except:
	@mkdir -p $(FROZEN_DIR)
	@failed=""; \
	$(foreach level,$(FROZEN_LEVELS),echo "frozen-except $(level)"; \
	rm -f $(FROZEN_DIR)/$(level)_b0_frozen.toml; \
	$(call frozen_run,$(level),$(BUILD)/$(level)/final/$(level).def,$(BUILD)/b0/$(level)/final/$(level).def,$(FROZEN_DIR)) \
	  > $(FROZEN_DIR)/$(level).log 2>&1; status=$$?; \
	grep -E "^landings:|^frozen except $(level): (PASS|FAIL)" $(FROZEN_DIR)/$(level).log; \
	[ $$status -eq 0 ] || failed="$$failed $(level)"; \
	if [ $$status -le 1 ] && ! diff -u $(call frozen_list,$(level)) $(FROZEN_DIR)/$(level)_b0_frozen.toml \
	  > $(FROZEN_DIR)/$(level).diff 2>&1; then \
	  echo "frozen-except $(level): the list differs from $(call frozen_list,$(level)):"; head -n 20 $(FROZEN_DIR)/$(level).diff; \
	  failed="$$failed $(level)(list)"; \
	fi;) \
	if [ -n "$$failed" ]; then echo "frozen-except: FAIL:$$failed, logs in $(FROZEN_DIR)"; exit 1; fi; \
	echo "frozen-except: PASS, the lists match the layouts"

# Write the committed lists
# A list is written whenever both layouts were read. Other changes on V0 and M1 are printed, and the frozen
# check goes on counting them.
frozen-except-update:
	@mkdir -p $(FROZEN_DIR)
	@failed=""; \
	$(foreach level,$(FROZEN_LEVELS),echo "frozen-except-update $(level)"; \
	rm -f $(FROZEN_DIR)/$(level)_b0_frozen.toml; \
	$(call frozen_run,$(level),$(BUILD)/$(level)/final/$(level).def,$(BUILD)/b0/$(level)/final/$(level).def,$(FROZEN_DIR)) \
	  > $(FROZEN_DIR)/$(level).log 2>&1; status=$$?; \
	grep -E "^landings:|^frozen except $(level): (PASS|FAIL)" $(FROZEN_DIR)/$(level).log; \
	if [ $$status -le 1 ] && [ -s $(FROZEN_DIR)/$(level)_b0_frozen.toml ]; then \
	  cp $(FROZEN_DIR)/$(level)_b0_frozen.toml $(call frozen_list,$(level)); \
	  echo "frozen-except-update $(level): wrote $(call frozen_list,$(level))"; \
	  [ $$status -eq 0 ] || echo "frozen-except-update $(level): other changes remain, see $(FROZEN_DIR)/landings_$(level).txt"; \
	else \
	  failed="$$failed $(level)"; tail -n 5 $(FROZEN_DIR)/$(level).log; \
	fi;) \
	if [ -n "$$failed" ]; then echo "frozen-except-update: FAIL:$$failed, nothing written for these"; exit 1; fi

# Show the check failing on a B0 core whose first listed landing is moved off its pin
# The copy moves that VIA12 200 nm along x. The script must report it outside every pin of the net, and the
# list must then differ from the committed one.
FROZEN_FAILS_DIR ?= $(FROZEN_DIR)/fails

frozen-except-fails:
	@mkdir -p $(FROZEN_FAILS_DIR)
	@entry="$$(grep -m1 -E '^  "[A-Za-z0-9_]+",  # [^ ]+ at ' $(call frozen_list,ldpc_core))"; \
	net="$$(echo "$$entry" | sed -E 's/^  "([^"]+)".*/\1/')"; \
	place="$$(echo "$$entry" | sed -E 's/^[^#]*# [^ ]+ at ([0-9.]+) ([0-9.]+).*/\1 \2/')"; \
	test -n "$$net" -a -n "$$place" || { echo "frozen-except-fails: FAIL, no landing in $(call frozen_list,ldpc_core)"; exit 1; }; \
	echo "frozen-except-fails: moving the VIA12 of $$net at $$place um by 0.2 um in a copy of the B0 core"; \
	awk -v net="$$net" -v place="$$place" ' \
	  /^UNITS DISTANCE MICRONS/ { units = $$4; split(place, at, " "); \
	    old = "( " int(at[1] * units + 0.5) " " int(at[2] * units + 0.5) " ) VIA12"; \
	    new = "( " int(at[1] * units + 0.5) + int(0.2 * units) " " int(at[2] * units + 0.5) " ) VIA12" } \
	  /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets && /^    - / { current = $$2 } \
	  nets && current == net && !done && (spot = index($$0, old)) { \
	    $$0 = substr($$0, 1, spot - 1) new substr($$0, spot + length(old)); done = 1 } \
	  { print } \
	  END { if (!done) exit 3 }' $(BUILD)/b0/ldpc_core/final/ldpc_core.def > $(FROZEN_FAILS_DIR)/ldpc_core.def \
	  || { echo "frozen-except-fails: FAIL, the landing was not found in the B0 DEF"; exit 1; }; \
	$(call frozen_run,ldpc_core,$(BUILD)/ldpc_core/final/ldpc_core.def,$(FROZEN_FAILS_DIR)/ldpc_core.def,$(FROZEN_FAILS_DIR)) \
	  > $(FROZEN_FAILS_DIR)/ldpc_core.log 2>&1; status=$$?; \
	rm -f $(FROZEN_FAILS_DIR)/ldpc_core.def; \
	grep -E "^  $$net: .*outside" $(FROZEN_FAILS_DIR)/landings_ldpc_core.txt; grep -E "^frozen except ldpc_core: (PASS|FAIL)" $(FROZEN_FAILS_DIR)/ldpc_core.log; \
	if [ $$status -eq 1 ] && grep -qE "^  $$net: VIA12 .* new, outside every M1 pin" $(FROZEN_FAILS_DIR)/landings_ldpc_core.txt \
	  && ! diff -q $(call frozen_list,ldpc_core) $(FROZEN_FAILS_DIR)/ldpc_core_b0_frozen.toml > /dev/null; then \
	  echo "frozen-except-fails: PASS, the moved landing is reported and $$net leaves the list"; \
	else \
	  echo "frozen-except-fails: FAIL, the moved landing was not caught (exit $$status), see $(FROZEN_FAILS_DIR)"; exit 1; \
	fi
