# ==================================================================
# Makefile : synthesis, layout and hand-off of the SFD channel
# ==================================================================

# GRADE=tapeout builds the 1.06 GHz tapeout revision of release 1.4, the
# base that sign-off judges, with its ECO revision, in the outline and on
# the pins of release 1.0's base. GRADE=fast builds the 1.20 GHz grade
# there too. GRADE=base builds release 1.0's base, whose abstract gives
# both that outline. `make tapeout-TARGET` is `make GRADE=tapeout TARGET`,
# and `make fast-TARGET` the same for the grade. GRADE=square builds the
# tapeout base in a square outline, and GRADE=wide the tapeout base with
# its strip buffer in four 256x128 memories, in release 1.0's outline.
GRADE ?= base

ifeq ($(GRADE),fast)
DESIGN         := design_fast.json
BUILD          := build/sfd_fast
FUNC_SDC       := constraints/func_fast.sdc
SHIFT_SDC      := constraints/shift_fast.sdc
GRADE_SETTINGS := flow/fast.tcl
SYNTH_BARRED   := *_ASAP7_75t_SL
OUTLINE_LEF    := build/views/base/sfd_top.lef
SIGNOFF_CONFIG := signoff/sfd_fast.toml
PICTURE        := doc/layout_fast.png
SPARE_PICTURE  := doc/spares_fast.png
PLACE_FILES    := flow/spares.tcl flow/spare_settings.tcl
else ifeq ($(GRADE),tapeout)
DESIGN         := design.json
BUILD          := build/sfd_tapeout
FUNC_SDC       := constraints/func.sdc
SHIFT_SDC      := constraints/shift_tapeout.sdc
GRADE_SETTINGS := flow/tapeout.tcl
SYNTH_BARRED   :=
OUTLINE_LEF    := build/views/base/sfd_top.lef
SIGNOFF_CONFIG := signoff/sfd.toml
PICTURE        := doc/layout.png
SPARE_PICTURE  := doc/spares.png
PLACE_FILES    := flow/spares.tcl flow/spare_settings.tcl
else ifeq ($(GRADE),square)
DESIGN         := design.json
BUILD          := build/sfd_sq
FUNC_SDC       := constraints/func.sdc
SHIFT_SDC      := constraints/shift_tapeout.sdc
GRADE_SETTINGS := flow/square.tcl
GRADE_INCLUDES := flow/tapeout.tcl
SYNTH_BARRED   :=
OUTLINE_LEF    :=
SIGNOFF_CONFIG := signoff/sfd_sq.toml
PICTURE        := doc/layout_sq.png
SPARE_PICTURE  := doc/spares_sq.png
PLACE_FILES    := flow/spares.tcl flow/spare_settings.tcl
else ifeq ($(GRADE),wide)
DESIGN         := design_wide.json
BUILD          := build/sfd_wide
FUNC_SDC       := constraints/func.sdc
SHIFT_SDC      := constraints/shift_tapeout.sdc
GRADE_SETTINGS := flow/wide.tcl
GRADE_INCLUDES := flow/tapeout.tcl
SYNTH_BARRED   :=
OUTLINE_LEF    := build/views/base/sfd_top.lef
SIGNOFF_CONFIG := signoff/sfd_wide.toml
PICTURE        := doc/layout_wide.png
SPARE_PICTURE  := doc/spares_wide.png
CONGESTION_MAP := doc/congestion_wide.png
PLACE_FILES    := flow/spares.tcl flow/spare_settings.tcl
MEMORIES       := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46
else ifeq ($(GRADE),base)
DESIGN         := design_release10.json
BUILD          := build/sfd
FUNC_SDC       := constraints/func.sdc
SHIFT_SDC      := constraints/shift.sdc
GRADE_SETTINGS :=
SYNTH_BARRED   :=
OUTLINE_LEF    :=
SIGNOFF_CONFIG :=
PICTURE        := build/sfd/layout.png
SPARE_PICTURE  :=
PLACE_FILES    :=
else
$(error GRADE is base, fast, tapeout, square or wide, not $(GRADE))
endif

