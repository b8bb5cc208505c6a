# ==================================================================
# func_fast.sdc : functional mode at 1.20 GHz
# ==================================================================

set core_period    833
set pix_period     1250
set crossing_bound 833
source constraints/func_mode.sdc

# Where the layout flow leaves scan enable open, its paths to the scan
# flops' SE pins and the clock gates' test enables are timed only so
# that the shift paths get hold repair. Functional mode holds scan_en
# low, and the grade's shift mode times its changes over the 10 ns
# period (shift_fast.sdc). A setup check at 833 ps made repair grow the
# enable's tree to 4,500 buffers, so it moves to the edge that ends one
# 10 ns shift period of each clock, the twelfth of clk_core and the
# eighth of clk_pix, and the hold check stays at the launch edge.
# Sign-off never sets scan_free.
if {[info exists scan_free] && $scan_free} {
  set_multicycle_path -setup 12 -from [get_ports scan_en] -to [get_clocks clk_core]
  set_multicycle_path -hold 11 -from [get_ports scan_en] -to [get_clocks clk_core]
  set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks clk_pix]
  set_multicycle_path -hold 7 -from [get_ports scan_en] -to [get_clocks clk_pix]
}
