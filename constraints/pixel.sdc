# ==================================================================
# pixel.sdc : pixel and configuration stream, clk_pix
# ==================================================================

set pixel_inputs [get_ports {pixel_data[*] pixel_cfg pixel_last pixel_valid}]
set pixel_outputs [get_ports pixel_ready]
set pixel_clock [at_mean_arrival clk_pix]

set_input_delay  {*}$pixel_clock -max $pixel_budget $pixel_inputs
set_input_delay  {*}$pixel_clock -min 0             $pixel_inputs
set_output_delay {*}$pixel_clock -max $pixel_budget $pixel_outputs
set_output_delay {*}$pixel_clock -min 0             $pixel_outputs
