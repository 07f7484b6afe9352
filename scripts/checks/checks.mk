# Own sign-off checks on the final layouts

# Choose the inputs
# The top is checked on its placed layout until a final one exists.
CORE_CHECK_DB ?= $(BUILD)/ldpc_core/final/ldpc_core.odb
TOP_CHECK_DB ?= $(firstword $(wildcard $(BUILD)/ldpc_top/final/ldpc_top.odb) $(BUILD)/ldpc_top/place/9_place_repair.odb)
CHECK_PARTITION_LEF ?= $(or $(PARTITION_LEF),$(BUILD)/ldpc_core/place/ldpc_core.lef)
CHECK_PARTITION_LIB ?= $(or $(PARTITION_LIB),$(BUILD)/ldpc_core/place/ldpc_core.lib)
CHECK_PARTITION_LIB_SS ?= $(or $(PARTITION_LIB_SS),$(CHECK_PARTITION_LIB))
CHECK_PARTITION_LIB_FF ?= $(or $(PARTITION_LIB_FF),$(CHECK_PARTITION_LIB_SS))
CHECK_OUT ?= $(BUILD)/checks
CHECK_THREADS ?= 2

OWN_CHECKS := utilization slvt spares channels clock_tree ports
OWN_CHECK_LEVELS := utilization:core utilization:top slvt:core slvt:top spares:core spares:top channels:top \
  clock_tree:core clock_tree:top ports:top

check_db = $(if $(filter core,$(1)),$(CORE_CHECK_DB),$(TOP_CHECK_DB))
check_log = $(CHECK_OUT)/$(1)_$(2).log

# Run one check on one level in the shell: check, level
# The router's own messages stay in the log. The check's lines are shown, and the log's last lines when the check
# stopped before its verdict.
run_check = echo "own check $(1) on $(2): $(call check_db,$(2))"; mkdir -p $(CHECK_OUT); \
  CHECK_LEVEL=$(2) CHECK_DB=$(call check_db,$(2)) CHECK_OUT=$(CHECK_OUT) CHECK_THREADS=$(CHECK_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) CORE_LEF=$(CHECK_PARTITION_LEF) CORE_LIB=$(CHECK_PARTITION_LIB) \
  CORE_LIB_SS=$(CHECK_PARTITION_LIB_SS) CORE_LIB_FF=$(CHECK_PARTITION_LIB_FF) \
  $(PNR_BATCH) scripts/checks/$(1).tcl > $(call check_log,$(1),$(2)) 2>&1; status=$$?; \
  grep -E '^$(1)[ :]' $(call check_log,$(1),$(2)); \
  [ $$status = 0 ] || { grep -q -E '^$(1)( $(2))?: ([0-9]+ passed|FAIL)' $(call check_log,$(1),$(2)) \
    || tail -n 5 $(call check_log,$(1),$(2)); \
    echo "own check $(1) on $(2) failed (exit $$status), see $(call check_log,$(1),$(2))"; }; \
  [ $$status = 0 ]

# Run checks in turn, each even after a failure: list of check:level
run_checks = failed=""; $(foreach pair,$(1),{ $(call run_check,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))); } \
  || failed="$$failed $(pair)";) if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# Define a target per check and level, and one per check over its levels
define level_target
.PHONY: check-$(subst _,-,$(1))-$(2)
check-$(subst _,-,$(1))-$(2):
	@$$(call run_checks,$(1):$(2))
endef

define check_target
.PHONY: check-$(subst _,-,$(1))
check-$(subst _,-,$(1)):
	@$$(call run_checks,$$(filter $(1):%,$$(OWN_CHECK_LEVELS)))
endef

$(foreach pair,$(OWN_CHECK_LEVELS),$(eval $(call level_target,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))
$(foreach check,$(OWN_CHECKS),$(eval $(call check_target,$(check))))

# Run every own check
.PHONY: own-checks
own-checks:
	@$(call run_checks,$(OWN_CHECK_LEVELS)); echo "own checks: every one passed"
