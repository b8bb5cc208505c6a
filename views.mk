# ==================================================================
# views.mk : hand-off views of the base and ECO revisions
# ==================================================================

# Included by the Makefile after eco.mk, whose ECO it uses. Each
# revision gets its GDS, abstract LEF, netlist, SDC, and a Liberty
# model and SPEF for each corner, in build/views/REVISION/. A failed
# run removes what it was to write, so that no half view stands.

include tools/eco_tools.mk

VIEWS        := build/views
VIEW_CORNERS := SS FF TT

.PHONY: views

# $(call revision_views,REVISION,LAYOUT,GDS,SDC)
define revision_views
$(VIEWS)/$(1)/netlist.stamp: $(2) FORCE
	@$$(STAMP) $$@ $(2) $(4) flow/views.tcl $$(SDC_FILES) $$(FLOW_FILES) -- $$(LAYOUT_VERSION)

$(VIEWS)/$(1)/$$(TOP).v $(VIEWS)/$(1)/$$(TOP).lef $(VIEWS)/$(1)/$$(TOP).sdc $(VIEWS)/$(1)/timing_model.sdc &: $(VIEWS)/$(1)/netlist.stamp
	( export SFD_VIEW_LAYOUT=$(2) SFD_VIEW_SDC=$(4) SFD_VIEW_DIR=$(VIEWS)/$(1) SFD_VIEW_CORNER=; \
	  $$(call layout,views,flow/views.tcl) ) || \
	{ rm -f $(addprefix $(VIEWS)/$(1)/,$$(TOP).v $$(TOP).lef $$(TOP).sdc timing_model.sdc); exit 1; }

$(VIEWS)/$(1)/$$(TOP)_%.lib $(VIEWS)/$(1)/$$(TOP)_%.spef: $(VIEWS)/$(1)/timing_model.sdc
	( export SFD_VIEW_LAYOUT=$(2) SFD_VIEW_SDC=$(4) SFD_VIEW_DIR=$(VIEWS)/$(1) SFD_VIEW_CORNER=$$*; \
	  $$(call layout,views_$$*,flow/views.tcl) ) || \
	{ rm -f $(VIEWS)/$(1)/$$(TOP)_$$*.lib $(VIEWS)/$(1)/$$(TOP)_$$*.spef; exit 1; }

$(VIEWS)/$(1)/%: private BUILD := $(VIEWS)/$(1)
$(VIEWS)/$(1)/%: private THREADS := 4
$(VIEWS)/$(1)/%: private LAYOUT_ALLOW := $$(VIEW_ALLOW)

$(VIEWS)/$(1)/$$(TOP).gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

views: $(addprefix $(VIEWS)/$(1)/$$(TOP),.gds .lef .v .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
endef

$(eval $(call revision_views,base,$(BUILD)/final.odb,$(BUILD)/final.gds,constraints/func.sdc))
$(eval $(call revision_views,eco,$(ECO)/final.odb,$(ECO)/final.gds,eco/func.sdc))
