# ==================================================================
# trim.tcl : hold repair on sign-off parasitics, routed database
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
read_db $::env(SFD_TRIM_SOURCE)

set scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SFD_TRIM_SDC)
source $rc_file
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set block [ord::get_db_block]
set stage_start [clock seconds]
set stage $::env(SFD_TRIM_STAGE)

# ------------------------------------------------------------------
# Sign-off parasitics
# ------------------------------------------------------------------

# New nets get estimates from their global routes, every other net the
# extracted file
remove_fillers
estimate_parasitics -global_routing
global_route -start_incremental
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SFD_TRIM_SPEF)
}
stage_summary ${stage}_start [expr {[clock seconds] - $stage_start}]

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# ------------------------------------------------------------------
# Hold repair with the clock tree held
# ------------------------------------------------------------------

set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend held [list $net [$net isDoNotTouch]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend held [list $inst [$inst isDoNotTouch]]
  }
}
foreach entry $held {
  [lindex $entry 0] setDoNotTouch 1
}

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $trim_hold_margin -hold_missed_only -skip_cell_moves
set_dont_use $hold_cells

foreach entry [lreverse $held] {
  lassign $entry object flag
  $object setDoNotTouch $flag
}

# ------------------------------------------------------------------
# Legal places for new and resized cells
# ------------------------------------------------------------------

foreach inst $locked {
  if {[lindex [dict get $start_cells [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } else {
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "$stage: $added cells added, $resized resized, $moved moved, [dict size $touched] nets touched"

# ------------------------------------------------------------------
# Routes of the touched nets
# ------------------------------------------------------------------

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/${stage}_congestion.rpt
global_connect
set faults [supply_faults $block]
if {[llength $faults]} {
  error "[llength $faults] supply pins without a net, such as [lrange $faults 0 4]"
}

detailed_route -output_drc $build_dir/${stage}_route_drc.rpt -droute_time_limit $route_time_limit
set antennas [check_antennas -report_file $build_dir/${stage}_antenna.rpt]
puts "$stage: $antennas antenna violations"
detailed_route -check_only -output_drc $build_dir/${stage}_drc.rpt
set violations [drc_count $build_dir/${stage}_drc.rpt]
puts "$stage: $violations router DRC violations"
if {$violations} {
  error "$violations router DRC violations are left, listed in $build_dir/${stage}_drc.rpt"
}

# The router's patches go with extraction, so the database is written first
write_db  $::env(SFD_TRIM_TARGET).odb
write_def $::env(SFD_TRIM_TARGET).def
stage_summary $stage [expr {[clock seconds] - $stage_start}]
