# ==================================================================
# spares.tcl : spare cell clusters placed by the distance rule
# ==================================================================

# Sourced by place.tcl after the first global placement, where the
# logic has its rough places and the chains are not yet stitched.

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

proc spare_um {value} {
  global spare_dbu
  return [expr {$value / double($spare_dbu)}]
}

proc spare_inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc spare_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------
# Zones, in microns
# ------------------------------------------------------------------

set die [$spare_block getDieArea]
set die_width  [spare_um [$die xMax]]
set die_height [spare_um [$die yMax]]

# Memories grown by their halo, and the pin channel of each facing pair
set spare_memories {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_memories [list [spare_um [$box xMin]] [spare_um [$box yMin]] \
                                 [spare_um [$box xMax]] [spare_um [$box yMax]] [$inst getOrient]]
  }
}
set halo_boxes [lmap memory $spare_memories {
  lassign $memory x0 y0 x1 y1
  list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
}]
set channels {}
foreach west $spare_memories {
  foreach east $spare_memories {
    lassign $west wx0 wy0 wx1 wy1 worient
    lassign $east ex0 ey0 ex1 ey1 eorient
    set gap [expr {$ex0 - $wx1}]
    set low [expr {max($wy0, $ey0)}]
    set high [expr {min($wy1, $ey1)}]
    if {$worient eq "MY" && $eorient eq "R0" && $gap > 0 && $gap < 16.0 && $high - $low >= 5.0} {
      lappend channels [list $wx1 [expr {$low - $macro_halo}] $ex0 [expr {$high + $macro_halo}]]
    }
  }
}

# A cluster stands on four rows around its centre, within this
# footprint
set footprint_x 3.0

# Capture regions, whose rows hold the capture registers alone
set capture_boxes {}
foreach region [$spare_block getRegions] {
  foreach box [$region getBoundaries] {
    lappend capture_boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  }
}
set forbidden [concat $halo_boxes $capture_boxes]

# A revision whose ECO moves the north capture pins keeps the top of the
# north keep-out, where that ECO places its buffers, free of spares
if {[info exists spare_north_depth]} {
  set keepout_x0 [[odb::dbDoubleProperty_find $spare_block capture_x0] getValue]
  set keepout_x1 [expr {[[odb::dbDoubleProperty_find $spare_block capture_x1] getValue] + $eco_shift}]
  lappend forbidden [list $keepout_x0 [expr {$die_height - $spare_north_depth}] $keepout_x1 $die_height]
}

# ------------------------------------------------------------------
# Rows and the points that the rule covers
# ------------------------------------------------------------------

set row_height 0.0
set site_width 0.0
set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set row_height [spare_um [$site getHeight]]
  set site_width [spare_um [$site getWidth]]
  lappend spare_rows [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [$row getOrient]]
}
set footprint_y [expr {2.2 * $row_height}]
set core_y0 [spare_um [[$spare_block getCoreArea] yMin]]

proc point_class {x y} {
  global channels
  foreach channel $channels {
    if {[spare_inside $x $y $channel]} {
      return channel
    }
  }
  return open
}

# Points every step along the centre of every n-th row, from its start
# to its end
proc rule_points {step every} {
  global spare_rows row_height core_y0
  set points {}
  foreach row $spare_rows {
    lassign $row x0 y0 x1
    if {round(($y0 - $core_y0) / $row_height) % $every} {
      continue
    }
    set y [expr {$y0 + $row_height / 2.0}]
    set xs {}
    for {set count 0} {$x0 + $count * $step < $x1 - 1e-6} {incr count} {
      lappend xs [expr {$x0 + $count * $step}]
    }
    foreach x [concat $xs $x1] {
      lappend points [list $x $y [point_class $x $y]]
    }
  }
  return $points
}

# Distance that a point's class allows, less a margin
proc reach {class margin} {
  global spare_distance
  return [expr {$spare_distance - $margin}]
}

# Points that no cluster reaches within the margin. Open points count
# full clusters only, channel points partial ones too.
proc unreached {points full partial margin} {
  set left {}
  foreach point $points {
    lassign $point x y class
    set limit [reach $class $margin]
    set near 0
    foreach centre [expr {$class eq "channel" ? [concat $full $partial] : $full}] {
      lassign $centre cx cy
      if {abs($cx - $x) + abs($cy - $y) <= $limit} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend left $point
    }
  }
  return $left
}

# ------------------------------------------------------------------
# Placed logic density, by bin
# ------------------------------------------------------------------

