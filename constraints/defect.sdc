# ==================================================================
# defect.sdc : defect record stream, clk_core
# ==================================================================

set defect_inputs [get_ports defect_ready]
set defect_outputs [get_ports {defect_data[*] defect_valid}]
set defect_clock [at_mean_arrival clk_core]

set_input_delay  {*}$defect_clock -max $defect_budget $defect_inputs
set_input_delay  {*}$defect_clock -min 0              $defect_inputs
set_output_delay {*}$defect_clock -max $defect_budget $defect_outputs
set_output_delay {*}$defect_clock -min 0              $defect_outputs
