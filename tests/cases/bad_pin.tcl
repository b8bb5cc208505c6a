# ==================================================================
# bad_pin.tcl : a placed layout with one pin off the base's place
# ==================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/placed.odb

set block [ord::get_db_block]

# defect_valid moves one pin pitch (four M4 tracks) north on the east
# edge, a place that no other pin holds
set bpin [lindex [[$block findBTerm defect_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set pitch [expr {4 * [$layer getPitch]}]
set shape [list [$box xMin] [expr {[$box yMin] + $pitch}] [$box xMax] [expr {[$box yMax] + $pitch}]]
$bpin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$shape
$bpin setPlacementStatus FIRM

write_db $build_dir/bad_pin.odb