# Memories whose views synthesis, layout and equivalence read
MEMORIES  ?= fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46
export SFD_MEMORIES := $(MEMORIES)

TOP       := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])' 2>/dev/null)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)
THREADS   := 8

# Defines of the design description reach synthesis, the equivalence
# reference and the project's own RTL simulations
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("defines") or []))' 2>/dev/null)
export SFD_RTL_DEFINES := $(RTL_DEFINES)

include tools/tools.mk

# OpenROAD's own extraction and timer, which sign-off uses too
OPEN_VERSION := $(shell openroad -version 2>/dev/null)

# $(call open_script,NAME,SCRIPT,ENVIRONMENT), OpenROAD with its own
# extraction and timer, where sign-off uses them too
open_script = start=$$(date +%s); \
              SFD_BUILD=$(BUILD) SFD_TOP=$(TOP) SFD_THREADS=$(THREADS) $(3) \
              openroad -no_init -threads $(THREADS) -exit $(2) > $(BUILD)/$(1).log 2>&1 \
              || { tail -20 $(BUILD)/$(1).log; exit 1; }; \
              echo $$(( $$(date +%s) - start )) > $(BUILD)/$(1).seconds

SDC_FILES  := $(FUNC_SDC) $(SHIFT_SDC) $(addprefix constraints/,func_mode.sdc shift_mode.sdc clocks.sdc pixel.sdc \
                defect.sdc capture.sdc scan.sdc crossings.sdc)
FLOW_FILES := flow/settings.tcl flow/measure.tcl flow/report.tcl flow/vt.tcl $(GRADE_SETTINGS) $(GRADE_INCLUDES) $(TOOL_FILES)
STAMP      := scripts/stamp.sh

fast-%:
	$(MAKE) GRADE=fast $*

tapeout-%:
	$(MAKE) GRADE=tapeout $*

square-%:
	$(MAKE) GRADE=square $*

wide-%:
	$(MAKE) GRADE=wide $*

.PHONY: synth floorplan place cts route repair finish ci-flow early check-floorplan check-floorplan-fails FORCE

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/scan.odb
place:     $(BUILD)/placed.odb
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/routed.odb
repair:    $(BUILD)/repaired.odb
finish:    $(BUILD)/final.gds $(PICTURE) $(SPARE_PICTURE) $(CONGESTION_MAP)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(DESIGN) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) /opt/signoff/sdc.tcl $(TOOL_FILES) -- $(TOP) $(SYNTH_VERSION) $(if $(SYNTH_BARRED),'$(SYNTH_BARRED)')

ifeq ($(GRADE),square)

# The square derivative takes the tapeout base's netlist. It is copied
# only when its content differs, and check-square-netlist synthesizes
# the derivative's own description to show that the two are equal.
$(BUILD)/synth.v: FORCE
	$(MAKE) GRADE=tapeout synth
	@mkdir -p $(@D)
	@cmp -s build/sfd_tapeout/synth.v $@ || cp build/sfd_tapeout/synth.v $@

.PHONY: check-square-netlist
check-square-netlist: $(BUILD)/synth.v
	@mkdir -p $(BUILD)/resynth
	$(call synthesize,$(BUILD)/resynth)
	@cmp $(BUILD)/resynth/synth.v build/sfd_tapeout/synth.v && \
	  echo "pass  the square derivative's description synthesizes to the tapeout base's netlist, byte for byte ($$(sha256sum $(BUILD)/resynth/synth.v | cut -c1-12))"

else

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call synthesize,$(BUILD))

endif

# ------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ------------------------------------------------------------------

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v $(OUTLINE_LEF) FORCE
	@$(STAMP) $@ $(BUILD)/synth.v $(OUTLINE_LEF) flow/floorplan.tcl $(FLOW_FILES) -- $(LAYOUT_VERSION)

# Release 1.0's abstract, which the floorplans of the grade and the
# tapeout revision follow, made in the base's own folders if it is
# missing. The floorplan's stamp holds its content, so a new abstract
# redoes their layouts.
ifneq ($(OUTLINE_LEF),)
$(OUTLINE_LEF):
	$(MAKE) GRADE=base BUILD=build/sfd PICTURE=build/sfd/layout.png $@
