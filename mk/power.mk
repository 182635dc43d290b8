# ----------------------------------------------------------------------------
# power.mk  Workload power of a sign-off run, by part
# ----------------------------------------------------------------------------

POWER_SIGNOFF ?= build/signoff/ncf
POWER_RUN     ?= power
POWER_OUT     ?= build/power
POWER_BAD      = build/power/bad
POWER_TCL      = openroad -no_splash -no_init -exit -threads 4

.PHONY: power-breakdown power-breakdown-bad

# ============================================================================
# Breakdown
# ============================================================================

# The activity, parasitics and database are those that the sign-off power
# check read, taken from its output folder. The session recomputes the
# check's total before it breaks it down.
power-breakdown:
	@mkdir -p $(POWER_OUT)/tables
	@$(PYTHON) scripts/power_breakdown.py inputs --signoff $(POWER_SIGNOFF)
	@POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_OUT=$(POWER_OUT)/tables $(POWER_TCL) scripts/power_breakdown.tcl \
	  > $(POWER_OUT)/session.log 2>&1; status=$$?; \
	  grep '^POWER BREAKDOWN' $(POWER_OUT)/session.log || tail -20 $(POWER_OUT)/session.log; \
	  if [ $$status != 0 ]; then echo "POWER BREAKDOWN FAIL: the session stopped, see $(POWER_OUT)/session.log"; \
	    exit 1; fi
	@$(PYTHON) scripts/power_breakdown.py report --signoff $(POWER_SIGNOFF) --tables $(POWER_OUT)/tables \
	  --run $(POWER_RUN) --out $(POWER_OUT)/power_breakdown.rpt

# ============================================================================
# Bad inputs
# ============================================================================

# power_expect_failure NAME COMMAND TEXT: passes only when COMMAND fails and
# its log holds TEXT
define power_expect_failure
	@mkdir -p $(POWER_BAD)
	@if $(2) > $(POWER_BAD)/$(1).log 2>&1; then \
	  echo "$(1): the breakdown passed on a bad input"; exit 1; fi
	@grep -E '$(strip $(3))' $(POWER_BAD)/$(1).log || { \
	  echo "$(1): the breakdown failed, but not with '$(strip $(3))'"; tail -20 $(POWER_BAD)/$(1).log; exit 1; }
	@echo "$(1): failed as expected"
endef

# An activity file cut in the middle of a line, through the whole target
# and through the session alone, and the check's total one percent high,
# against the tables of the last good breakdown
power-breakdown-bad:
	@mkdir -p $(POWER_BAD)
	$(PYTHON) tests/cases/power/spoil_signoff.py $(POWER_SIGNOFF) $(POWER_BAD)/truncated truncated-activity
	$(call power_expect_failure,truncated,$(MAKE) --no-print-directory power-breakdown \
	  POWER_SIGNOFF=$(POWER_BAD)/truncated POWER_OUT=$(POWER_BAD)/truncated_out,\
	  ^POWER BREAKDOWN FAIL: .*activity.tcl line [0-9]+ is not understood)
	$(call power_expect_failure,truncated_session,env POWER_SIGNOFF=$(POWER_BAD)/truncated \
	  POWER_OUT=$(POWER_BAD)/truncated_session $(POWER_TCL) scripts/power_breakdown.tcl,\
	  ^POWER BREAKDOWN FAIL: .*activity.tcl: missing close-brace)
	$(PYTHON) tests/cases/power/spoil_signoff.py $(POWER_SIGNOFF) $(POWER_BAD)/wrong_total wrong-total
	$(call power_expect_failure,wrong_total,$(PYTHON) scripts/power_breakdown.py report \
	  --signoff $(POWER_BAD)/wrong_total --tables $(POWER_OUT)/tables --run bad \
	  --out $(POWER_BAD)/wrong_total.rpt,^POWER BREAKDOWN FAIL: total [0-9.]+ mW is -0\.99[0-9]% from the check)
