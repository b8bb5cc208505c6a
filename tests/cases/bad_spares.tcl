# ==================================================================
# bad_spares.tcl : one spare cluster removed and one cell moved
# ==================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SFD_LAYOUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_um {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ------------------------------------------------------------------
# Zones and pin channels
# ------------------------------------------------------------------

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set zones {}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend memories [list [$inst getOrient] $x0 $y0 $x1 $y1]
    lappend zones [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    lappend zones [box_um $boundary]
  }
}

set channels {}
foreach west $memories {
  lassign $west west_orient wx0 wy0 wx1 wy1
  foreach east $memories {
    lassign $east east_orient ex0 ey0 ex1 ey1
    set low  [expr {max($wy0, $ey0)}]
    set high [expr {min($wy1, $ey1)}]
    if {$west_orient eq "MY" && $east_orient eq "R0" && $ex0 > $wx1 && $ex0 - $wx1 < 16.0 && $high - $low >= 5.0} {
      lappend channels [list $wx1 [expr {$low - $macro_halo}] $ex0 [expr {$high + $macro_halo}]]
    }
  }
}

# ------------------------------------------------------------------
# Cluster centres
# ------------------------------------------------------------------

set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([fp][0-9]{2})_} [$inst getName] -> cluster]} {
    dict lappend members $cluster $inst
  }
}
set centres {}
dict for {cluster cells} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
  }
  lappend centres [list $cluster [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
set full_centres [lmap centre $centres { expr {[string match f* [lindex $centre 0]] ? $centre : [continue]} }]
if {![llength $full_centres]} {
  error "[file tail $::env(SFD_LAYOUT)] holds no full spare cluster"
}

# ------------------------------------------------------------------
# Cluster whose loss leaves the most points out of reach
# ------------------------------------------------------------------

# A point that its nearest cluster alone reaches falls out of reach
# when that cluster goes.
set lost {}
foreach centre $full_centres {
  dict set lost [lindex $centre 0] 0
}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2.0}]
  set xs {}
  for {set step 0} {$x0 + $step * $spare_sample < $x1 - 1e-6} {incr step} {
    lappend xs [expr {$x0 + $step * $spare_sample}]
  }
  lappend xs $x1

  foreach x $xs {
    set candidates $full_centres
    set limit $spare_distance
    set in_channel 0
    foreach box $channels {
      if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
        set candidates $centres
        set in_channel 1
      }
    }
    set nearest ""
    set best   1e30
    set second 1e30
    foreach centre $candidates {
      lassign $centre cluster cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best} {
        set second  $best
        set best    $distance
        set nearest $cluster
      } elseif {$distance < $second} {
        set second $distance
      }
    }
    if {$best <= $limit && $second > $limit && [dict exists $lost $nearest]} {
      dict incr lost $nearest
    }
  }
}

set removed ""
set most 0
foreach cluster [lsort [dict keys $lost]] {
  if {[dict get $lost $cluster] > $most} {
    set most    [dict get $lost $cluster]
    set removed $cluster
  }
}
if {$removed eq ""} {
  error "no full cluster alone reaches any row point"
}

# ------------------------------------------------------------------
# Cluster removed
# ------------------------------------------------------------------

# The chain closes over the removed flop, so that only the spare cells
# differ from the placed layout.
set left_nets {}
foreach inst [dict get $members $removed] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set chain_in  [[$inst findITerm SI] getNet]
    set chain_out [[$inst findITerm QN] getNet]
    if {$chain_in ne "NULL" && $chain_out ne "NULL"} {
      foreach iterm [$chain_out getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $chain_in
        }
      }
      foreach bterm [$chain_out getBTerms] {
        $bterm disconnect
        $bterm connect $chain_in
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend left_nets [$iterm getNet]
    }
  }
}
set cells [llength [dict get $members $removed]]
foreach inst [dict get $members $removed] {
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $left_nets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "bad_spares: removed spare_$removed, $cells cells, leaving $most row points out of reach"

# ------------------------------------------------------------------
# One cell of another cluster moved
# ------------------------------------------------------------------

# The first cell of another cluster moves 3 um east, or west, where it
# stays clear of every keep-out zone
set shift [expr {round(3.0 * $dbu)}]
set moved ""
foreach cluster [lsort [dict keys $members]] {
  set inst [$block findInst spare_${cluster}_0]
  if {$cluster eq $removed || $inst eq "NULL"} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach {direction sign} {east 1 west -1} {
    set box [list [expr {$x0 + $sign * 3.0}] $y0 [expr {$x1 + $sign * 3.0}] $y1]
    if {[lindex $box 0] < $die_x0 || [lindex $box 2] > $die_x1} {
      continue
    }
    set clear 1
    foreach zone $zones {
      if {[overlaps $box $zone]} {
        set clear 0
      }
    }
    if {$clear} {
      set moved [list $inst $direction $sign]
      break
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  error "no spare cell can move 3 um and stay clear of the keep-out zones"
}

lassign $moved inst direction sign
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $sign * $shift}] $y
$inst setPlacementStatus $status
puts "bad_spares: moved [$inst getName] 3 um $direction"

write_def $::env(SFD_CHECKS)/bad_spares.def
