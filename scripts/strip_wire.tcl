# ==================================================================
# strip_wire.tcl : wire length of the strip buffer's nets
# ==================================================================

source flow/settings.tcl

set layout $::env(SFD_LAYOUT)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}

# Half perimeter of the pins' box, over every signal net with a pin of
# the strip buffer's cells or memories
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set total 0.0
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set strip 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[string match u_strip.* [[$iterm getInst] getName]]} {
      set strip 1
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {!$strip || [llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set total [expr {$total + ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  incr count
}
puts [format "strip wire: %d nets of the strip buffer, half-perimeter length %.0f um" $count $total]
