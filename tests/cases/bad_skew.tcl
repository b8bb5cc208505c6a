# ==================================================================
# bad_skew.tcl : a clock tree with one leaf buffer made weak
# ==================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(SFD_LAYOUT)

set block [ord::get_db_block]
set db    [ord::get_db]

# The tree's cell that drives the most flop clock pins
set loads {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
      dict incr loads [$driver getName]
    }
  }
}
if {![dict size $loads]} {
  error "no clock buffer drives a flop: the layout has no clock tree"
}
set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $loads] 0]
set inst [$block findInst $leaf]
set old  [[$inst getMaster] getName]

# The weak cell's pins lie elsewhere than the routed wires end, so the
# check reads the parasitics extracted before the swap
source $rc_file
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $::env(SFD_CHECKS)/bad_skew.spef

# The weakest hold buffer keeps the pins and the function of a buffer. An
# inverter keeps its polarity with the smallest inverter.
set weak [expr {[regexp {INV} $old] ? "INVxp33_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
$inst swapMaster [$db findMaster $weak]
puts "bad_skew: [string map {\\ {}} $leaf] ($old, [dict get $loads $leaf] flops) is now $weak"

write_db $::env(SFD_CHECKS)/bad_skew.odb
