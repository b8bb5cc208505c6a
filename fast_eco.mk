# ==================================================================
# fast_eco.mk : the 1.20 GHz grade's metal-only revision
# ==================================================================

# Included by the Makefile. Every target here is built with GRADE=fast,
# whose layout the revision starts from. Its RTL, model and bench are the
# grade's with the patches of eco/ applied to a copy, in the order
# listed: the model and bench first, then the RTL.

FAST_ECO         := build/sfd_fast_eco
FAST_START       := build/sfd_fast
FAST_ECO_SOURCE  := $(FAST_ECO)/source
FAST_ECO_DESIGN  := $(FAST_ECO_SOURCE)/design_fast.json
FAST_ECO_PATCHES := $(wildcard eco/fast_clamp_bench.patch eco/fast_clamp_rtl.patch)
FAST_ECO_TARGETS := fast-eco-source fast-eco-synth fast-eco fast-eco-timing fast-eco-equiv fast-eco-early

.PHONY: $(FAST_ECO_TARGETS)

ifneq ($(GRADE),fast)
$(FAST_ECO_TARGETS):
	$(MAKE) GRADE=fast $@
else

fast-eco-source: $(FAST_ECO_DESIGN)
fast-eco-synth:  $(FAST_ECO)/synth.v
fast-eco:        $(FAST_ECO)/final.gds

# ------------------------------------------------------------------
# Patched copy of the grade's sources
# ------------------------------------------------------------------

FAST_FILES := $(sort $(shell python3 -c 'import json; d = json.load(open("design_fast.json")); \
                print(" ".join(d["files"] + d["bench"]["files"] + [d["model"]]))' 2>/dev/null))