endif

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call layout,floorplan,flow/floorplan.tcl)

$(BUILD)/pdn.stamp: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call layout,pdn,flow/pdn.tcl)

$(BUILD)/scan.stamp: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/pdn.odb flow/scan_insert.tcl $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(call layout,scan_insert,flow/scan_insert.tcl)

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

$(BUILD)/place.stamp: $(BUILD)/scan.odb FORCE
	@$(STAMP) $@ $(BUILD)/scan.odb flow/place.tcl $(PLACE_FILES) $(SDC_FILES) $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(BUILD)/placed.odb: $(BUILD)/place.stamp
	$(call layout,place,flow/place.tcl)

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

$(BUILD)/cts.stamp: $(BUILD)/placed.odb FORCE
	@$(STAMP) $@ $(BUILD)/placed.odb flow/cts.tcl flow/report.tcl $(SDC_FILES) $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call layout,cts,flow/cts.tcl)

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

$(BUILD)/route.stamp: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts.odb flow/route.tcl flow/report.tcl $(SDC_FILES) $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(BUILD)/routed.odb: $(BUILD)/route.stamp
	$(call layout,route,flow/route.tcl)

# ------------------------------------------------------------------
# Last repair on the routed database
# ------------------------------------------------------------------

$(BUILD)/repair.stamp: $(BUILD)/routed.odb FORCE
	@$(STAMP) $@ $(BUILD)/routed.odb flow/repair.tcl flow/report.tcl $(SDC_FILES) $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(BUILD)/repaired.odb: $(BUILD)/repair.stamp
	$(call layout,repair,flow/repair.tcl)

# ------------------------------------------------------------------
# Hold repair on the parasitics that sign-off extracts
# ------------------------------------------------------------------

$(BUILD)/repaired_spef.stamp: $(BUILD)/repaired.odb FORCE
	@$(STAMP) $@ $(BUILD)/repaired.def flow/extract.tcl flow/settings.tcl -- $(OPEN_VERSION)

$(BUILD)/repaired.spef: $(BUILD)/repaired_spef.stamp
	$(call open_script,extract_repaired,flow/extract.tcl,SFD_EXTRACT_DEF=$(BUILD)/repaired.def SFD_EXTRACT_SPEF=$@)

$(BUILD)/trim.stamp: $(BUILD)/repaired.spef FORCE
	@$(STAMP) $@ $(BUILD)/repaired.odb $(BUILD)/repaired.spef flow/trim.tcl flow/report.tcl $(SDC_FILES) $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(BUILD)/trimmed.odb: $(BUILD)/trim.stamp
	( export SFD_TRIM_SOURCE=$(BUILD)/repaired.odb SFD_TRIM_SDC=$(FUNC_SDC) SFD_TRIM_SPEF=$(BUILD)/repaired.spef \
	         SFD_TRIM_STAGE=trim SFD_TRIM_TARGET=$(BUILD)/trimmed; $(call layout,trim,flow/trim.tcl) )

# ------------------------------------------------------------------
# Hold repair in shift, where the domains share one test clock
# ------------------------------------------------------------------

# The 1.20 GHz grade and the tapeout revision time scan_en and the paths
# between the domains in shift, and their trimmed layouts are repaired
# once more on the shift constraints. Release 1.0's base finishes from
# its functional trim alone.
ifneq ($(filter fast tapeout square wide,$(GRADE)),)
FINISH_INPUT := $(BUILD)/trimmed_shift.odb

$(BUILD)/trimmed_spef.stamp: $(BUILD)/trimmed.odb FORCE
	@$(STAMP) $@ $(BUILD)/trimmed.def flow/extract.tcl flow/settings.tcl -- $(OPEN_VERSION)

$(BUILD)/trimmed.spef: $(BUILD)/trimmed_spef.stamp
	$(call open_script,extract_trimmed,flow/extract.tcl,SFD_EXTRACT_DEF=$(BUILD)/trimmed.def SFD_EXTRACT_SPEF=$@)