set bin 10.0
array set bin_area {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [expr {int([spare_um $x] / $bin)}],[expr {int([spare_um $y] / $bin)}]
  if {![info exists bin_area($key)]} {
    set bin_area($key) 0.0
  }
  set bin_area($key) [expr {$bin_area($key) + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}
proc point_weight {x y} {
  global bin bin_area
  set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
  set area [expr {[info exists bin_area($key)] ? $bin_area($key) : 0.0}]
  return [expr {1.0 + $area / ($bin * $bin)}]
}

# ------------------------------------------------------------------
# Places where a full cluster can stand
# ------------------------------------------------------------------

set row_spans {}
foreach row $spare_rows {
  lassign $row x0 y0 x1
  dict lappend row_spans [format %.3f $y0] [list $x0 $x1]
}

# Rows under a box that span it from side to side
proc rows_under {x0 y0 x1 y1} {
  global row_spans
  set count 0
  dict for {y spans} $row_spans {
    if {$y >= $y0 - 1e-6 && $y < $y1} {
      foreach span $spans {
        if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
          incr count
        }
      }
    }
  }
  return $count
}

# A centre lies on a row edge, with two rows below and two above it
set candidate_step 3.0
set candidates {}
foreach y [lsort -real -unique [lmap row $spare_rows { lindex $row 1 }]] {
  if {round(($y - $core_y0) / $row_height) % 8} {
    continue
  }
  set cy [expr {$y + $row_height}]
  for {set cx $candidate_step} {$cx < $die_width} {set cx [expr {$cx + $candidate_step}]} {
    set box [list [expr {$cx - $footprint_x}] [expr {$cy - $footprint_y}] [expr {$cx + $footprint_x}] [expr {$cy + $footprint_y}]]
    if {[spare_overlaps $box [concat $forbidden $channels]] || [rows_under {*}$box] < 4} {
      continue
    }

    # The cluster's own four rows, from two below the centre, which the
    # core's first row lacks
    set rows_box [list [expr {$cx - $footprint_x}] [expr {$cy - 2 * $row_height}] \
                       [expr {$cx + $footprint_x}] [expr {$cy + 1.5 * $row_height}]]
    if {[rows_under {*}$rows_box] < 4} {
      continue
    }
    lappend candidates [list $cx $cy]
  }
}
set bucket $spare_distance
array set buckets {}
set index 0
foreach candidate $candidates {
  lassign $candidate cx cy
  lappend buckets([expr {int($cx / $bucket)}],[expr {int($cy / $bucket)}]) $index
  incr index
}

# ------------------------------------------------------------------
# Full clusters, a greedy cover
# ------------------------------------------------------------------

# Candidate by candidate, the one that reaches the most weight of open
# points still uncovered. Weight grows with the placed logic
# around a point, so that the clusters follow the logic.
proc cover {points margin} {
  global candidates buckets bucket
  set gain {}
  array set reached {}
  array set open {}
  set point_index 0
  foreach point $points {
    lassign $point x y class
    if {$class eq "channel"} {
      continue
    }
    set limit [reach $class $margin]
    set weight [point_weight $x $y]
    set bx [expr {int($x / $bucket)}]
    set by [expr {int($y / $bucket)}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$bx + $dx}],[expr {$by + $dy}]
        if {![info exists buckets($key)]} {
          continue
        }
        foreach index $buckets($key) {
          lassign [lindex $candidates $index] cx cy
          if {abs($cx - $x) + abs($cy - $y) <= $limit} {
            lappend reached($point_index) $index
            dict set gain $index [expr {([dict exists $gain $index] ? [dict get $gain $index] : 0.0) + $weight}]
          }
        }
      }
    }
    if {![info exists reached($point_index)]} {
      error "no cluster can stand within [format %.1f $limit] um of the row point [format {%.2f %.2f} $x $y]"
    }
    set open($point_index) $weight
    incr point_index
  }

  array set covers {}
  foreach index [array names reached] {
    foreach candidate $reached($index) {
      lappend covers($candidate) $index
    }
  }
  set picked {}
  while {[array size open]} {
    set best -1
    set best_gain 0.0
    dict for {candidate value} $gain {
      if {$value > $best_gain} {
        set best $candidate
        set best_gain $value
      }
    }
    foreach index $covers($best) {
      if {[info exists open($index)]} {
        foreach candidate $reached($index) {
          dict set gain $candidate [expr {[dict get $gain $candidate] - $open($index)}]
        }
        unset open($index)
      }
    }
    lappend picked $best
  }

  # A chosen centre whose every point another one reaches goes again,
  # the last chosen first
  array set hits {}
  foreach candidate $picked {
    foreach index $covers($candidate) {
      incr hits($index)
    }
  }
  set kept {}
  foreach candidate [lreverse $picked] {
    set needed 0
    foreach index $covers($candidate) {
      if {$hits($index) == 1} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept [lindex $candidates $candidate]
    } else {
      foreach index $covers($candidate) {
        incr hits($index) -1
      }
    }
  }
  return [lreverse $kept]
}

