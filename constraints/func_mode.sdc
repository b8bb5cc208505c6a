# ==================================================================
# func_mode.sdc : functional mode of every speed grade
# ==================================================================

# The grade's file sets core_period, pix_period and crossing_bound first
source constraints/clocks.sdc

# The layout flow sets scan_free to leave scan enable open, so that
# shift paths get hold repair there too
if {!([info exists scan_free] && $scan_free)} {
  # Scan enable is low in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set pixel_budget   560
set defect_budget  380
set capture_budget 380
set scan_budget    380
set reset_budget   380

source constraints/pixel.sdc
source constraints/defect.sdc
source constraints/capture.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
