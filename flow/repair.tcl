# ==================================================================
# repair.tcl : last timing repair on the routed database
# ==================================================================

source flow/settings.tcl
source flow/measure.tcl
source flow/report.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners SS FF
foreach corner {SS FF} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/routed.odb

set scan_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set stage_start [clock seconds]

# ------------------------------------------------------------------
# Extracted timing before repair
# ------------------------------------------------------------------

set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
stage_summary routed [expr {[clock seconds] - $stage_start}]

# ------------------------------------------------------------------
# Repair, routing and extraction in rounds
# ------------------------------------------------------------------

# The margins cover the gap between this timer and the sign-off one,
# which read hold at a memory input 1.2 ps and then 3.6 ps worse than
# this extraction, mostly by the memory's clock latency.
set setup_args {}
if {[llength $repair_setup_options]} {
  set setup_args [list -repair_args $repair_setup_options]
}
unset_dont_use $hold_cells
repair_routed_timing -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin \
  -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_time_limit $route_time_limit] {*}$setup_args
set_dont_use $hold_cells

finish_route
check_placement -verbose
global_connect
set faults [supply_faults $block]
if {[llength $faults]} {
  error "[llength $faults] supply pins without a net, such as [lrange $faults 0 4]"
}
detailed_route -check_only -output_drc $build_dir/repair_drc.rpt
puts "repair: [drc_count $build_dir/repair_drc.rpt] router DRC violations, [check_wiring] wiring faults"

# The router's patches go with extraction, so the database is written first
write_db  $build_dir/repaired.odb
write_def $build_dir/repaired.def

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $rules -for_timing
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $build_dir/repair_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $build_dir/repair_hold_paths.txt
stage_summary repair [expr {[clock seconds] - $stage_start}]
