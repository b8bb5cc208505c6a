# ==================================================================
# checks_tools.mk : the router behind the project's layout checks
# ==================================================================

# $(call check_layout,NAME,SCRIPT,LAYOUT,FOLDER) runs a check or a test
# case on a layout in laypnr, with its log in FOLDER, and prints the
# check's verdict lines. The script finds the layout in SFD_LAYOUT and
# writes what it makes into SFD_CHECKS.
check_layout = ( mkdir -p $(4) && \
                 SFD_BUILD=$(BUILD) SFD_TOP=$(TOP) SFD_THREADS=$(CHECK_THREADS) SFD_STAGE=$(1) \
                 SFD_GRADE_SETTINGS=$(GRADE_SETTINGS) SFD_OUTLINE_LEF=$(OUTLINE_LEF) \
                 SFD_HOOK=tools/pnr_hook.tcl SFD_LAYOUT=$(3) SFD_CHECKS=$(4) SFD_SPEF=$(SPEF) \
                 laypnr --no-guess --allow $(LAYOUT_ALLOW) -exit $(2) > $(4)/$(1).log 2>&1; \
                 status=$$?; grep -E "^(pass|MISS|info|[a-z]+ check:|bad_[a-z]+:)" $(4)/$(1).log; \
                 if [ $$status -ne 0 ] && ! grep -q "^[a-z]* check:" $(4)/$(1).log; then tail -3 $(4)/$(1).log; fi; \
                 exit $$status )
