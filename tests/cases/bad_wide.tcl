# ==================================================================
# bad_wide.tcl : a placed wide layout that breaks four floorplan rules
# ==================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/placed.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc move_macro {name x} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no memory $name"
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x [lindex [$inst getLocation] 1]
  $inst setPlacementStatus FIRM
}

# Strip bank 0 moves flush with the core's west edge, in front of the
# west pins
move_macro {u_strip.g_bank\[0\].u_sram.u_macro} [$core xMin]

# The mask memory moves 8 sites east, back under a VDD strap alone
set mask [$block findInst u_tracker.u_mask.u_macro]
move_macro u_tracker.u_mask.u_macro [expr {[lindex [$mask getLocation] 0] + 432}]

# The record queue's memory is removed, so 15 memories remain
odb::dbInst_destroy [$block findInst u_queue.u_records.u_macro]

# The floorplan's count is raised by 2% of the core
set start [odb::dbDoubleProperty_find $block start_utilization]
$start setValue [expr {[$start getValue] + 0.02}]

write_db $build_dir/bad_wide.odb