$(BUILD)/trim_shift.stamp: $(BUILD)/trimmed.spef FORCE
	@$(STAMP) $@ $(BUILD)/trimmed.odb $(BUILD)/trimmed.spef flow/trim.tcl flow/report.tcl $(SDC_FILES) $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(BUILD)/trimmed_shift.odb: LAYOUT_ALLOW := $(SHIFT_LAYOUT_ALLOW)
$(BUILD)/trimmed_shift.odb: $(BUILD)/trim_shift.stamp
	( export SFD_TRIM_SOURCE=$(BUILD)/trimmed.odb SFD_TRIM_SDC=$(SHIFT_SDC) SFD_TRIM_SPEF=$(BUILD)/trimmed.spef \
	         SFD_TRIM_STAGE=trim_shift SFD_TRIM_TARGET=$(BUILD)/trimmed_shift; $(call layout,trim_shift,flow/trim.tcl) )
else
FINISH_INPUT := $(BUILD)/trimmed.odb
endif

# ------------------------------------------------------------------
# Leakage, on the parasitics that sign-off extracts
# ------------------------------------------------------------------

# The tapeout revision and its derivatives move logic cells with setup
# slack to spare up one threshold before fill
ifneq ($(filter tapeout square wide,$(GRADE)),)
FINISH_INPUT := $(BUILD)/leakage.odb

$(BUILD)/trimmed_shift_spef.stamp: $(BUILD)/trimmed_shift.odb FORCE
	@$(STAMP) $@ $(BUILD)/trimmed_shift.def flow/extract.tcl flow/settings.tcl -- $(OPEN_VERSION)

$(BUILD)/trimmed_shift.spef: $(BUILD)/trimmed_shift_spef.stamp
	$(call open_script,extract_trimmed_shift,flow/extract.tcl,SFD_EXTRACT_DEF=$(BUILD)/trimmed_shift.def SFD_EXTRACT_SPEF=$@)

$(BUILD)/leakage.stamp: $(BUILD)/trimmed_shift.spef FORCE
	@$(STAMP) $@ $(BUILD)/trimmed_shift.odb $(BUILD)/trimmed_shift.spef flow/leakage.tcl flow/report.tcl eco/func.sdc $(SDC_FILES) $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(BUILD)/leakage.odb: $(BUILD)/leakage.stamp
	( export SFD_LEAKAGE_SOURCE=$(BUILD)/trimmed_shift.odb SFD_LEAKAGE_SPEF=$(BUILD)/trimmed_shift.spef; \
	  $(call layout,leakage,flow/leakage.tcl) )
endif

# ------------------------------------------------------------------
# Fill, final views, GDS and picture
# ------------------------------------------------------------------

$(BUILD)/finish.stamp: $(FINISH_INPUT) FORCE
	@$(STAMP) $@ $(FINISH_INPUT) flow/finish.tcl flow/report.tcl $(SDC_FILES) $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(BUILD)/final.odb: $(BUILD)/finish.stamp
	$(call layout,finish,flow/finish.tcl)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds_merge.py
	$(call merge_gds,$(BUILD)/final.def,$(BUILD)/final_gds.txt,$@)

$(PICTURE): $(BUILD)/final.odb flow/picture.tcl
	$(call picture,flow/picture.tcl,$@)

# The grade's spare clusters over its placed cells and memories
CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach memory,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)

ifneq ($(SPARE_PICTURE),)
$(SPARE_PICTURE): $(BUILD)/final.odb scripts/spare_picture.py
	python3 scripts/spare_picture.py $(BUILD)/final.def $@ $(CELL_LEFS)
endif

# Demand of the global route's guides on the tracks of each gcell
ifneq ($(CONGESTION_MAP),)
$(CONGESTION_MAP): $(BUILD)/routed.odb scripts/congestion_map.py scripts/spare_picture.py
	python3 scripts/congestion_map.py $(BUILD)/route_guides.txt $(BUILD)/routed.def $@ $(CELL_LEFS) | tee $(BUILD)/congestion_map.txt
endif

# ------------------------------------------------------------------
# Final timing, one mode and corner a session
# ------------------------------------------------------------------

