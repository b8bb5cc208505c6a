# ==================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==================================================================

source flow/settings.tcl
source flow/measure.tcl

set layout [expr {[info exists ::env(SFD_LAYOUT)] ? $::env(SFD_LAYOUT) : "$build_dir/placed.odb"}]
if {![file readable $layout]} {
  error "cannot read $layout"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $layout

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc verdict {ok text} {
  global misses
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
}

# Shapes of an abstract's supply pins: {net {layer x0 y0 x1 y1} ...}, in
# microns
proc lef_supply_shapes {file} {
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  set shapes {}
  set port ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set port [lindex $words 1]
        set use ""
        set layer ""
      }
      USE {
        set use [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$port ne "" && $use in {POWER GROUND}} {
          dict lappend shapes $port [list $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {[lindex $words 1] eq $port} {
          set port ""
        }
      }
    }
  }
  return $shapes
}

proc property {name} {
  global block
  set found [odb::dbDoubleProperty_find $block $name]
  if {$found eq "NULL"} {
    error "the database records no $name"
  }
  return [$found getValue]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

set ratio [expr {$die_width / $die_height}]
if {$aspect_ratio == 1.0} {
  # A square: die and core each within one row pitch of square
  set row_pitch [expr {[[lindex [$block getRows] 0] getSite] eq "NULL" ? 0.27 : [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set core_width  [expr {[$core dx] / double($dbu)}]
  set core_height [expr {[$core dy] / double($dbu)}]
  verdict [expr {abs($die_width - $die_height) <= $row_pitch + 1e-6 && abs($core_width - $core_height) <= $row_pitch + 1e-6}] \
    [format "outline %.3f x %.3f um, core %.3f x %.3f um, square within one row pitch (%.3f um)" \
       $die_width $die_height $core_width $core_height $row_pitch]
} else {
  verdict [expr {abs($ratio - $aspect_ratio) < 0.005 && $die_width > $die_height}] \
    [format "outline %.3f x %.3f um, %.4f:1, long edges north and south" $die_width $die_height $ratio]
}

# A grade in an existing outline has the utilization that its netlist
# gives there, unless its settings hold it to the target
set start [property start_utilization]
# A square outline divides the floorplan's count by the core found here
if {$aspect_ratio == 1.0} {
  set start [expr {[property start_area] / $core_area}]
  puts [format "info  cells with scan and memories %.1f um2 over a core of %.1f um2" [property start_area] $core_area]
}
if {$outline_lef eq "" || ([info exists start_utilization_checked] && $start_utilization_checked)} {
  verdict [expr {abs($start - $target_utilization) < 0.005}] \
    [format "starting utilization %.2f%% with scan, target %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
} else {
  puts [format "info  starting utilization %.2f%% with scan in the outline of %s" [expr {100 * $start}] [file tail $outline_lef]]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "info  placed utilization %.2f%% of the core, cells, taps and macros" [expr {100 * $cell_area / $core_area}]]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set keepout_x0 [expr {$capture_start * $die_width}]
set keepout_x1 [expr {$keepout_x0 + $capture_span + $eco_shift}]
set keepout_y0 [expr {$die_height - $north_keepout}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == $memory_count}] "[llength $macros] macros, $memory_count planned"

set faults [macro_faults $block]
verdict [expr {![llength $faults]}] "macros upright, fixed on the grid, inside the core, apart [lrange $faults 0 5]"

# A VDD and a VSS strap of M7 stand wholly over every memory, so that
# its current reaches the supply pins without running along M6
set m7 [$tech findLayer M7]
set lone {}
foreach inst $macros {
  set box [$inst getBBox]
  set over {}
  foreach net_name {VDD VSS} {
    set count 0
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $m7 && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
              && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
            incr count
          }
        }
      }
    }
    lappend over $count
  }
  if {[lindex $over 0] == 0 || [lindex $over 1] == 0} {
    lappend lone "[string map {\\ {}} [$inst getName]] ($over)"
  }
}
if {[info exists memory_strap_pairs] && $memory_strap_pairs} {
  verdict [expr {![llength $lone]}] "an M7 VDD and VSS strap over every memory [lrange $lone 0 3]"
} else {
  puts "info  memories without a whole M7 VDD and VSS strap over them: [llength $lone] [lrange $lone 0 3]"
}

