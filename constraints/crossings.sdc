# ==================================================================
# crossings.sdc : clock domain crossings and asynchronous resets
# ==================================================================

# ------------------------------------------------------------------
# clk_pix and clk_core
# ------------------------------------------------------------------

# Under one test clock (clocks.sdc) the two domains are in phase, and the
# paths between them are timed as any other, setup and hold.
if {!([info exists one_test_clock] && $one_test_clock)} {
  # The pixel FIFO's Gray pointers, words and reset copies cross between the
  # asynchronous clocks. Each path is bounded to one core period, so that no
  # pointer bit can arrive a whole sample later than the others.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]

  # Hold has no meaning between asynchronous clocks
  set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]
}

# ------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------

set reset_core_clock [at_mean_arrival clk_core]
set reset_pix_clock [at_mean_arrival clk_pix]

set_input_delay {*}$reset_core_clock -max $reset_budget [get_ports rst_core_n]
set_input_delay {*}$reset_core_clock -min 0             [get_ports rst_core_n]
set_input_delay {*}$reset_pix_clock  -max $reset_budget [get_ports rst_pix_n]
set_input_delay {*}$reset_pix_clock  -min 0             [get_ports rst_pix_n]

# Each reset is an asynchronous request taken by two-flop synchronizers in
# both domains. The bound keeps its copies within one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_pix_n}]

# The synchronizers settle a reset edge in any cycle, so it has no hold check
set_false_path -hold -from [get_ports {rst_core_n rst_pix_n}]