$(FAST_ECO_DESIGN): design_fast.json $(FAST_FILES) $(FAST_ECO_PATCHES) scripts/eco_source.py
	@rm -rf $(FAST_ECO_SOURCE) && mkdir -p $(FAST_ECO_SOURCE)
	@cp --parents design_fast.json $(FAST_FILES) $(FAST_ECO_SOURCE)
	@for patch in $(FAST_ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(FAST_ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/eco_source.py design_fast.json $(FAST_ECO_SOURCE)

# ------------------------------------------------------------------
# Synthesis of the patched RTL, for equivalence and gate simulation
# ------------------------------------------------------------------

# The grade's settings and constraints. This netlist is never laid out.
FAST_ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_ECO_DESIGN)"))["files"]))')

$(FAST_ECO)/synth.stamp: $(FAST_ECO_DESIGN) FORCE
	@$(STAMP) $@ $(FAST_ECO_DESIGN) $(FAST_ECO_RTL) tools/synth.tcl $(SDC_FILES) /opt/signoff/sdc.tcl $(TOOL_FILES) \
	  -- $(TOP) $(SYNTH_VERSION) '$(SYNTH_BARRED)'

$(FAST_ECO)/synth.v: $(FAST_ECO)/synth.stamp
	$(call synthesize,$(FAST_ECO))

$(FAST_ECO)/synth.v: private RTL_FILES = $(FAST_ECO_RTL)

# ------------------------------------------------------------------
# The change on the grade's final layout
# ------------------------------------------------------------------

# Spares taken and wired, with the slack report of the splice
$(FAST_ECO)/patch.stamp: $(FAST_START)/final.def $(FAST_START)/final.spef FORCE
	@$(STAMP) $@ $(FAST_START)/final.def $(FAST_START)/final.spef eco/fast_eco.tcl $(SDC_FILES) $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(FAST_ECO)/patched.def $(FAST_ECO)/changed_nets.txt $(FAST_ECO)/splice_slack.txt $(FAST_ECO)/spares_used.txt &: $(FAST_ECO)/patch.stamp
	( export SFD_ECO_SOURCE_DEF=$(FAST_START)/final.def SFD_ECO_SOURCE_SPEF=$(FAST_START)/final.spef; \
	  $(call layout,eco_patch,eco/fast_eco.tcl) )

# The changed nets routed, every other wire held
$(FAST_ECO)/route.stamp: $(FAST_ECO)/patched.def FORCE
	@$(STAMP) $@ $(FAST_ECO)/patched.def $(FAST_ECO)/changed_nets.txt eco/fast_eco_route.tcl $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(FAST_ECO)/routed_nets.def: LAYOUT_ALLOW := $(ECO_ROUTE_LAYOUT_ALLOW)
$(FAST_ECO)/routed_nets.def: $(FAST_ECO)/route.stamp
	( export SFD_ECO_PATCHED_DEF=$(FAST_ECO)/patched.def SFD_ECO_CHANGED=$(FAST_ECO)/changed_nets.txt \
	         SFD_ECO_ROUTED_DEF=$@; $(call layout,eco_route,eco/fast_eco_route.tcl) )

# Their wiring spliced into the patched layout, then checked
$(FAST_ECO)/finish.stamp: $(FAST_ECO)/routed_nets.def FORCE
	@$(STAMP) $@ $(FAST_ECO)/patched.def $(FAST_ECO)/routed_nets.def eco/splice_def.py eco/fast_eco_finish.tcl \
	  flow/report.tcl $(SDC_FILES) $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(FAST_ECO)/final.odb $(FAST_ECO)/final.def $(FAST_ECO)/final_gds.txt &: $(FAST_ECO)/finish.stamp
	python3 eco/splice_def.py $(FAST_ECO)/patched.def $(FAST_ECO)/routed_nets.def $(FAST_ECO)/changed_nets.txt \
	  $(FAST_ECO)/spliced.def
	( export SFD_ECO_SPLICED_DEF=$(FAST_ECO)/spliced.def; $(call layout,eco_finish,eco/fast_eco_finish.tcl) ) \
	  || { rm -f $(FAST_ECO)/final.odb $(FAST_ECO)/final.def $(FAST_ECO)/final_gds.txt; exit 1; }

$(FAST_ECO)/%: private BUILD := $(FAST_ECO)
$(FAST_ECO)/%: private THREADS := 4

# The grade's spare clusters, with those that the change wired marked
fast-eco: doc/spares_fast_eco.png

doc/spares_fast_eco.png: $(FAST_ECO)/final.odb $(FAST_ECO)/spares_used.txt scripts/spare_picture.py
	python3 scripts/spare_picture.py $(FAST_ECO)/final.def $@ --used $(FAST_ECO)/spares_used.txt $(CELL_LEFS)

$(FAST_ECO)/final.gds: $(FAST_ECO)/final.odb flow/gds_merge.py
	$(call merge_gds,$(FAST_ECO)/final.def,$(FAST_ECO)/final_gds.txt,$@)

$(eval $(call final_timing,$(FAST_ECO),$(FUNC_SDC)))

# The worst path through each changed net, setup at SS and hold at FF
$(FAST_ECO)/timing/changed_%.txt: $(FAST_ECO)/final.spef $(FAST_ECO)/changed_nets.txt eco/fast_eco_report.tcl flow/timing.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	$(call open_script,timing/changed_$*,eco/fast_eco_report.tcl,SFD_TIMING_DEF=$(FAST_ECO)/final.def \
	  SFD_TIMING_SPEF=$(FAST_ECO)/final.spef SFD_TIMING_SDC=$(FUNC_SDC) SFD_TIMING_CORNER=$* \
	  SFD_TIMING_REPORT=$(FAST_ECO)/timing/changed_$*_paths.txt SFD_ECO_CHANGED=$(FAST_ECO)/changed_nets.txt SFD_ECO_NET_REPORT=$@)

fast-eco-timing: $(call TIMING_REPORTS,$(FAST_ECO)) $(FAST_ECO)/timing/changed_SS.txt $(FAST_ECO)/timing/changed_FF.txt
	@for report in $(call TIMING_REPORTS,$(FAST_ECO)); do echo "$$report: $$(sed -n 2p $$report)"; done
	@cat $(FAST_ECO)/timing/changed_SS.txt $(FAST_ECO)/timing/changed_FF.txt

# Constraints of the change on its synthesized netlist, which CI reaches
# without a layout
fast-eco-early: $(FAST_ECO)/synth.v
	$(SIGNOFF) run signoff/sfd_fast_eco.toml --early $< --out build/signoff/sfd_fast_eco.early -j 4

# ------------------------------------------------------------------
# Equivalence of the changed layout's netlist with the patched RTL
# ------------------------------------------------------------------

$(FAST_ECO)/equiv/netlist.v: $(FAST_ECO)/final.odb scripts/export_netlist.tcl
	@$(call export_netlist,$(FAST_ECO)/final.odb,$@)

fast-eco-equiv: $(FAST_ECO)/equiv/netlist.v $(FAST_ECO)/synth.v
	@$(call equivalence,$(FAST_ECO)/equiv/netlist.v,$(FAST_ECO)/stages,$(FAST_ECO)/equiv/run)

fast-eco-equiv: private RTL_FILES = $(FAST_ECO_RTL)

endif
