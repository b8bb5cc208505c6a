# ==================================================================
# bad_square.tcl : a placed square layout that breaks three floorplan rules
# ==================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/placed.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# The die grows 20 um to the east, and one row there widens the core,
# so that the outline is no longer square and the floorplan's count is
# under 52% of the core found
set grow [expr {round(20.0 * $dbu)}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]]
set first [lindex [$block getRows] 0]
set site  [$first getSite]
set sites [expr {$grow / [$site getWidth]}]
lassign [$first getOrigin] row_x row_y
odb::dbRow_create $block bad_square_row $site [$core xMax] $row_y [$first getOrient] HORIZONTAL $sites [$site getWidth]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $grow}] [$core yMax]]

# The record queue's memory moves west into its pin channel, to just
# past a VDD strap of M7, so that no VDD strap stands over it
set queue [$block findInst {u_queue.u_records.u_macro}]
set box   [$queue getBBox]
set width [expr {[$box xMax] - [$box xMin]}]
set m7    [[$block getTech] findLayer M7]
set edges {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
      lappend edges [list [$wire xMin] [$wire xMax]]
    }
  }
}
set edges [lsort -integer -index 0 $edges]
set target ""
foreach edge $edges next [lrange $edges 1 end] {
  lassign $edge x0 x1
  if {$next eq ""} {
    break
  }
  set x [expr {(($x1 + 100) / [$site getWidth] + 1) * [$site getWidth]}]
  if {$x < [$box xMin] && $x > [$box xMin] - round(10.0 * $dbu) && $x + $width < [lindex $next 0]} {
    set target $x
  }
}
if {$target eq ""} {
  error "no place found for the queue memory between two VDD straps"
}
$queue setPlacementStatus PLACED
$queue setLocation $target [lindex [$queue getLocation] 1]
$queue setPlacementStatus FIRM

write_db $build_dir/bad_square.odb
