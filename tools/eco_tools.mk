# ==================================================================
# eco_tools.mk : the router's allowances for the hand-off views
# ==================================================================

# write_timing_model leaves the exceptions with -to or -through out of
# the model and says so (LPN-0006). These are the clock-to-clock bounds
# of the crossings, which no port arc passes, so a model can only come
# out tighter than the layout.
VIEW_ALLOW := $(LAYOUT_ALLOW),LPN-0006
