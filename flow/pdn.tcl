# ==================================================================
# pdn.tcl : power grid from rails to the M7 supply pins
# ==================================================================

source flow/settings.tcl
source flow/measure.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/floorplan.odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------

# M5 straps over each macro cross its M4 supply pins and meet the M6
# straps of the core grid above. The core straps stop closer to the
# macro than the rows do, so that the last rail still meets a strap.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [expr {$macro_halo / 2.0}]
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_m5_strap width] \
  -spacing [dict get $macro_m5_strap spacing] -pitch [dict get $macro_m5_strap pitch] \
  -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set block [ord::get_db_block]
set faults [supply_faults $block]
if {[llength $faults]} {
  error "[llength $faults] supply pins without a net, such as [lrange $faults 0 4]"
}

# ------------------------------------------------------------------
# Free tracks for the capture bus move
# ------------------------------------------------------------------

# The moved north span is reached through the strip along the north
# edge between the two spans, on the horizontal layers M4 and M6.
set die_height [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
set strip_x0 [[odb::dbDoubleProperty_find $block capture_x0] getValue]
set strip_x1 [expr {[[odb::dbDoubleProperty_find $block capture_x1] getValue] + $eco_shift}]
if {$north_keepout > 0} {
  set free 0
  foreach layer {M4 M6} {
    set count [free_tracks $block $layer $strip_x0 [expr {$die_height - $north_keepout}] $strip_x1 $die_height]
    puts "pdn: $count free $layer tracks in the north strip"
    incr free $count
  }
  puts "pdn: $free free tracks for the $free_track_need nets of the moved capture span"
} else {
  # A level without the move counts the tracks that cross the span from
  # west to east over the core's height
  set core [$block getCoreArea]
  set dbu  [$block getDbUnitsPerMicron]
  foreach layer {M4 M6} {
    set count [free_tracks $block $layer $strip_x0 [expr {[$core yMin] / double($dbu)}] $strip_x1 [expr {[$core yMax] / double($dbu)}]]
    puts "pdn: $count free $layer tracks across the capture span"
  }
}

# ------------------------------------------------------------------
# Pin access over the westmost memory
# ------------------------------------------------------------------

# Where memories stand in front of the pins, the pins' wires cross the
# westmost memory on M5 and M6 and pass west of it on M5
if {"west" in $pin_clearance_edges} {
  set dbu [$block getDbUnitsPerMicron]
  set west ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ($west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin])} {
      set west $inst
    }
  }
  set box [$west getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] x0 y0 x1 y1
  foreach layer {M5 M6} {
    puts "pdn: [free_tracks $block $layer $x0 $y0 $x1 $y1] free $layer tracks over [string map {\\ {}} [$west getName]]"
  }
  puts "pdn: [free_tracks $block M5 0.0 $y0 $x0 $y1] free M5 tracks between the west edge and it"
}

write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