# ------------------------------------------------------------------
# Partial clusters in the pin channels
# ------------------------------------------------------------------

# The open point nearest a channel's closed end sets the next centre,
# on the channel's centre line and as far towards the mouth as still
# reaches that point
proc channel_centres {points margin} {
  global channels footprint_y core_y0 row_height
  set centres {}
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2.0}]
    set closed_south [expr {$y0 - $core_y0 < 5.0}]
    set left [lmap point $points {
      lassign $point x y class
      expr {$class eq "channel" && [spare_inside $x $y $channel] ? [list $x $y] : [continue]}
    }]
    while {[llength $left]} {
      set sorted [lsort -real -index 1 $left]
      lassign [expr {$closed_south ? [lindex $sorted 0] : [lindex $sorted end]}] fx fy
      set depth [expr {[reach channel $margin] - abs($fx - $cx) - $row_height}]
      set cy [expr {$closed_south ? $fy + $depth : $fy - $depth}]
      set cy [expr {max($y0 + $footprint_y, min($y1 - $footprint_y, $cy))}]
      set cy [expr {$core_y0 + round(($cy - $core_y0) / $row_height) * $row_height}]
      lappend centres [list $cx $cy]
      set left [lmap point $left {
        lassign $point x y
        expr {abs($cx - $x) + abs($cy - $y) <= [reach channel $margin] ? [continue] : $point}
      }]
    }
  }
  return $centres
}

# ------------------------------------------------------------------
# Cells of each cluster on legal sites
# ------------------------------------------------------------------

# Sites already taken on each row: taps and the spares placed so far
array set taken {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Row that holds a point, as {x0 y0 x1 orient} in database units
proc row_at {x y} {
  global spare_block
  foreach row [$spare_block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y == [$box yMin]} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
    }
  }
  return ""
}

