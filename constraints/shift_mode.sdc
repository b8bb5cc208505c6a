# ==================================================================
# shift_mode.sdc : scan shift mode of every speed grade
# ==================================================================

# The grade's file sets crossing_bound first
set core_period 10000
set pix_period  10000
source constraints/clocks.sdc

# Scan enable is high while the chains shift. A grade whose file sets
# scan_enable_timed leaves it free instead, and its input delay below
# times each change of it at the scan flops and the clock gates.
if {!([info exists scan_enable_timed] && $scan_enable_timed)} {
  set_case_analysis 1 [get_ports scan_en]
}

# The resets are held inactive while the chains shift
set_case_analysis 1 [get_ports {rst_core_n rst_pix_n}]

# ------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------
# Port budgets, 30% of the shift period on every port
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set pixel_budget   3000
set defect_budget  3000
set capture_budget 3000
set scan_budget    3000
set reset_budget   3000

source constraints/pixel.sdc
source constraints/defect.sdc
source constraints/capture.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
