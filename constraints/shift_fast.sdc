# ==================================================================
# shift_fast.sdc : scan shift mode of the 1.20 GHz grade
# ==================================================================

# In shift the tester drives one 10 ns clock onto both clock ports, so
# the two domains are one clock family here (clocks.sdc). scan_en is
# then an input of that family with the shift port budget (scan.sdc),
# and its transition is timed for setup and hold at every scan flop's
# SE pin and every clock gate's test enable. Referenced to two
# asynchronous clocks, its 3.0 ns input delay would exceed the 833 ps
# bound on every path into the other domain.
set crossing_bound    833
set one_test_clock    1
set scan_enable_timed 1
source constraints/shift_mode.sdc