proc is_free {y x0 x1} {
  global taken
  if {![info exists taken($y)]} {
    return 1
  }
  foreach span $taken($y) {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# The cells go to the four rows around the centre, widest first, each
# to the row with the least width so far. Each row's cells then stand
# side by side, centred on the centre, stepping past taps.
proc place_cluster {name mix centre} {
  global spare_block spare_dbu row_height site_width taken spare_tie
  lassign $centre cx cy
  set db [ord::get_db]
  set rh [expr {round($row_height * $spare_dbu)}]
  set site [expr {round($site_width * $spare_dbu)}]
  set base [expr {round($cy * $spare_dbu) - 2 * $rh}]

  set cells {}
  set index 0
  dict for {master_name count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list ${name}_$index $master_name]
      incr index
    }
  }
  lappend cells [list ${name}_tie $spare_tie]

  set rows {}
  for {set offset 0} {$offset < 4} {incr offset} {
    lappend rows [list [expr {$base + $offset * $rh}] 0 {}]
  }
  set widths {}
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      error "spare master [lindex $cell 1] is not in the libraries"
    }
    lappend widths [list {*}$cell [$master getWidth]]
  }
  foreach cell [lsort -integer -decreasing -index 2 $widths] {
    set pick 0
    for {set index 1} {$index < 4} {incr index} {
      if {[lindex $rows $index 1] < [lindex $rows $pick 1]} {
        set pick $index
      }
    }
    lset rows $pick 1 [expr {[lindex $rows $pick 1] + [lindex $cell 2]}]
    lset rows $pick 2 [concat [lindex $rows $pick 2] [list $cell]]
  }

  set made {}
  foreach row $rows {
    lassign $row y width members
    set row_box [row_at [expr {round($cx * $spare_dbu)}] $y]
    if {$row_box eq ""} {
      error "cluster $name: no row at [format %.2f [expr {$y / double($spare_dbu)}]] um"
    }
    lassign $row_box rx0 ry0 rx1 orient
    set x [expr {round($cx * $spare_dbu) - $width / 2}]
    set x [expr {$rx0 + (($x - $rx0) / $site) * $site}]
    foreach cell $members {
      lassign $cell inst_name master_name cell_width
      while {![is_free $y $x [expr {$x + $cell_width}]]} {
        set x [expr {$x + $site}]
      }
      if {$x < $rx0 || $x + $cell_width > $rx1} {
        error "cluster $name: $inst_name falls off its row"
      }
      set inst [odb::dbInst_create $spare_block [$db findMaster $master_name] $inst_name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend taken($y) [list $x [expr {$x + $cell_width}]]
      lappend made $inst
      set x [expr {$x + $cell_width}]
    }
  }
  return $made
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

# Port nets of the ungated clocks and the scan enable
proc port_net {name} {
  global spare_block
  set net [[$spare_block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "port $name has no net"
  }
  return $net
}

# Flops of each clock near a point, from the registers' rough places
set clk_pix_flops {}
foreach cell [all_registers -clock clk_pix -cells] {
  set inst [$spare_block findInst [get_full_name $cell]]
  if {$inst ne "NULL"} {
    lappend clk_pix_flops [$inst getLocation]
  }
}
set clk_core_flops {}
foreach cell [all_registers -clock clk_core -cells] {
  set inst [$spare_block findInst [get_full_name $cell]]
  if {$inst ne "NULL"} {
    lappend clk_core_flops [$inst getLocation]
  }
}
proc flops_near {flops centre} {
  global spare_distance spare_dbu
  lassign $centre cx cy
  set count 0
  foreach location $flops {
    lassign $location x y
    if {abs($x / double($spare_dbu) - $cx) + abs($y / double($spare_dbu) - $cy) <= $spare_distance} {
      incr count
    }
  }
  return $count
}

# Each gate input and the flop's D on the cluster's tie, gate outputs
# open. The flop takes the clock that most flops within the distance
# have, straight from its port, and the scan enable. The chains take
# it below like any other scan flop.
proc connect_cluster {name cells centre} {
  global spare_block spare_tie clk_pix_flops clk_core_flops
  set tie [$spare_block findInst ${name}_tie]
  set tie_net [odb::dbNet_create $spare_block ${name}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set clock ""
  foreach inst $cells {
    if {$inst eq $tie} {
      continue
    }
    set flop [regexp {^SDF} [[$inst getMaster] getName]]
    if {$flop} {
      set pix  [flops_near $clk_pix_flops $centre]
      set core [flops_near $clk_core_flops $centre]
      set clock [expr {$pix > $core ? "clk_pix" : "clk_core"}]
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect [port_net scan_en]
      [$inst findITerm CLK] connect [port_net $clock]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  return $clock
}

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------

# Centre of a cluster, the mean of its cells' centres
proc cluster_centre {cells} {
  set xs 0.0
  set ys 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set xs [expr {$xs + [spare_um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    set ys [expr {$ys + [spare_um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  }
  return [list [expr {$xs / [llength $cells]}] [expr {$ys / [llength $cells]}]]
}

set spare_record {}
set full_done {}
set partial_done {}
proc make_clusters {kind centres} {
  global spare_record full_done partial_done spare_full_mix spare_partial_mix
  foreach centre $centres {
    if {$kind eq "full"} {
      set name [format spare_f%02d [llength $full_done]]
      set cells [place_cluster $name $spare_full_mix $centre]
      lappend full_done [cluster_centre $cells]
    } else {
      set name [format spare_p%02d [llength $partial_done]]
      set cells [place_cluster $name $spare_partial_mix $centre]
      lappend partial_done [cluster_centre $cells]
    }
    set clock [connect_cluster $name $cells $centre]
    lappend spare_record [list $name $kind {*}[cluster_centre $cells] $clock [llength $cells]]
  }
}

# A plan on a coarse sample with a margin, then rounds on the check's
# own sample with the clusters' real centres
set plan_margin 0.6
set plan_points [rule_points 2.0 2]
set full_centres [cover $plan_points $plan_margin]
set partial_centres [channel_centres [unreached $plan_points $full_centres {} $plan_margin] $plan_margin]
puts "spares: [llength $plan_points] planning points, [llength $candidates] candidate centres, [llength $channels] pin channels"
puts "spares: plan of [llength $full_centres] full and [llength $partial_centres] partial clusters"
make_clusters full $full_centres
make_clusters partial $partial_centres

set rule_sample [rule_points $spare_sample 1]
for {set round 1} {1} {incr round} {
  set left [unreached $rule_sample $full_done $partial_done 0.0]
  if {![llength $left]} {
    break
  }
  if {$round > 4} {
    error "[llength $left] row points still beyond the rule, such as [lrange $left 0 2]"
  }
  set full_centres [cover $left 0.3]
  make_clusters full $full_centres
  set partial_centres [channel_centres [unreached $left $full_done $partial_done 0.3] 0.3]
  make_clusters partial $partial_centres
  puts "spares: round $round added [llength $full_centres] full and [llength $partial_centres] partial clusters for [llength $left] points"
}

set record [open $build_dir/spares.txt w]
puts $record [format "# %-10s %-8s %8s %8s  %-8s %s" cluster kind x_um y_um clock cells]
foreach entry $spare_record {
  puts $record [format "  %-10s %-8s %8.2f %8.2f  %-8s %d" {*}$entry]
}
close $record
set spare_count [tcl::mathop::+ {*}[lmap entry $spare_record { lindex $entry end }]]
puts "spares: [llength $full_done] full and [llength $partial_done] partial clusters, $spare_count cells with their ties"
