# ==================================================================
# bad_floorplan.tcl : a placed layout that breaks two floorplan rules
# ==================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/placed.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]

# One transpose B macro moves up against the north edge, into the strip
# kept clear for the capture bus, and one strip macro is turned R90.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists raised] && [string match u_transpose_b.* $name] && [[$inst getMaster] isBlock]} {
    set raised $inst
  }
  if {![info exists turned] && [string match u_strip.* $name] && [[$inst getMaster] isBlock]} {
    set turned $inst
  }
}
$raised setPlacementStatus PLACED
$raised setLocation [lindex [$raised getLocation] 0] [expr {[$core yMax] - [[$raised getMaster] getHeight]}]
$raised setPlacementStatus FIRM
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setPlacementStatus FIRM

write_db $build_dir/bad_floorplan.odb