# $(call final_timing,FOLDER,FUNC_SDC): FOLDER/timing/MODE_CORNER.txt
define final_timing
$(1)/final_spef.stamp: $(1)/final.odb FORCE
	@$$(STAMP) $$@ $(1)/final.def flow/extract.tcl flow/settings.tcl -- $$(OPEN_VERSION)

$(1)/final.spef: $(1)/final_spef.stamp
	$$(call open_script,extract_final,flow/extract.tcl,SFD_EXTRACT_DEF=$(1)/final.def SFD_EXTRACT_SPEF=$$@)

$(1)/timing/%.txt: $(1)/final.spef flow/timing.tcl $$(SDC_FILES) $(2)
	@mkdir -p $$(@D)
	$$(call open_script,timing/$$*,flow/timing.tcl,SFD_TIMING_DEF=$(1)/final.def SFD_TIMING_SPEF=$(1)/final.spef \
	  SFD_TIMING_SDC=$$(if $$(filter func_%,$$*),$(2),$$(SHIFT_SDC)) SFD_TIMING_CORNER=$$(word 2,$$(subst _, ,$$*)) SFD_TIMING_REPORT=$$@ \
	  SFD_TIMING_UNITS=$$(if $$(filter func_SS,$$*),$(1)/timing/func_SS_units.txt))

$(1)/%: private BUILD := $(1)
endef

$(eval $(call final_timing,$(BUILD),$(FUNC_SDC)))

TIMING_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(1)/timing/$(mode)_$(corner).txt))

.PHONY: timing
timing: $(call TIMING_REPORTS,$(BUILD))
	@for report in $^; do echo "$$report: $$(sed -n 2p $$report)"; done

# Worst setup slack at SS by capturing unit, on sign-off's extraction
.PHONY: unit-slack
unit-slack: $(BUILD)/timing/unit_slack_SS.txt
	@cat $<

$(BUILD)/timing/unit_slack_SS.txt: $(BUILD)/final.spef scripts/unit_slack.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	$(call open_script,unit_slack,scripts/unit_slack.tcl,SFD_TIMING_DEF=$(BUILD)/final.def SFD_TIMING_SPEF=$(BUILD)/final.spef SFD_TIMING_REPORT=$@)

# The base layout timed at the 1.20 GHz grade's clock, with its failing
# ends by unit
.PHONY: timing-at-fast
timing-at-fast: build/sfd/timing/at_fast_SS.txt
	@sed -n 2p $<; cat build/sfd/timing/at_fast_SS_units.txt

build/sfd/timing/at_fast_SS.txt: build/sfd/final.spef flow/timing.tcl $(SDC_FILES) constraints/func_fast.sdc
	@mkdir -p $(@D)
	$(call open_script,timing/at_fast_SS,flow/timing.tcl,SFD_TIMING_DEF=build/sfd/final.def SFD_TIMING_SPEF=build/sfd/final.spef \
	  SFD_TIMING_SDC=constraints/func_fast.sdc SFD_TIMING_CORNER=SS SFD_TIMING_REPORT=$@ SFD_TIMING_UNITS=build/sfd/timing/at_fast_SS_units.txt)

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check-floorplan: $(BUILD)/placed.odb
	@$(call layout_check,check_floorplan,scripts/check_floorplan.tcl,$(BUILD)/placed.odb)

ifeq ($(GRADE),wide)

# The check must fail on a layout with one pin moved off the base's
# place, and on one that breaks the derivative's memory count, pin
# clearance, M7 pair and utilization rules
check-floorplan-fails: $(BUILD)/placed.odb
	$(call layout,bad_pin,tests/cases/bad_pin.tcl)
	@$(call expect_failure,floorplan,$(call layout_check,check_bad_pin,scripts/check_floorplan.tcl,$(BUILD)/bad_pin.odb),$(BUILD)/check_bad_pin.log,^floorplan check: 1 misses)
	@grep -q '^MISS  [0-9]* pins of $(notdir $(OUTLINE_LEF)), 1 moved or reshaped defect_valid,' $(BUILD)/check_bad_pin.log || \
	  { echo "the floorplan check missed the moved pin"; exit 1; }
	$(call layout,bad_wide,tests/cases/bad_wide.tcl)
	@$(call expect_failure,floorplan,$(call layout_check,check_bad_wide,scripts/check_floorplan.tcl,$(BUILD)/bad_wide.odb),$(BUILD)/check_bad_wide.log,^floorplan check: [0-9]+ misses)
	@for miss in '^MISS  15 macros, 16 planned' '^MISS  west pins clear of the memories' '^MISS  an M7 VDD and VSS strap over every memory' \
	             '^MISS  starting utilization'; do \
	  grep -q "$$miss" $(BUILD)/check_bad_wide.log || { echo "the floorplan check missed: $$miss"; exit 1; }; done

