# ==================================================================
# measure.tcl : free tracks and band densities of a layout
# ==================================================================

# Tracks of one layer inside a box that no supply wire, pin or
# obstruction touches over the box's whole width, or its whole height
# on a vertical layer.
proc free_tracks {block layer_name x0 y0 x1 y1} {
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set half  [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set left  [expr {round($x0 * $dbu)}]
  set right [expr {round($x1 * $dbu)}]

  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getLocation]
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
        $transform apply $rect
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set free 0
  if {[$layer getDirection] eq "VERTICAL"} {
    set bottom [expr {round($y0 * $dbu)}]
    set top    [expr {round($y1 * $dbu)}]
    foreach x [$grid getGridX] {
      if {$x < $left || $x > $right} {
        continue
      }
      set blocked 0
      foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sy1 > $bottom && $sy0 < $top && $sx0 < $x + $half && $sx1 > $x - $half} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        incr free
      }
    }
    return $free
  }
  foreach y [$grid getGridY] {
    if {$y < $y0 * $dbu || $y > $y1 * $dbu} {
      continue
    }
    set blocked 0
    foreach shape $shapes {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sx1 > $left && $sx0 < $right && $sy0 < $y + $half && $sy1 > $y - $half} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  return $free
}

# Cell area over row area in each band between the recorded band edges.
# Taps and buffers count, macros do not, as their area has no rows.
proc band_densities {block} {
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  for {set band 1} {[odb::dbDoubleProperty_find $block band_${band}_x0] ne "NULL"} {incr band} {
    lappend edges [list [[odb::dbDoubleProperty_find $block band_${band}_x0] getValue] \
                        [[odb::dbDoubleProperty_find $block band_${band}_x1] getValue]]
  }
  if {![llength $edges]} {
    error "the database records no band edges"
  }

  set densities {}
  foreach band $edges {
    lassign $band x0 x1
    set left  [expr {$x0 * $dbu}]
    set right [expr {$x1 * $dbu}]
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set overlap [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
      if {$overlap > 0} {
        set row_area [expr {$row_area + double($overlap) * ([$box yMax] - [$box yMin])}]
      }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {$centre >= $left && $centre < $right} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    lappend densities [list $x0 $x1 [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]]
  }
  return $densities
}

# Macros that are not upright, off the manufacturing grid, outside the
# core or over another macro
proc macro_faults {block} {
  set grid  [[$block getTech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getOrient] ni {R0 MY R180 MX}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $faults
}

# Pins in front of a memory that stands less than CLEARANCE from the
# core edge behind them, within CLEARANCE beyond its ends: {port side
# gap}, with the gap in microns. Such a pin has little room to leave its
# layer.
proc pin_clearance_faults {block clearance} {
  set dbu  [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set reach [expr {round($clearance * $dbu)}]
  set faults {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {[$box xMin] == [$die xMin] && $y >= $y0 - $reach && $y <= $y1 + $reach} {
          set side west
          set gap [expr {$x0 - [$core xMin]}]
        } elseif {[$box xMax] == [$die xMax] && $y >= $y0 - $reach && $y <= $y1 + $reach} {
          set side east
          set gap [expr {[$core xMax] - $x1}]
        } elseif {[$box yMin] == [$die yMin] && $x >= $x0 - $reach && $x <= $x1 + $reach} {
          set side south
          set gap [expr {$y0 - [$core yMin]}]
        } elseif {[$box yMax] == [$die yMax] && $x >= $x0 - $reach && $x <= $x1 + $reach} {
          set side north
          set gap [expr {[$core yMax] - $y1}]
        } else {
          continue
        }
        if {$gap < $reach} {
          lappend faults [list [$bterm getName] $side [expr {$gap / double($dbu)}]]
        }
      }
    }
  }
  return $faults
}

# Supply pins of instances that no net reaches
proc supply_faults {block} {
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $faults
}

# Die size and signal pins of an abstract: {width height {port layer x0
# y0 x1 y1 ...}}, in microns, with the first shape of each pin
proc lef_abstract {file} {
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  set width ""
  set pins {}
  set port ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        lassign $words - width - height
      }
      PIN {
        set port [lindex $words 1]
        set use ""
        set layer ""
        set shape ""
      }
      USE {
        set use [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$port ne "" && $shape eq ""} {
          set shape [list $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {$port ne "" && [lindex $words 1] eq $port} {
          if {$use eq "SIGNAL"} {
            if {$shape eq ""} {
              error "pin $port of $file has no shape"
            }
            lappend pins $port {*}$shape
          }
          set port ""
        }
      }
    }
  }
  if {$width eq "" || ![llength $pins]} {
    error "$file has no SIZE or no signal pin"
  }
  return [list $width $height $pins]
}
