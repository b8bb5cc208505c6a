# ==================================================================
# route.tcl : global route, repair, detailed route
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
read_db $build_dir/cts.odb

set scan_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_file
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set block [ord::get_db_block]
set stage_start [clock seconds]

# ------------------------------------------------------------------
# Pin access keep-outs
# ------------------------------------------------------------------

# A via onto a memory pin has a pad on the pin layer that reaches into
# the line-end keep-out of the memory's supply pins beside it. The cut
# layer above the pins and the routing layer above it are kept out over
# each pin column, widened by some tracks on both sides, so that every
# pin is entered along its own layer.
proc pin_column {inst} {
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getLocation]
  set column {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        if {![llength $column]} {
          set column [list [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lassign $column layer x0 y0 x1 y1
        set column [list $layer [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
                                [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
      }
    }
  }
  return $column
}

set keepouts 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [pin_column $inst] layer x0 y0 x1 y1
  set cut   [$layer getUpperLayer]
  set above [$cut getUpperLayer]
  set grid  [$block findTrackGrid $above]
  set reach [expr {$pin_keepout_tracks * ([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0])}]
  foreach kept [list $cut $above] {
    odb::dbObstruction_create $block $kept [expr {$x0 - $reach}] $y0 [expr {$x1 + $reach}] $y1
  }
  incr keepouts
}
puts "route: $keepouts memory pin columns kept free of the cut and routing layers above"

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Overflow from the total line of the final congestion report
proc global_overflow {log} {
  set total ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical all]} {
      set total $all
    }
  }
  if {$total eq ""} {
    error "the global route printed no congestion report"
  }
  return $total
}

utl::redirectStringBegin
global_route -congestion_report_file $build_dir/congestion.rpt -allow_congestion -verbose
set log [utl::redirectStringEnd]
puts $log
set overflow [global_overflow $log]
puts "route: global route overflow $overflow"
if {$overflow > 0} {
  write_db $build_dir/global_route.odb
  error "global route overflows on $overflow gcell edges, listed in $build_dir/congestion.rpt"
}

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
if {$vt_by_query} {
  source flow/vt.tcl
  set swapped [swap_to_slvt $vt_target $vt_ceiling $vt_rounds $vt_paths global_routing]
  puts "vt: $swapped cells to SLVT on the global routes"
}
repair_timing -setup -setup_margin $route_setup_margin {*}$repair_setup_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion.rpt

# The guides give the congestion map, where a level asks for one
if {$route_guides_kept} {
  write_guides $build_dir/route_guides.txt
}

check_placement -verbose
global_connect
set faults [supply_faults $block]
if {[llength $faults]} {
  error "[llength $faults] supply pins without a net, such as [lrange $faults 0 4]"
}
estimate_parasitics -global_routing
stage_summary global_route [expr {[clock seconds] - $stage_start}]

# Detailed routing costs far more than the global route, so it runs only
# on a design that is nearly met there.
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
if {$setup_slack < $route_setup_limit || $hold_slack < $route_hold_limit} {
  write_db $build_dir/global_route.odb
  error "timing at global route is too far from met for detailed routing: setup $setup_slack ps, hold $hold_slack ps"
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set antennas [check_antennas -report_file $build_dir/antenna_global.rpt]
puts "route: $antennas antenna violations on the global routes"

set detail_start [clock seconds]
detailed_route -output_drc $build_dir/route_drc.rpt -droute_time_limit $route_time_limit
set violations [finish_route]
puts "route: detailed route took [expr {[clock seconds] - $detail_start}] s"

set antennas [check_antennas -report_file $build_dir/antenna.rpt]
set opens [check_wiring]
puts "route: $violations router DRC violations, $antennas antenna violations, $opens wiring faults"

# The router's patches go with extraction, so the database is written first
write_db  $build_dir/routed.odb
write_def $build_dir/routed.def

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $build_dir/route_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $build_dir/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $build_dir/route_limits.txt
stage_summary route [expr {[clock seconds] - $stage_start}]
