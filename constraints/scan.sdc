# ==================================================================
# scan.sdc : scan enable and chain ports
# ==================================================================

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                 scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                 scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_scan_clock [at_mean_arrival clk_core]
set pix_scan_clock [at_mean_arrival clk_pix]

# ------------------------------------------------------------------
# Chains 0 to 14, clk_core
# ------------------------------------------------------------------

set_input_delay  {*}$core_scan_clock -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_scan_clock -min 0            $core_scan_inputs
set_output_delay {*}$core_scan_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_scan_clock -min 0            $core_scan_outputs

# ------------------------------------------------------------------
# Chain 15, clk_pix
# ------------------------------------------------------------------

set_input_delay  {*}$pix_scan_clock -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$pix_scan_clock -min 0            [get_ports {scan_in[15]}]
set_output_delay {*}$pix_scan_clock -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$pix_scan_clock -min 0            [get_ports {scan_out[15]}]

# ------------------------------------------------------------------
# Scan enable, both domains
# ------------------------------------------------------------------

# Under one test clock (clocks.sdc) clk_pix is clk_core at its own port,
# so scan_en takes that one clock, counted from the clk_core registers'
# mean arrival. A second reference on clk_pix would time the same
# change from a point some 45 ps earlier at FF, which is not where the
# tester's edge lands.
set_input_delay {*}$core_scan_clock -max $scan_budget [get_ports scan_en] -add_delay
set_input_delay {*}$core_scan_clock -min 0            [get_ports scan_en] -add_delay
if {!([info exists one_test_clock] && $one_test_clock)} {
  set_input_delay {*}$pix_scan_clock  -max $scan_budget [get_ports scan_en] -add_delay
  set_input_delay {*}$pix_scan_clock  -min 0            [get_ports scan_en] -add_delay
}

# Where the layout flow leaves scan_en open in functional mode, it is
# timed to each domain's flops on that domain's clock. Its arrival on the
# other clock would fall under the crossing bound, so those paths are
# cut. The sign-off modes either hold scan_en constant or time it under
# one test clock with one reference, and there these paths do not exist.
if {[info exists scan_free] && $scan_free && !([info exists one_test_clock] && $one_test_clock)} {
  set_false_path -from [get_clocks clk_pix] -through [get_ports scan_en] -to [get_clocks clk_core]
  set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_pix]
}
