# ==================================================================
# tools.mk : the tool behind each step and how it is called
# ==================================================================

# ------------------------------------------------------------------
# Versions, which join every stage's stamp
# ------------------------------------------------------------------

SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
TOOL_FILES     := tools/tools.mk tools/pnr_hook.tcl

# ------------------------------------------------------------------
# Synthesis: gatesyn with tools/synth.tcl
# ------------------------------------------------------------------

# $(call synthesize,FOLDER), with the grade's functional SDC
synthesize = start=$$(date +%s); \
             SFD_SYNTH_BARRED='$(SYNTH_BARRED)' gatesyn tools/synth.tcl $(1) $(TOP) $(THREADS) $(FUNC_SDC) $(RTL_FILES) > $(1)/synth.log 2>&1 \
             || { tail -20 $(1)/synth.log; exit 1; }; \
             echo $$(( $$(date +%s) - start )) > $(1)/synth.seconds

# ------------------------------------------------------------------
# Layout: laypnr running the OpenROAD Tcl of flow/
# ------------------------------------------------------------------

# Under --no-guess a constraint that matches nothing, or anything else
# that laypnr would drop or guess, ends the run with an error. The codes
# allowed are about the kit's Liberty: the memories' one typical view is
# read for both corners (STA-1140), some FF cells lack arcs of their SS
# twins (STA-1122), and reports without a corner take SS (STA-1556).
LAYOUT_ALLOW := STA-1140,STA-1122,STA-1556

# Under one test clock in shift, clk_pix is a clock generated from
# clk_core on a port that clk_core does not reach, which laypnr reports
# as STA-1062. Its waveform is clk_core's, with no source latency, as in
# sign-off's timer.
SHIFT_LAYOUT_ALLOW := $(LAYOUT_ALLOW),STA-1062

# The grade's metal-only change is routed in a session without Liberty
# or constraints, where global_route reports the missing timer as
# GRT-0300 and GRT-0301 even with critical nets at 0.
ECO_ROUTE_LAYOUT_ALLOW := $(LAYOUT_ALLOW),GRT-0300,GRT-0301

# $(call layout,STAGE,SCRIPT), with its log and seconds in the build folder
layout = start=$$(date +%s); \
         SFD_BUILD=$(BUILD) SFD_TOP=$(TOP) SFD_THREADS=$(THREADS) SFD_STAGE=$(1) SFD_HOOK=tools/pnr_hook.tcl \
         SFD_GRADE_SETTINGS=$(GRADE_SETTINGS) SFD_OUTLINE_LEF=$(OUTLINE_LEF) \
         laypnr --no-guess --allow $(LAYOUT_ALLOW) -exit $(2) > $(BUILD)/$(1).log 2>&1 \
         || { tail -20 $(BUILD)/$(1).log; exit 1; }; \
         echo $$(( $$(date +%s) - start )) > $(BUILD)/$(1).seconds

# The same for a check that reads a layout given in SFD_LAYOUT
# $(call layout_check,NAME,SCRIPT,LAYOUT)
layout_check = ( SFD_BUILD=$(BUILD) SFD_TOP=$(TOP) SFD_THREADS=$(THREADS) SFD_STAGE=$(1) SFD_HOOK=tools/pnr_hook.tcl \
               SFD_GRADE_SETTINGS=$(GRADE_SETTINGS) SFD_OUTLINE_LEF=$(OUTLINE_LEF) \
               SFD_LAYOUT=$(3) laypnr --no-guess -exit $(2) > $(BUILD)/$(1).log 2>&1; \
               status=$$?; grep -E "^(pass|MISS|info|floorplan check)" $(BUILD)/$(1).log; \
               if [ $$status -ne 0 ]; then tail -3 $(BUILD)/$(1).log; fi; exit $$status )

# ------------------------------------------------------------------
# GDS merge (KLayout) and picture (OpenROAD, which draws offscreen)
# ------------------------------------------------------------------

# $(call merge_gds,DEF,INPUTS,GDS)
merge_gds = start=$$(date +%s); \
            klayout -zz -r flow/gds_merge.py -rd design=$(1) -rd inputs=$(2) -rd out=$(3) > $(BUILD)/gds.log 2>&1 \
            || { tail -20 $(BUILD)/gds.log; exit 1; }; \
            echo $$(( $$(date +%s) - start )) > $(BUILD)/gds.seconds

# $(call picture,SCRIPT,PNG)
picture = SFD_BUILD=$(BUILD) SFD_TOP=$(TOP) SFD_THREADS=$(THREADS) SFD_PICTURE=$(2) QT_QPA_PLATFORM=offscreen \
          SFD_GRADE_SETTINGS=$(GRADE_SETTINGS) SFD_OUTLINE_LEF=$(OUTLINE_LEF) \
          openroad -no_init -exit $(1) > $(BUILD)/picture.log 2>&1 \
          || { tail -20 $(BUILD)/picture.log; exit 1; }

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

SIGNOFF := signoff