set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] > $keepout_x0 * $dbu && [$box xMin] < $keepout_x1 * $dbu && [$box yMax] > $keepout_y0 * $dbu} {
    lappend intruders [string map {\\ {}} [$inst getName]]
  }
}
verdict [expr {![llength $intruders]}] \
  [format "no macro within %.0f um of the north edge over x %.2f .. %.2f um %s" $north_keepout $keepout_x0 $keepout_x1 $intruders]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    return none
  }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc expected_side {name} {
  global pin_groups core_chains
  if {[regexp {^cap_in_} $name]} { return south }
  if {[regexp {^cap_out_} $name]} { return north }
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind chain] && $chain < $core_chains} { return east }
  foreach group $pin_groups {
    foreach pattern [lindex $group 2] {
      if {[name_matches $pattern $name]} {
        return [lindex $group 0]
      }
    }
  }
  return unknown
}

set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  if {$side ne [expected_side [$bterm getName]]} {
    lappend wrong "[$bterm getName] ($side)"
  }
}
verdict [expr {![llength $wrong]}] "every signal pin on its side [lrange $wrong 0 5]"

# Pins clear of a memory that stands within the halo of the core edge
# behind them, on the edges where a level moves its memories in front of
# pins that it takes from an abstract
if {[llength $pin_clearance_edges]} {
  set faults {}
  foreach fault [pin_clearance_faults $block $macro_halo] {
    lassign $fault port side gap
    if {$side in $pin_clearance_edges} {
      lappend faults $fault
    } else {
      puts [format "info  %s on the %s edge stands %.3f um in front of a memory" $port $side $gap]
    }
  }
  verdict [expr {![llength $faults]}] "$pin_clearance_edges pins clear of the memories by $macro_halo um [lrange $faults 0 3]"
}

# Die and every signal pin of a grade against the abstract it must fit,
# in database units
if {$outline_lef ne ""} {
  lassign [lef_abstract $outline_lef] lef_width lef_height lef_pins
  set same_die [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == round($lef_width * $dbu)
                      && [$die yMax] == round($lef_height * $dbu)}]
  verdict $same_die [format "die %.3f x %.3f um, %s %.3f x %.3f um" $die_width $die_height \
    [file tail $outline_lef] $lef_width $lef_height]

  set moved {}
  set count 0
  foreach {port layer x0 y0 x1 y1} $lef_pins {
    incr count
    set bterm [$block findBTerm $port]
    set shapes {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set wanted [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
    if {$shapes ne [list $wanted]} {
      lappend moved $port
    }
  }
  set signal_ports [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1} }]]
  verdict [expr {![llength $moved] && $signal_ports == $count}] \
    "$count pins of [file tail $outline_lef], [llength $moved] moved or reshaped [lrange $moved 0 3], $signal_ports signal ports here"

  # The supply pins are the M7 straps of the grid
  set supply_text {}
  set supply_same 1
  dict for {net rects} [lef_supply_shapes $outline_lef] {
    set wanted [lsort [lmap rect $rects {
      list [lindex $rect 0] {*}[lmap value [lrange $rect 1 4] { expr {round($value * $dbu)} }]
    }]]
    set straps {}
    set db_net [$block findNet $net]
    if {$db_net ne "NULL"} {
      foreach swire [$db_net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq [lindex $wanted 0 0]} {
            lappend straps [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      }
    }
    if {[lsort $straps] ne $wanted} {
      set supply_same 0
    }
    lappend supply_text "$net [llength $straps] of [llength $wanted]"
  }
  verdict [expr {$supply_same && [llength $supply_text] == 2}] \
    "supply straps equal to the pins of [file tail $outline_lef]: [join $supply_text {, }]"
}

