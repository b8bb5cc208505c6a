# ==================================================================
# eco.mk : the ECO revision on the base's final layout
# ==================================================================

# Included by the Makefile, whose BUILD, TOP, STAMP, SDC_FILES and
# FLOW_FILES it uses, and the check functions of checks.mk.
# ECO_BASE=FILE starts the ECO from another routed layout, with its DEF
# beside it.

# The square derivative has no ECO revision
ifeq ($(GRADE),square)

.PHONY: eco check-eco check-eco-fails
eco check-eco check-eco-fails:
	@echo "the square derivative has no ECO revision"; exit 1

else

ECO       := $(if $(filter tapeout wide,$(GRADE)),build/eco_$(GRADE),build/eco)
ECO_BASE  := $(BUILD)/final.odb
BASE_DEF   = $(basename $(ECO_BASE)).def
ECO_SHIFT := $(shell sed -n 's/^set eco_shift *//p' flow/settings.tcl)

.PHONY: eco check-eco check-eco-fails

eco: $(ECO)/final.gds

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# The ECO ends with the end checks of a routing stage
$(ECO)/eco.stamp: $(ECO_BASE) FORCE
	@$(STAMP) $@ $(ECO_BASE) eco/eco.tcl eco/func.sdc flow/report.tcl $(SDC_FILES) $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final_gds.txt &: $(ECO)/eco.stamp
	( export SFD_ECO_BASE=$(ECO_BASE); $(call layout,route,eco/eco.tcl) ) || { rm -f $(ECO)/final.odb $(ECO)/final.def $(ECO)/final_gds.txt; exit 1; }

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.gds: private BUILD := $(ECO)
$(ECO)/final.odb $(ECO)/final.def: private THREADS := 4

$(ECO)/final.gds: $(ECO)/final.odb flow/gds_merge.py
	$(call merge_gds,$(ECO)/final.def,$(ECO)/final_gds.txt,$@)

$(eval $(call final_timing,$(ECO),eco/func.sdc))

.PHONY: eco-timing
eco-timing: $(call TIMING_REPORTS,$(ECO))
	@for report in $^; do echo "$$report: $$(sed -n 2p $$report)"; done

# ------------------------------------------------------------------
# Limits that sign-off does not measure
# ------------------------------------------------------------------

# Cells added or moved, the clock tree and the pins against the base,
# then the skew of the ECO's own layout
check-eco: $(ECO)/final.def $(ECO)/final.odb
	@tclsh eco/check_eco.tcl $(BASE_DEF) $(ECO)/final.def $(ECO_SHIFT)
	@$(call check_layout,check_skew,scripts/check_skew.tcl,$(ECO)/final.odb,$(ECO)/checks)

# A copy of the ECO with one clock buffer and one west pin moved
check-eco-fails: $(ECO)/final.def
	@mkdir -p $(ECO)/checks
	@tclsh tests/cases/bad_eco.tcl $(ECO)/final.def $(ECO)/checks/bad.def
	@$(call expect_failure,ECO,tclsh eco/check_eco.tcl $(BASE_DEF) $(ECO)/checks/bad.def $(ECO_SHIFT) \
	    > $(ECO)/checks/check_bad.log,$(ECO)/checks/check_bad.log,^MISS  [0-9]+ clock cells)
	@grep -E "^(pass|MISS)" $(ECO)/checks/check_bad.log
	@grep -q "^MISS  [0-9]* north capture pins" $(ECO)/checks/check_bad.log

endif