else ifneq ($(OUTLINE_LEF),)

# The check must fail on a layout with one pin moved off the base's place
check-floorplan-fails: $(BUILD)/placed.odb
	$(call layout,bad_pin,tests/cases/bad_pin.tcl)
	@$(call expect_failure,floorplan,$(call layout_check,check_bad_pin,scripts/check_floorplan.tcl,$(BUILD)/bad_pin.odb),$(BUILD)/check_bad_pin.log,^floorplan check: 1 misses)
	@grep -q '^MISS  [0-9]* pins of $(notdir $(OUTLINE_LEF)), 1 moved or reshaped defect_valid,' $(BUILD)/check_bad_pin.log || \
	  { echo "the floorplan check missed the moved pin"; exit 1; }

else ifeq ($(GRADE),square)

# The check must fail on a layout whose die is widened off the square
# and the target utilization, and whose queue memory has moved from
# under its M7 pair
check-floorplan-fails: $(BUILD)/placed.odb
	$(call layout,bad_square,tests/cases/bad_square.tcl)
	@$(call expect_failure,floorplan,$(call layout_check,check_bad_square,scripts/check_floorplan.tcl,$(BUILD)/bad_square.odb),$(BUILD)/check_bad_square.log,^floorplan check: [0-9]+ misses)
	@for miss in '^MISS  outline .*, square' '^MISS  starting utilization' '^MISS  an M7 VDD and VSS strap over every memory'; do \
	  grep -q "$$miss" $(BUILD)/check_bad_square.log || { echo "the floorplan check missed: $$miss"; exit 1; }; done

else

# The check must fail on a layout with a macro moved into the north strip
check-floorplan-fails: $(BUILD)/placed.odb
	$(call layout,bad_floorplan,tests/cases/bad_floorplan.tcl)
	@$(call expect_failure,floorplan,$(call layout_check,check_bad_floorplan,scripts/check_floorplan.tcl,$(BUILD)/bad_floorplan.odb),$(BUILD)/check_bad_floorplan.log,^floorplan check: [0-9]+ misses)
	@grep -q '^MISS  no macro within 20 um of the north edge' $(BUILD)/check_bad_floorplan.log || \
	  { echo "the floorplan check missed the macro moved into the north strip"; exit 1; }

endif

ci-flow: check-floorplan

early: $(BUILD)/placed.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out build/signoff/$(notdir $(basename $(SIGNOFF_CONFIG))).early -j 4

FORCE:

# ------------------------------------------------------------------
# Equivalence of the placed netlist, and the landing checks
# ------------------------------------------------------------------

include tools/equiv.mk

$(BUILD)/equiv/netlist.v: $(BUILD)/placed.odb scripts/export_netlist.tcl
	@$(call export_netlist,$(BUILD)/placed.odb,$@)

.PHONY: equiv ci
equiv: $(BUILD)/equiv/netlist.v
	@$(call equivalence,$(BUILD)/equiv/netlist.v,$(BUILD)/stages,$(BUILD)/equiv/run)

ci:
	scripts/ci.sh

# Both revisions from a clean build to their sign-off verdicts, with the
# project's own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh

# ------------------------------------------------------------------
# The project's own checks, the ECO revision and the hand-off views
# ------------------------------------------------------------------

include checks.mk
include power_checks.mk
include eco.mk
include fast_eco.mk
include fast_eco_checks.mk
include views.mk
