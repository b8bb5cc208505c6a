# ==================================================================
# clocks.sdc : clocks, uncertainty and derates
# ==================================================================

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]

# In a mode where the tester drives one clock onto both clock ports, the
# grade's file sets one_test_clock, and clk_pix is that clock as seen at
# its own port: a clock of clk_core's family, in phase with it.
# Otherwise the two clocks are independent.
if {[info exists one_test_clock] && $one_test_clock} {
  create_generated_clock -name clk_pix -source [get_ports clk_core] -divide_by 1 [get_ports clk_pix]
} else {
  create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
}

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_pix]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_pix}]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set memories [get_lib_cells {*/fakeram_256x* */fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_32x46}]

# The memories have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories
