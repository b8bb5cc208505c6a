# ==================================================================
# bad_vt.tcl : a layout with LVT cells swapped for SLVT to 30%
# ==================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(SFD_LAYOUT)

set block [ord::get_db_block]
set db    [ord::get_db]

set logic {}
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![llength [lsearch -all -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]]} {
    continue
  }
  lappend logic $inst
  if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
    incr slvt
  }
}

# Each swap keeps the cell's pins and function, so the netlist stays
set target  [expr {int(ceil(0.30 * [llength $logic]))}]
set swapped 0
foreach inst $logic {
  if {$slvt >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
    $inst swapMaster [$db findMaster $twin_name]
    incr slvt
    incr swapped
  }
}
puts "bad_vt: $swapped LVT cells swapped for SLVT, $slvt of [llength $logic] logic cells are SLVT"

write_db $::env(SFD_CHECKS)/bad_vt.odb
