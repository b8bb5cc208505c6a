# ==================================================================
# fast_eco_finish.tcl : checks and views of the changed grade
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
read_def $::env(SFD_ECO_SPLICED_DEF)

set scan_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_file

set block [ord::get_db_block]
set stage_start [clock seconds]

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_placement -verbose
set faults [supply_faults $block]
if {[llength $faults]} {
  error "[llength $faults] supply pins without a net, such as [lrange $faults 0 4]"
}
set opens [check_wiring]
if {$opens} {
  error "fast_eco_finish: $opens wiring faults"
}
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
set violations [drc_count $build_dir/final_drc.rpt]
puts "fast_eco_finish: $violations router DRC violations"
if {$violations} {
  error "fast_eco_finish: the changed layout has $violations router DRC violations"
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

write_db  $build_dir/final.odb
write_def $build_dir/final.def

set physical {}
foreach master [concat $fill_cells $tap_cell] {
  lappend physical $master
}
write_verilog -remove_cells $physical $build_dir/final.v

set inputs [open $build_dir/final_gds.txt w]
puts $inputs "tech $platform/KLayout/asap7.lyt"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $inputs "lef $lef"
}
foreach gds $cell_gds {
  puts $inputs "gds $gds"
}
puts $inputs "allow_empty $gds_allow_empty"
close $inputs

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $build_dir/final_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $build_dir/final_hold_paths.txt
stage_summary final [expr {[clock seconds] - $stage_start}]
