# ==================================================================
# capture.sdc : capture bus, south in and north out, clk_core
# ==================================================================

set capture_inputs [get_ports {cap_in_data[*] cap_in_valid}]
set capture_outputs [get_ports {cap_out_data[*] cap_out_valid}]
set capture_clock [at_mean_arrival clk_core]

set_input_delay  {*}$capture_clock -max $capture_budget $capture_inputs
set_input_delay  {*}$capture_clock -min 0               $capture_inputs
set_output_delay {*}$capture_clock -max $capture_budget $capture_outputs
set_output_delay {*}$capture_clock -min 0               $capture_outputs
