# ==================================================================
# Makefile : synthesis, floorplan and placement of the SFD channel
# ==================================================================

DESIGN    := design.json
TOP       := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])' 2>/dev/null)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)
BUILD     := build/sfd
THREADS   := 8

include tools/tools.mk

SDC_FILES  := $(wildcard constraints/*.sdc)
FLOW_FILES := flow/settings.tcl flow/measure.tcl $(TOOL_FILES)
STAMP      := scripts/stamp.sh

.PHONY: synth floorplan place ci-flow early check-floorplan check-floorplan-fails FORCE

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/scan.odb
place:     $(BUILD)/placed.odb

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(DESIGN) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) /opt/signoff/sdc.tcl $(TOOL_FILES) -- $(TOP) $(SYNTH_VERSION)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call synthesize,$(BUILD))

# ------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ------------------------------------------------------------------

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_FILES) -- $(LAYOUT_VERSION)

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
	@$(STAMP) $@ $(BUILD)/scan.odb flow/place.tcl $(SDC_FILES) $(FLOW_FILES) -- $(LAYOUT_VERSION)

$(BUILD)/placed.odb: $(BUILD)/place.stamp
	$(call layout,place,flow/place.tcl)

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check-floorplan: $(BUILD)/placed.odb
	@$(call layout_check,check_floorplan,scripts/check_floorplan.tcl,$(BUILD)/placed.odb)

# The check must fail on a layout with a macro moved into the north strip
check-floorplan-fails: $(BUILD)/placed.odb
	$(call layout,bad_floorplan,tests/cases/bad_floorplan.tcl)
	@if $(call layout_check,check_bad_floorplan,scripts/check_floorplan.tcl,$(BUILD)/bad_floorplan.odb); then \
	  echo "the floorplan check passed a bad layout"; exit 1; \
	else \
	  echo "the floorplan check failed the bad layout, as it should"; \
	fi

ci-flow: check-floorplan

early: $(BUILD)/placed.odb
	$(SIGNOFF) run signoff/sfd.toml --early $(BUILD)/placed.def --out build/signoff/sfd.early -j 4

FORCE:
