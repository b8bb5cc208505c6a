# ==================================================================
# views.mk : hand-off views of every revision and their checks
# ==================================================================

# Included by the Makefile after checks.mk and eco.mk, whose check
# functions and ECO it uses. Each revision gets its GDS, abstract LEF,
# netlist, SDC, and a Liberty model and SPEF for each corner, in
# build/views/REVISION/. A failed run removes what it was to write, so
# that no half view stands.

include tools/eco_tools.mk

VIEWS        := build/views
VIEW_CORNERS := SS FF TT

.PHONY: views

# $(call revision_views,REVISION,LAYOUT,GDS,SDC,SPEF)
define revision_views
$(VIEWS)/$(1)/netlist.stamp: $(2) $(5) FORCE
	@$$(STAMP) $$@ $(2) $(5) $(4) flow/views.tcl $$(SDC_FILES) $$(FLOW_FILES) -- $$(LAYOUT_VERSION)

$(VIEWS)/$(1)/$$(TOP).v $(VIEWS)/$(1)/$$(TOP).lef $(VIEWS)/$(1)/$$(TOP).sdc $(VIEWS)/$(1)/timing_model.sdc &: $(VIEWS)/$(1)/netlist.stamp
	( export SFD_VIEW_LAYOUT=$(2) SFD_VIEW_SDC=$(4) SFD_VIEW_DIR=$(VIEWS)/$(1) SFD_VIEW_CORNER= SFD_VIEW_SPEF=$(5); \
	  $$(call layout,views,flow/views.tcl) ) || \
	{ rm -f $(addprefix $(VIEWS)/$(1)/,$$(TOP).v $$(TOP).lef $$(TOP).sdc timing_model.sdc); exit 1; }

$(VIEWS)/$(1)/$$(TOP)_%.lib: $(VIEWS)/$(1)/timing_model.sdc $(5)
	( export SFD_VIEW_LAYOUT=$(2) SFD_VIEW_SDC=$(4) SFD_VIEW_DIR=$(VIEWS)/$(1) SFD_VIEW_CORNER=$$* SFD_VIEW_SPEF=$(5); \
	  $$(call layout,views_$$*,flow/views.tcl) ) || \
	{ rm -f $(VIEWS)/$(1)/$$(TOP)_$$*.lib; exit 1; }

# Sign-off's extraction has one model, so every corner gets the same file
$(VIEWS)/$(1)/$$(TOP)_%.spef: $(5)
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/%: private BUILD := $(VIEWS)/$(1)
$(VIEWS)/$(1)/%: private THREADS := 4
$(VIEWS)/$(1)/%: private LAYOUT_ALLOW := $$(VIEW_ALLOW)

$(VIEWS)/$(1)/$$(TOP).gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

