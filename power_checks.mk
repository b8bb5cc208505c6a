# ==================================================================
# power_checks.mk : cells' power of a sign-off run against its target
# ==================================================================

.PHONY: check-cells-power check-cells-power-fails

# POWER_RUN=build/signoff/NAME names a finished sign-off run with the
# power check, POWER_TARGET the ceiling in mW (18.48 for the base,
# 18.84 for the ECO revision)
POWER_RUN    ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
POWER_TARGET ?= 18.48
POWER_BAD    := $(CHECKS)/cells_power_bad

check-cells-power:
	@python3 scripts/cells_power.py $(POWER_RUN) $(POWER_TARGET)

# A copy of the run's report and per-instance table with the cells'
# rows raised 1 mW past the target, and power_mw with them
check-cells-power-fails:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	@python3 tests/cases/bad_cells_power.py $(POWER_RUN) $(POWER_BAD) $(POWER_TARGET)
	@$(call expect_failure,cells power,python3 scripts/cells_power.py $(POWER_BAD) $(POWER_TARGET) > $(POWER_BAD)/check.log,$(POWER_BAD)/check.log,^MISS  cells power [0-9.]+ mW is above the target)
	@grep -E "^(cells power|pass|MISS)" $(POWER_BAD)/check.log
