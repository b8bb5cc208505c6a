# ==================================================================
# checks.mk : the project's own checks and their failing cases
# ==================================================================

CHECKS        := $(if $(filter base,$(GRADE)),build/checks,build/checks_$(GRADE))
CHECK_THREADS := 4
SCAN_CHAINS   ?= $(BUILD)/scan_chains.txt

include tools/sim.mk
include tools/checks_tools.mk

.PHONY: checks checks-fail check-scan check-scan-fails check-xprop check-xprop-fails \
        check-skew check-skew-fails check-vt check-vt-fails

checks:      check-scan check-xprop check-skew check-vt
checks-fail: check-scan-fails check-xprop-fails check-skew-fails check-vt-fails

# $(call expect_failure,CHECK,COMMAND,LOG,PATTERN): the command must
# fail, and for what was planted, which its log shows by the pattern.
# A crash or a missing input is not taken for a catch.
expect_failure = if $(2); then \
                   echo "the $(1) check passed a bad case"; exit 1; \
                 elif ! grep -Eq '$(4)' $(3); then \
                   echo "the $(1) check failed the bad case, but not on what was planted"; exit 1; \
                 else \
                   echo "the $(1) check failed the bad case, as it should"; \
                 fi

# ------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------

# LAYOUT=FILE checks another layout, here and in the checks below
SCAN_LAYOUT := $(or $(LAYOUT),$(BUILD)/placed.odb)
SCAN_BENCH  := tests/sfd_scan_tb.sv
CELL_FILES  := $(CHECKS)/cells/cells_liberty.v $(CHECKS)/cells/cells_other.v
MACRO_FILES := $(wildcard macros/*.v)

$(CELL_FILES) &: scripts/cell_models.tcl tools/sim.mk
	$(call cell_models,$(CHECKS)/cells,scripts/cell_models.tcl)

# The netlist is written anew from the layout every time and replaces the
# last one only where it differs, so that the simulation is rebuilt only
# then.
$(CHECKS)/scan/netlist.v: $(SCAN_LAYOUT) FORCE
	@$(call check_layout,export_netlist,scripts/export_netlist.tcl,$(SCAN_LAYOUT),$(CHECKS)/scan/new)
	@cmp -s $(CHECKS)/scan/new/netlist.v $@ || cp $(CHECKS)/scan/new/netlist.v $@

$(CHECKS)/scan_bad/netlist.v: $(CHECKS)/scan/netlist.v $(SCAN_CHAINS) tests/cases/bad_scan_chain.tcl
	mkdir -p $(@D)
	tclsh tests/cases/bad_scan_chain.tcl $(CHECKS)/scan/netlist.v $(SCAN_CHAINS) $@

$(CHECKS)/%/obj/Vsfd_scan_tb: $(CHECKS)/%/netlist.v $(CELL_FILES) $(MACRO_FILES) $(SCAN_BENCH) tools/sim.mk
	$(call netlist_sim_build,$(CHECKS)/$*,sfd_scan_tb,$(CELL_FILES) $(MACRO_FILES) $(SCAN_BENCH) $<)

check-scan: $(CHECKS)/scan/obj/Vsfd_scan_tb $(SCAN_CHAINS)
	@$(call netlist_sim_run,$(CHECKS)/scan,sfd_scan_tb,+chains=$(SCAN_CHAINS),$(CHECKS)/scan/shift.log); \
	status=$$?; grep -E "^(pass|MISS)|scan check:" $(CHECKS)/scan/shift.log; \
	[ $$status -eq 0 ] && grep -q "^scan check: all 16 chains shift" $(CHECKS)/scan/shift.log

# The bad netlist must fail in the two chains that were broken
check-scan-fails: $(CHECKS)/scan_bad/obj/Vsfd_scan_tb $(SCAN_CHAINS)
	@$(call expect_failure,scan,$(call netlist_sim_run,$(CHECKS)/scan_bad,sfd_scan_tb,+chains=$(SCAN_CHAINS),$(CHECKS)/scan_bad/shift.log),$(CHECKS)/scan_bad/shift.log,^MISS  chain 3[^0-9])
	@grep -E "^MISS|scan check:" $(CHECKS)/scan_bad/shift.log
	@grep -q "^MISS  chain 9[^0-9]" $(CHECKS)/scan_bad/shift.log && [ $$(grep -c "^pass" $(CHECKS)/scan_bad/shift.log) -eq 14 ] \
	  || { echo "the scan check did not fail chains 3 and 9 alone"; exit 1; }

# ------------------------------------------------------------------
# Four-state simulation from power-up
# ------------------------------------------------------------------

XPROP_BENCH := tests/sfd_xprop_tb.sv

check-xprop: $(RTL_FILES) $(MACRO_FILES) $(XPROP_BENCH)
	@mkdir -p $(CHECKS)/xprop
	@$(call xprop_sim,sfd_xprop_tb,$(RTL_FILES) $(MACRO_FILES) $(XPROP_BENCH),$(ICG_MODEL),$(CHECKS)/xprop/sim.log); \
	status=$$?; grep -E "^(pass|MISS|info)|xprop check:" $(CHECKS)/xprop/sim.log; \
	[ $$status -eq 0 ] && grep -q "^xprop check: no control output unknown" $(CHECKS)/xprop/sim.log

# A copy of the RTL with a control register left without its reset, in
# the record queue of the grade's RTL
XPROP_FAULT := $(CHECKS)/xprop_fault
XPROP_PATCH := tests/cases/$(if $(filter fast,$(GRADE)),xprop_fault_fast.patch,xprop_fault.patch)

check-xprop-fails: $(RTL_FILES) $(MACRO_FILES) $(XPROP_BENCH) $(XPROP_PATCH)
	@rm -rf $(XPROP_FAULT) && mkdir -p $(XPROP_FAULT)
	@cp --parents $(RTL_FILES) $(XPROP_FAULT)
	patch -p1 --no-backup-if-mismatch -d $(XPROP_FAULT) < $(XPROP_PATCH)
	@$(call expect_failure,xprop,$(call xprop_sim,sfd_xprop_tb,$(addprefix $(XPROP_FAULT)/,$(RTL_FILES)) $(MACRO_FILES) $(XPROP_BENCH),$(ICG_MODEL),$(XPROP_FAULT)/sim.log),$(XPROP_FAULT)/sim.log,^MISS  defect_valid unknown)

# ------------------------------------------------------------------
# Clock skew after the clock tree
# ------------------------------------------------------------------

# SPEF=FILE replaces the parasitics that the check would extract or
# estimate
SKEW_LAYOUT := $(or $(LAYOUT),$(BUILD)/final.odb)

check-skew: $(SKEW_LAYOUT)
	@$(call check_layout,check_skew,scripts/check_skew.tcl,$(SKEW_LAYOUT),$(CHECKS)/skew)

# One leaf buffer of the core tree is made far weaker, and timed with
# the parasitics of the layout as routed
check-skew-fails: SPEF = $(CHECKS)/skew_bad/bad_skew.spef
check-skew-fails: $(SKEW_LAYOUT)
	@$(call check_layout,bad_skew,tests/cases/bad_skew.tcl,$(SKEW_LAYOUT),$(CHECKS)/skew_bad)
	@$(call expect_failure,skew,$(call check_layout,check_bad_skew,scripts/check_skew.tcl,$(CHECKS)/skew_bad/bad_skew.odb,$(CHECKS)/skew_bad),$(CHECKS)/skew_bad/check_bad_skew.log,^MISS  clk_core skew)

# ------------------------------------------------------------------
# Share of SLVT cells
# ------------------------------------------------------------------

VT_LAYOUT := $(or $(LAYOUT),$(BUILD)/final.odb)

check-vt: $(VT_LAYOUT)
	@$(call check_layout,check_vt,scripts/check_vt.tcl,$(VT_LAYOUT),$(CHECKS)/vt)

# LVT cells are swapped for their SLVT twins until the share is 30%
check-vt-fails: $(VT_LAYOUT)
	@$(call check_layout,bad_vt,tests/cases/bad_vt.tcl,$(VT_LAYOUT),$(CHECKS)/vt_bad)
	@$(call expect_failure,Vt,$(call check_layout,check_bad_vt,scripts/check_vt.tcl,$(CHECKS)/vt_bad/bad_vt.odb,$(CHECKS)/vt_bad),$(CHECKS)/vt_bad/check_bad_vt.log,^MISS  SLVT)

# ------------------------------------------------------------------
# Released layouts rebuilt byte for byte
# ------------------------------------------------------------------

.PHONY: check-frozen check-frozen-fails

FROZEN_LIST    := signoff/release-1.0.sha256
FROZEN_GRADE   := signoff/release-1.2.sha256
FROZEN_TAPEOUT := signoff/release-1.4.sha256
FROZEN_SQUARE  := signoff/release-1.5.sha256
FROZEN_NETLIST := signoff/netlists-1.5.sha256
FROZEN_WIDE    := signoff/release-1.6.sha256
FROZEN_BAD     := $(CHECKS)/frozen_bad

# The base and its ECO as released in 1.0, whose base gives the outline,
# the grade as released in 1.2, from which the grade's metal-only change
# starts, the 1.06 GHz tapeout revisions as released in 1.4 and the
# square derivative as released in 1.5, with the netlists of the tapeout
# base and the grade, which the wide derivative's define must not reach,
# and the wide derivative's layouts as released in 1.6
check-frozen:
	@status=0; \
	scripts/check_frozen.sh $(FROZEN_LIST) || status=1; \
	scripts/check_frozen.sh $(FROZEN_GRADE) || status=1; \
	scripts/check_frozen.sh $(FROZEN_TAPEOUT) || status=1; \
	scripts/check_frozen.sh $(FROZEN_SQUARE) || status=1; \
	scripts/check_frozen.sh $(FROZEN_NETLIST) || status=1; \
	scripts/check_frozen.sh $(FROZEN_WIDE) || status=1; \
	exit $$status

# A copy of the files in which the base's DEF has one line more
check-frozen-fails:
	@rm -rf $(FROZEN_BAD)
	@for path in $$(grep -v '^#' $(FROZEN_LIST) | awk '{print $$2}'); do \
	  mkdir -p $(FROZEN_BAD)/$$(dirname $$path); ln -s $(abspath .)/$$path $(FROZEN_BAD)/$$path; \
	done
	@rm $(FROZEN_BAD)/build/sfd/final.def
	@{ cat build/sfd/final.def; echo "# planted change"; } > $(FROZEN_BAD)/build/sfd/final.def
	@$(call expect_failure,frozen,scripts/check_frozen.sh $(FROZEN_LIST) $(FROZEN_BAD) > $(FROZEN_BAD)/check.log,$(FROZEN_BAD)/check.log,^MISS  build/sfd/final.def differs)
	@grep -E "^(pass|MISS)" $(FROZEN_BAD)/check.log

# ------------------------------------------------------------------
# Spare cell clusters of the 1.20 GHz grade, the tapeout revision and
# its square derivative
# ------------------------------------------------------------------

ifneq ($(filter fast tapeout square wide,$(GRADE)),)

.PHONY: check-spares-placed check-spares check-spares-fails

SPARES_BAD := $(CHECKS)/spares_bad

# The layouts are named as DEF files, which no rule makes, so that a
# check never starts the flow.
check-spares-placed check-spares check-spares-fails: export SFD_SPARE_CHAINS := $(SCAN_CHAINS)
check-spares check-spares-fails: export SFD_SPARE_START := $(BUILD)/placed.def

# The placed layout alone, as CI judges it, and the final one against it
check-spares-placed: $(BUILD)/placed.def
	@$(call check_layout,check_spares_placed,scripts/check_spares.tcl,$(BUILD)/placed.def,$(CHECKS)/spares)

check-spares: $(BUILD)/final.def $(BUILD)/placed.def
	@$(call check_layout,check_spares,scripts/check_spares.tcl,$(BUILD)/final.def,$(CHECKS)/spares)

# The full cluster whose loss leaves the most row points out of reach is
# removed, and one cell of another cluster is moved by 3 um
check-spares-fails: $(BUILD)/placed.def
	@$(call check_layout,bad_spares,tests/cases/bad_spares.tcl,$(BUILD)/placed.def,$(SPARES_BAD))
	@$(call expect_failure,spare,$(call check_layout,check_bad_spares,scripts/check_spares.tcl,$(SPARES_BAD)/bad_spares.def,$(SPARES_BAD)),$(SPARES_BAD)/check_bad_spares.log,^MISS  distance)
	@removed=$$(sed -n 's/^bad_spares: removed \(spare_f[0-9]*\),.*/\1/p' $(SPARES_BAD)/bad_spares.log); \
	moved=$$(sed -n 's/^bad_spares: moved \(spare_[fp][0-9]*_[0-9]*\) .*/\1/p' $(SPARES_BAD)/bad_spares.log); \
	[ -n "$$removed" ] && [ -n "$$moved" ] && \
	  grep -Eq "^MISS  spare cells as in .* removed [0-9]+ \($${removed}_.*moved 1 \($${moved}\)" $(SPARES_BAD)/check_bad_spares.log || \
	  { echo "the spare check missed the removed cluster or the moved cell"; exit 1; }

endif

# ------------------------------------------------------------------
# Unit bench of the wide derivative's strip buffer
# ------------------------------------------------------------------

ifeq ($(GRADE),wide)

STRIP_BENCH   := tests/sfd_strip_tb.sv
STRIP_FILES   := rtl/sfd_pkg.sv rtl/sfd_clock_gate.sv rtl/sfd_sram_256x128.sv rtl/sfd_strip_buffer.sv \
                 macros/fakeram_256x128.v $(STRIP_BENCH)
STRIP_CASES   := basic swath_reset core_reset backpressure read_collision wrap
STRIP_RUNS    := $(addprefix check-strip-,$(STRIP_CASES))
STRIP_LOGS     = $(CHECKS)/strip

.PHONY: check-strip check-strip-fails $(STRIP_RUNS)

# $(call strip_sim,CASE,LOG)
strip_sim = $(call unit_sim,sfd_strip_tb,$(STRIP_FILES),+test=$(1),$(2))

# Each case must exit 0 and close on its pass line with a read checked
check-strip: $(STRIP_RUNS)

$(STRIP_RUNS): check-strip-%: $(STRIP_FILES)
	@mkdir -p $(STRIP_LOGS)
	@$(call strip_sim,$*,$(STRIP_LOGS)/$*.log); \
	status=$$?; grep -E "^(MISS|info|strip bench:)" $(STRIP_LOGS)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -Eq "^strip bench: $* pass, [1-9][0-9]* reads checked" $(STRIP_LOGS)/$*.log; then \
	  tail -n 5 $(STRIP_LOGS)/$*.log; echo "the strip bench failed $*, see $(STRIP_LOGS)/$*.log"; exit 1; \
	fi

# Beat 9 of line 3 is requested without its even partner. The order
# assertion must fail the run, and the bench must reach its own closing
# line without a miss.
STRIP_ORDER_MESSAGE := sfd_strip_buffer: odd read of line 3 beat 9 not four cycles after

# A copy of the RTL whose odd reads also request their memory. The
# data stay right, so only the memory monitor of the bench can fail it.
STRIP_RTL         := rtl/sfd_strip_buffer.sv
STRIP_FAULT       := $(CHECKS)/strip_fault
STRIP_PATCH       := tests/cases/strip_odd_read.patch
STRIP_FAULT_FILES := $(patsubst $(STRIP_RTL),$(STRIP_FAULT)/$(STRIP_RTL),$(STRIP_FILES))
STRIP_ODD_MESSAGE := ^MISS  cycle [0-9]+: memory [0-3] requested \(we 0\) with the odd read

check-strip-fails: $(STRIP_FILES) $(STRIP_PATCH)
	@mkdir -p $(STRIP_LOGS)
	@$(call expect_failure,strip order,$(call strip_sim,order_bad,$(STRIP_LOGS)/order_bad.log),$(STRIP_LOGS)/order_bad.log,$(STRIP_ORDER_MESSAGE))
	@grep -E "^(MISS|strip bench:)" $(STRIP_LOGS)/order_bad.log; \
	if grep -q "^MISS" $(STRIP_LOGS)/order_bad.log \
	   || ! grep -q "^strip bench: order_bad issued 2 requests out of order" $(STRIP_LOGS)/order_bad.log; then \
	  echo "the strip bench failed the bad case on a check of its own"; exit 1; \
	fi
	@rm -rf $(STRIP_FAULT) && mkdir -p $(STRIP_FAULT)
	@cp --parents $(STRIP_RTL) $(STRIP_FAULT)
	patch -p1 --no-backup-if-mismatch -d $(STRIP_FAULT) < $(STRIP_PATCH)
	@$(call expect_failure,strip memory,$(call unit_sim,sfd_strip_tb,$(STRIP_FAULT_FILES),+test=basic,$(STRIP_FAULT)/basic.log),$(STRIP_FAULT)/basic.log,$(STRIP_ODD_MESSAGE))
	@grep -E "^(MISS|info)" $(STRIP_FAULT)/basic.log | head -n 4

endif