views: $(addprefix $(VIEWS)/$(1)/$$(TOP),.gds .lef .v .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
endef

ifeq ($(GRADE),fast)
$(eval $(call revision_views,fast,$(BUILD)/final.odb,$(BUILD)/final.gds,$(FUNC_SDC),$(BUILD)/final.spef))
$(eval $(call revision_views,fast_eco,$(FAST_ECO)/final.odb,$(FAST_ECO)/final.gds,$(FUNC_SDC),$(FAST_ECO)/final.spef))
else ifeq ($(GRADE),tapeout)
$(eval $(call revision_views,tapeout,$(BUILD)/final.odb,$(BUILD)/final.gds,constraints/func.sdc,$(BUILD)/final.spef))
$(eval $(call revision_views,tapeout_eco,$(ECO)/final.odb,$(ECO)/final.gds,eco/func.sdc,$(ECO)/final.spef))
else ifeq ($(GRADE),square)
$(eval $(call revision_views,square,$(BUILD)/final.odb,$(BUILD)/final.gds,constraints/func.sdc,$(BUILD)/final.spef))
else ifeq ($(GRADE),wide)
$(eval $(call revision_views,wide,$(BUILD)/final.odb,$(BUILD)/final.gds,constraints/func.sdc,$(BUILD)/final.spef))
$(eval $(call revision_views,wide_eco,$(ECO)/final.odb,$(ECO)/final.gds,eco/func.sdc,$(ECO)/final.spef))
else
$(eval $(call revision_views,base,$(BUILD)/final.odb,$(BUILD)/final.gds,constraints/func.sdc,$(BUILD)/final.spef))
$(eval $(call revision_views,eco,$(ECO)/final.odb,$(ECO)/final.gds,eco/func.sdc,$(ECO)/final.spef))
endif

# ------------------------------------------------------------------
# Views against the layouts
# ------------------------------------------------------------------

# VIEW_CHECK_BASE and VIEW_CHECK_ECO are the folders with each
# revision's final.def, and VIEW_CHECK_VIEWS the one with base/ and
# eco/ as make views writes them, so that a copy kept elsewhere can be
# checked too.
VIEW_CHECK_BASE  := $(BUILD)
VIEW_CHECK_ECO   := $(ECO)
VIEW_CHECK_VIEWS := $(VIEWS)
VIEW_CHECK_OUT   := $(CHECKS)/views
VIEW_CHECK_STEPS := pins $(foreach corner,$(VIEW_CORNERS),flat_$(corner) model_$(corner))

.PHONY: check-views check-views-fails

# $(call check_revision_views,REVISION,LAYOUT,VIEW_FOLDER,SDC,BASE_LEF,FOLDER)
# runs every step in its own session and fails if any step fails. Each
# corner's model step reads what its flat step found.
check_revision_views = ( rm -rf $(6) && mkdir -p $(6) && status=0 && \
                         export SFD_VIEW_REVISION=$(1) SFD_VIEW_DIR=$(3) SFD_VIEW_SDC=$(4) SFD_VIEW_BASE_LEF=$(5) && \
                         for step in $(VIEW_CHECK_STEPS); do \
                           export SFD_VIEW_STEP=$$step; \
                           $(call check_layout,$(1)_$$step,scripts/check_views.tcl,$(2)/final.def,$(6)) || status=1; \
                         done; \
                         exit $$status )

ifeq ($(GRADE),fast)

# The grade's views against its layout, and its pins against the base's
check-views: $(VIEW_CHECK_BASE)/final.def
	@$(call check_revision_views,fast,$(VIEW_CHECK_BASE),$(VIEW_CHECK_VIEWS)/fast,$(FUNC_SDC),$(VIEW_CHECK_VIEWS)/base/$(TOP).lef,$(VIEW_CHECK_OUT)/fast); \
	fast=$$?; \
	misses=$$(cat $(VIEW_CHECK_OUT)/fast/*.log | grep -c '^MISS'); \
	if [ $$fast -ne 0 ]; then echo "views check: $$misses misses, or a step that could not run"; exit 1; fi; \
	echo "views check: the fast grade passes"

# The grade's views with the base's Liberty models in place of its own.
# Their port timing is that of the 1.06 GHz layout, which the grade's
# flat timing does not match.
VIEW_CHECK_BAD := $(VIEW_CHECK_OUT)/bad_fast

check-views-fails: $(VIEW_CHECK_BASE)/final.def
	@rm -rf $(VIEW_CHECK_BAD) && mkdir -p $(VIEW_CHECK_BAD)/views
	@for file in $(abspath $(wildcard $(VIEW_CHECK_VIEWS)/fast/*)); do ln -s $$file $(VIEW_CHECK_BAD)/views/; done
	@for corner in $(VIEW_CORNERS); do \
	  ln -sf $(abspath $(VIEW_CHECK_VIEWS)/base/$(TOP)_$$corner.lib) $(VIEW_CHECK_BAD)/views/$(TOP)_$$corner.lib; \
	done
	@$(call expect_failure,views,$(call check_revision_views,fast,$(VIEW_CHECK_BASE),$(VIEW_CHECK_BAD)/views,$(FUNC_SDC),$(VIEW_CHECK_VIEWS)/base/$(TOP).lef,$(VIEW_CHECK_BAD)/run),$(VIEW_CHECK_BAD)/run/fast_model_SS.log,^MISS  fast SS )
	@grep -q "^pass  fast LEF pin shapes: 0 of " $(VIEW_CHECK_BAD)/run/fast_pins.log \
	  || { echo "the views check did not pass the grade's own pins in the bad case"; exit 1; }

# The metal-only change's views against its layout, its pins against the
# base's, and its abstract equal to the grade's
.PHONY: check-views-eco check-views-eco-fails

check-views-eco: $(FAST_ECO)/final.def
	@$(call check_revision_views,fast_eco,$(FAST_ECO),$(VIEW_CHECK_VIEWS)/fast_eco,$(FUNC_SDC),$(VIEW_CHECK_VIEWS)/base/$(TOP).lef,$(VIEW_CHECK_OUT)/fast_eco); \
	status=$$?; \
	python3 scripts/same_lef.py $(VIEW_CHECK_VIEWS)/fast_eco/$(TOP).lef $(VIEW_CHECK_VIEWS)/fast/$(TOP).lef \
	  > $(VIEW_CHECK_OUT)/fast_eco/same_lef.log 2>&1 || status=1; \
	cat $(VIEW_CHECK_OUT)/fast_eco/same_lef.log; \
	misses=$$(cat $(VIEW_CHECK_OUT)/fast_eco/*.log | grep -c '^MISS'); \
	if [ $$status -ne 0 ]; then echo "views check: $$misses misses, or a step that could not run"; exit 1; fi; \
	echo "views check: the grade's metal-only change passes"

# Its views with the base's Liberty models in place of its own, and its
# abstract with the first supply strap moved
VIEW_CHECK_BAD_ECO := $(VIEW_CHECK_OUT)/bad_fast_eco

check-views-eco-fails: $(FAST_ECO)/final.def
	@rm -rf $(VIEW_CHECK_BAD_ECO) && mkdir -p $(VIEW_CHECK_BAD_ECO)/views
	@for file in $(abspath $(wildcard $(VIEW_CHECK_VIEWS)/fast_eco/*)); do ln -s $$file $(VIEW_CHECK_BAD_ECO)/views/; done
	@for corner in $(VIEW_CORNERS); do \
	  ln -sf $(abspath $(VIEW_CHECK_VIEWS)/base/$(TOP)_$$corner.lib) $(VIEW_CHECK_BAD_ECO)/views/$(TOP)_$$corner.lib; \
	done
	@$(call expect_failure,views,$(call check_revision_views,fast_eco,$(FAST_ECO),$(VIEW_CHECK_BAD_ECO)/views,$(FUNC_SDC),$(VIEW_CHECK_VIEWS)/base/$(TOP).lef,$(VIEW_CHECK_BAD_ECO)/run),$(VIEW_CHECK_BAD_ECO)/run/fast_eco_model_SS.log,^MISS  fast_eco SS )
	@awk '!moved && /^        RECT  /{sub(/RECT  /, "RECT  1"); moved = 1} {print}' $(VIEW_CHECK_VIEWS)/fast_eco/$(TOP).lef \
	  > $(VIEW_CHECK_BAD_ECO)/bad.lef
	@$(call expect_failure,abstract,python3 scripts/same_lef.py $(VIEW_CHECK_BAD_ECO)/bad.lef $(VIEW_CHECK_VIEWS)/fast/$(TOP).lef \
	  > $(VIEW_CHECK_BAD_ECO)/same_lef.log,$(VIEW_CHECK_BAD_ECO)/same_lef.log,^MISS  .*first PIN VDD differs)

else ifeq ($(GRADE),square)

# The square derivative has no ECO revision. Its pins are its own, so
# its abstract is held to its DEF alone.
VIEW_BASE_REVISION := square

check-views: $(VIEW_CHECK_BASE)/final.def
	@$(call check_revision_views,square,$(VIEW_CHECK_BASE),$(VIEW_CHECK_VIEWS)/square,constraints/func.sdc,,$(VIEW_CHECK_OUT)/square); \
	status=$$?; \
	misses=$$(cat $(VIEW_CHECK_OUT)/square/*.log | grep -c '^MISS'); \
	if [ $$status -ne 0 ]; then echo "views check: $$misses misses, or a step that could not run"; exit 1; fi; \
	echo "views check: the square derivative passes"

# The square's views with the tapeout base's abstract in place of its
# own, the 2:1 slot's LEF that a top of the first chip holds. Its die
# and pins then differ from the square's DEF, while the Liberty models,
# which are the square's, still pass.
VIEW_CHECK_BAD := $(VIEW_CHECK_OUT)/bad_square

check-views-fails: $(VIEW_CHECK_BASE)/final.def $(VIEW_CHECK_VIEWS)/tapeout/$(TOP).lef
	@rm -rf $(VIEW_CHECK_BAD) && mkdir -p $(VIEW_CHECK_BAD)/views
	@for file in $(abspath $(wildcard $(VIEW_CHECK_VIEWS)/square/*)); do ln -s $$file $(VIEW_CHECK_BAD)/views/; done
	@ln -sf $(abspath $(VIEW_CHECK_VIEWS)/tapeout/$(TOP).lef) $(VIEW_CHECK_BAD)/views/$(TOP).lef
	@$(call expect_failure,views,$(call check_revision_views,square,$(VIEW_CHECK_BASE),$(VIEW_CHECK_BAD)/views,constraints/func.sdc,,$(VIEW_CHECK_BAD)/run),$(VIEW_CHECK_BAD)/run/square_pins.log,^MISS  square LEF size 263.520 x 131.760 um)
	@grep -Eq "^MISS  square LEF pin shapes: [0-9]+ of 687 pins differ" $(VIEW_CHECK_BAD)/run/square_pins.log \
	  || { echo "the views check did not find the pins of the tapeout base's abstract off the square's"; exit 1; }
	@[ $$(cat $(VIEW_CHECK_BAD)/run/square_flat_*.log $(VIEW_CHECK_BAD)/run/square_model_*.log | grep -c '^views check: square [a-z]*_[A-Z]* passes') -eq 6 ] \
	  || { echo "the views check failed the square's own timing views in the bad case"; exit 1; }

else

# Release 1.0's revisions, or the tapeout revisions and the wide
# derivative's, whose base has its pins checked against release 1.0's
# abstract too. Their ECO revisions are both held to that abstract with
# the same shift, so their pins are equal.
ifeq ($(GRADE),tapeout)
VIEW_BASE_REVISION := tapeout
VIEW_ECO_REVISION  := tapeout_eco
VIEW_BASE_PINS     := $(VIEW_CHECK_VIEWS)/base/$(TOP).lef
else ifeq ($(GRADE),wide)
VIEW_BASE_REVISION := wide
VIEW_ECO_REVISION  := wide_eco
VIEW_BASE_PINS     := $(VIEW_CHECK_VIEWS)/base/$(TOP).lef
else
VIEW_BASE_REVISION := base
VIEW_ECO_REVISION  := eco
VIEW_BASE_PINS     :=
endif

check-views: $(VIEW_CHECK_BASE)/final.def $(VIEW_CHECK_ECO)/final.def
	@$(call check_revision_views,$(VIEW_BASE_REVISION),$(VIEW_CHECK_BASE),$(VIEW_CHECK_VIEWS)/$(VIEW_BASE_REVISION),constraints/func.sdc,$(VIEW_BASE_PINS),$(VIEW_CHECK_OUT)/$(VIEW_BASE_REVISION)); \
	base=$$?; \
	$(call check_revision_views,$(VIEW_ECO_REVISION),$(VIEW_CHECK_ECO),$(VIEW_CHECK_VIEWS)/$(VIEW_ECO_REVISION),eco/func.sdc,$(VIEW_CHECK_VIEWS)/base/$(TOP).lef,$(VIEW_CHECK_OUT)/$(VIEW_ECO_REVISION)); \
	eco=$$?; \
	misses=$$(cat $(VIEW_CHECK_OUT)/$(VIEW_BASE_REVISION)/*.log $(VIEW_CHECK_OUT)/$(VIEW_ECO_REVISION)/*.log | grep -c '^MISS'); \
	if [ $$base -ne 0 ] || [ $$eco -ne 0 ]; then echo "views check: $$misses misses, or a step that could not run"; exit 1; fi; \
	echo "views check: both revisions pass"

# The ECO's views with the base's LEF in place of its own. The ECO's
# north capture pins then stand 60 um west of where its DEF has them.
VIEW_CHECK_BAD := $(VIEW_CHECK_OUT)/bad

check-views-fails: $(VIEW_CHECK_ECO)/final.def
	@rm -rf $(VIEW_CHECK_BAD) && mkdir -p $(VIEW_CHECK_BAD)/views
	@for file in $(abspath $(wildcard $(VIEW_CHECK_VIEWS)/$(VIEW_ECO_REVISION)/*)); do ln -s $$file $(VIEW_CHECK_BAD)/views/; done
	@ln -sf $(abspath $(VIEW_CHECK_VIEWS)/$(VIEW_BASE_REVISION)/$(TOP).lef) $(VIEW_CHECK_BAD)/views/$(TOP).lef
	@$(call expect_failure,views,$(call check_revision_views,$(VIEW_ECO_REVISION),$(VIEW_CHECK_ECO),$(VIEW_CHECK_BAD)/views,eco/func.sdc,$(VIEW_CHECK_VIEWS)/base/$(TOP).lef,$(VIEW_CHECK_BAD)/run),$(VIEW_CHECK_BAD)/run/$(VIEW_ECO_REVISION)_pins.log,^MISS  $(VIEW_ECO_REVISION) LEF pin shapes: 257 of 687 pins differ)
	@grep -q "^MISS  $(VIEW_ECO_REVISION) north capture pins: 0 of 257 " $(VIEW_CHECK_BAD)/run/$(VIEW_ECO_REVISION)_pins.log \
	  || { echo "the views check did not find the north capture pins unmoved"; exit 1; }

endif

# ------------------------------------------------------------------
# Measured tables of the integration notes
# ------------------------------------------------------------------

# The same layouts and views as check-views, and the reports of the
# last sign-off runs. VIEW_TABLE_LABEL names them in the generated file.
.PHONY: integration-tables

ifeq ($(GRADE),square)

# The square derivative's tables, from its layout and views alone, stand
# after the revisions' in the same file and replace only its own
VIEW_TABLE_LABEL := the square layout in $(VIEW_CHECK_BASE), its views in $(VIEW_CHECK_VIEWS)

integration-tables: $(VIEW_CHECK_BASE)/final.def
	@export SFD_TABLE_LEVEL=square SFD_TABLE_VIEWS=$(VIEW_CHECK_VIEWS) SFD_TABLE_BASE_NAME=$(VIEW_BASE_REVISION) \
	        SFD_TABLE_FILE=doc/integration_tables.rst SFD_TABLE_LABEL="$(VIEW_TABLE_LABEL)"; \
	$(call check_layout,integration_tables,scripts/integration_tables.tcl,$(VIEW_CHECK_BASE)/final.def,$(VIEW_CHECK_OUT)/tables)

else

VIEW_TABLE_BASE_REPORT := build/signoff/sfd/report.json
VIEW_TABLE_ECO_REPORT  := build/signoff/sfd_eco/report.json
VIEW_TABLE_LABEL       := the layouts in $(VIEW_CHECK_BASE) and $(VIEW_CHECK_ECO), their views in $(VIEW_CHECK_VIEWS)

integration-tables: $(VIEW_CHECK_BASE)/final.def $(VIEW_CHECK_ECO)/final.def
	@export SFD_TABLE_ECO_DEF=$(VIEW_CHECK_ECO)/final.def SFD_TABLE_VIEWS=$(VIEW_CHECK_VIEWS) \
	        SFD_TABLE_BASE_NAME=$(VIEW_BASE_REVISION) SFD_TABLE_ECO_NAME=$(VIEW_ECO_REVISION) \
	        SFD_TABLE_BASE_REPORT=$(VIEW_TABLE_BASE_REPORT) SFD_TABLE_ECO_REPORT=$(VIEW_TABLE_ECO_REPORT) \
	        SFD_TABLE_FILE=doc/integration_tables.rst \
	        SFD_TABLE_LABEL="$(VIEW_TABLE_LABEL)"; \
	$(call check_layout,integration_tables,scripts/integration_tables.tcl,$(VIEW_CHECK_BASE)/final.def,$(VIEW_CHECK_OUT)/tables)

endif
