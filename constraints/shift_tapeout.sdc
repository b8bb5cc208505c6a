# ==================================================================
# shift_tapeout.sdc : scan shift mode of the 1.06 GHz tapeout revision
# ==================================================================

# One test clock drives both clock ports in shift, so scan_en is timed
# as an input of that clock family at every scan flop and clock gate, as
# in the 1.20 GHz grade's shift mode.
set crossing_bound    943
set one_test_clock    1
set scan_enable_timed 1
source constraints/shift_mode.sdc