set capture_ok 1
set capture_x {}
for {set bit 0} {$bit < 256} {incr bit} {
  set in  [[lindex [[lindex [[$block findBTerm "cap_in_data\[$bit\]"] getBPins] 0] getBoxes] 0] xCenter]
  set out [[lindex [[lindex [[$block findBTerm "cap_out_data\[$bit\]"] getBPins] 0] getBoxes] 0] xCenter]
  set layer [[[lindex [[lindex [[$block findBTerm "cap_in_data\[$bit\]"] getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$in != $out || $layer ne $capture_layer} {
    set capture_ok 0
  }
  lappend capture_x [expr {$in / double($dbu)}]
}
set capture_x [lsort -real $capture_x]
verdict $capture_ok "capture bits at the same x on both edges, on $capture_layer"
set low  [lindex $capture_x 0]
set high [lindex $capture_x end]
verdict [expr {abs($low - $keepout_x0) < 1.0 && $high - $low <= $capture_span}] \
  [format "capture span %.2f .. %.2f um, planned from %.2f um over %.0f um" $low $high $keepout_x0 $capture_span]

# ------------------------------------------------------------------
# Routing layers and grid
# ------------------------------------------------------------------

lassign [split $signal_layers -] low_layer high_layer
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
verdict [expr {$min_layer == [[$tech findLayer $low_layer] getRoutingLevel]
               && $max_layer == [[$tech findLayer $high_layer] getRoutingLevel]}] \
  "signal routing on $signal_layers (levels $min_layer to $max_layer)"

set top_level [[$tech findLayer M7] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
verdict [expr {!$high_shapes}] "no supply wires or pins above M7"

# ------------------------------------------------------------------
# Bands and the north strip
# ------------------------------------------------------------------

set index 0
foreach band [band_densities $block] {
  incr index
  lassign $band x0 x1 density
  verdict [expr {$density <= $band_density_max}] \
    [format "band %d x %.1f .. %.1f um, placed density %.3f (at most %.2f)" $index $x0 $x1 $density $band_density_max]
}

set strip_x1 [expr {$keepout_x0 + $capture_span + $eco_shift}]
if {$north_keepout > 0} {
  set free 0
  foreach layer {M4 M6} {
    set count [free_tracks $block $layer $keepout_x0 $keepout_y0 $strip_x1 $die_height]
    puts "info  $count free $layer tracks in the north strip"
    incr free $count
  }
  set need [expr {int(ceil($free_track_need * (1.0 + $free_track_margin)))}]
  verdict [expr {$free >= $need}] "$free free M4 and M6 tracks in the north strip, $need needed"
} else {
  # Without the move, the span's rows are crossed from west to east by
  # the nets that join pins on both sides of it, on M4 and M6
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set free 0
  foreach layer {M4 M6} {
    set count [free_tracks $block $layer $keepout_x0 $core_y0 $strip_x1 $core_y1]
    puts "info  $count free $layer tracks across the capture span"
    incr free $count
  }
  set crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      if {$x < $keepout_x0 * $dbu} { set west 1 }
      if {$x > $strip_x1 * $dbu} { set east 1 }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {[$box xMax] < $keepout_x0 * $dbu} { set west 1 }
      if {[$box xMin] > $strip_x1 * $dbu} { set east 1 }
    }
    if {$west && $east} {
      incr crossing
    }
  }
  set need [expr {int(ceil($crossing * (1.0 + $free_track_margin)))}]
  verdict [expr {$free >= $need}] "$free free M4 and M6 tracks across the capture span, $need needed by $crossing crossing nets"
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Clock port of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

# The instance whose pin of a name a net reaches, or the port, through
# buffers and inverters that repair put in
proc follow_buffers {net target} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {$bterm eq $target} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq $target} {
        return $inst
      }
      if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chained 0
set core_lengths {}
set chain_faults {}
for {set chain 0} {$chain <= $pix_chain} {incr chain} {
  set in_term  [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set clock [expr {$chain == $pix_chain ? "clk_pix" : "clk_core"}]
  set net [$in_term getNet]
  set length 0
  set last ""
  while {[follow_buffers $net $out_term] eq ""} {
    set next [follow_buffers $net SI]
    if {$next eq "" || $length > 20000} {
      lappend chain_faults "chain $chain breaks after $length flops"
      break
    }
    if {[clock_root [$next findITerm CLK]] ne $clock} {
      lappend chain_faults "chain $chain holds [$next getName] of another clock"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  foreach pattern $scan_excluded {
    if {$last ne "" && [name_matches $pattern [$last getName]]} {
      lappend chain_faults "chain $chain ends on the synchronizer flop [$last getName]"
    }
  }
  incr chained $length
  if {$chain != $pix_chain} {
    lappend core_lengths $length
  }
  puts "info  chain $chain: $length flops on $clock"
}
verdict [expr {![llength $chain_faults]}] "16 chains whole, each on one clock [lrange $chain_faults 0 3]"
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in the chains"
set core_lengths [lsort -integer $core_lengths]
verdict [expr {[llength $core_lengths] == $core_chains && [lindex $core_lengths end] - [lindex $core_lengths 0] <= 1}] \
  "clk_core chains balanced, [lindex $core_lengths 0] to [lindex $core_lengths end] flops"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$misses} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: all targets met"
