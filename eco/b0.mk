# Revision B0

# B0 is the frozen RTL with eco/b0_rtl.patch applied, built in a copy under $(BUILD)/b0
B0_DIR := $(BUILD)/b0
B0_RTL_PATCH := eco/b0_rtl.patch
B0_RTL_INPUTS := $(sort $(shell find rtl -type f)) $(B0_RTL_PATCH)
B0_EDIT ?= $(B0_DIR)/edit

.PHONY: FORCE b0-rtl b0-rtl-edit b0-rtl-patch b0-lint b0-model-test
FORCE:

b0-rtl: $(B0_DIR)/rtl.done

# Sum the frozen tree and the patch; the sums are rewritten only when one changes, so the copy is
# remade on new content and never on a new date
$(B0_DIR)/rtl.md5: $(B0_RTL_INPUTS) FORCE
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "b0-rtl: rtl/ or the patch changed"; fi

# Copy rtl/ and apply the patch. A hunk that needs an offset or fuzz fails too, because the patch must be
# remade against the tree it is applied to.
$(B0_DIR)/rtl.done: $(B0_DIR)/rtl.md5
	@rm -rf $(B0_DIR)/rtl $(B0_DIR)/stage $@
	@mkdir -p $(B0_DIR)/stage
	@cp -r rtl $(B0_DIR)/stage/
	@cd $(B0_DIR)/stage && patch -p0 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(abspath $(B0_RTL_PATCH)) > patch.log 2>&1; status=$$?; cat patch.log; \
	  if [ $$status != 0 ] || grep -qiE 'offset|fuzz|reject|fail' patch.log; then \
	    echo "b0-rtl: $(B0_RTL_PATCH) does not apply cleanly to rtl/"; exit 1; fi
	@mv $(B0_DIR)/stage/rtl $(B0_DIR)/rtl
	@rm -rf $(B0_DIR)/stage
	@touch $@
	@echo "b0-rtl: $(B0_DIR)/rtl is rtl/ with $(B0_RTL_PATCH)"

# Start an edit: a copy of rtl/ with the patch applied, for b0-rtl-patch to compare with rtl/
b0-rtl-edit: $(B0_DIR)/rtl.done
	@test ! -e $(B0_EDIT) || { echo "b0-rtl-edit: $(B0_EDIT) exists"; exit 1; }
	@mkdir -p $(B0_EDIT)
	@cp -r $(B0_DIR)/rtl $(B0_EDIT)/rtl
	@echo "b0-rtl-edit: edit $(B0_EDIT)/rtl, then run make b0-rtl-patch"

# Write the patch from the edited copy
b0-rtl-patch:
	@test -d $(B0_EDIT)/rtl || { echo "b0-rtl-patch: no $(B0_EDIT)/rtl"; exit 1; }
	@{ echo "Revision B0 on the frozen RTL, written by make b0-rtl-patch (diff -ruN rtl/ against an edited copy)"; \
	  echo; diff -ruN rtl $(B0_EDIT)/rtl | sed -E -e '/^(diff|Only in) /d' -e 's#^(---|\+\+\+) ([^\t]*/)?(rtl/[^\t]*).*#\1 \3#'; \
	  test $${PIPESTATUS[0]} = 1; } > $(B0_RTL_PATCH).new || { rm -f $(B0_RTL_PATCH).new; echo "b0-rtl-patch: no difference"; exit 1; }
	@mv $(B0_RTL_PATCH).new $(B0_RTL_PATCH)
	@echo "b0-rtl-patch: wrote $(B0_RTL_PATCH)"

# Lint both levels of B0; every warning fails
B0_LINT_MODELS := sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeram_256x128.v

b0-lint: $(B0_DIR)/rtl.done
	@failed=0; for top in ldpc_core ldpc_top; do \
	  files="$(B0_DIR)/rtl/common/*.v $(B0_DIR)/rtl/core/*.v"; \
	  if [ $$top = ldpc_top ]; then files="$$files $(B0_DIR)/rtl/top/*.v"; fi; \
	  echo "b0-lint: $$top"; \
	  if verilator --lint-only -Wall --top-module $$top $$files $(B0_LINT_MODELS); then echo "  pass"; \
	  else echo "  FAIL"; failed=$$((failed + 1)); fi; \
	done; echo "b0-lint: $$failed of 2 levels failed"; test $$failed = 0

# Register model of both revisions
b0-model-test:
	$(PYTHON) eco/test_b0_model.py
