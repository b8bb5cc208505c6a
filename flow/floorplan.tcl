# ==================================================================
# floorplan.tcl : die, bands, macros, pins, rows and taps
# ==================================================================

source flow/settings.tcl
source flow/measure.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_verilog $build_dir/synth.v
link_design $top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc area_um2 {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Die and pins of an abstract, each pin at the middle of its shape on the
# die edge: {width height {port layer x y ...}}
proc lef_outline {file} {
  lassign [lef_abstract $file] width height pins
  set placed {}
  foreach {port layer x0 y0 x1 y1} $pins {
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$y0 == 0} {
      set y 0
    } elseif {abs($y1 - $height) < 1e-6} {
      set y $height
    } elseif {$x0 == 0} {
      set x 0
    } elseif {abs($x1 - $width) < 1e-6} {
      set x $width
    } else {
      error "pin $port of $file is not on the die edge"
    }
    lappend placed $port $layer $x $y
  }
  return [list $width $height $placed]
}

# Band of a unit, from the first part of an instance name
proc unit_band {name} {
  global bands
  set unit [lindex [split $name .] 0]
  set index 0
  foreach patterns $bands {
    incr index
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        return $index
      }
    }
  }
  return 0
}

# ------------------------------------------------------------------
# Cell area with scan
# ------------------------------------------------------------------

# Every plain flop is counted at the area of the scan flop that will
# replace it, so the die is sized for the design with scan.
set cell_area      0.0
set scan_area      0.0
set macro_area     0.0
set band_cells     [lrepeat [llength $bands] 0.0]
set band_macros    [lrepeat [llength $bands] 0.0]
set unplaced_units {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set area [area_um2 $master]
  set scan_master [$db findMaster [regsub {^DFF([HL])QN(x[0-9])_} [$master getName] {SDF\1\2_}]]
  set cell_area [expr {$cell_area + $area}]
  if {$scan_master ne "NULL" && [$scan_master getName] ne [$master getName]} {
    set area [area_um2 $scan_master]
  }
  set scan_area [expr {$scan_area + $area}]

  set band [unit_band [$inst getName]]
  if {$band > 0} {
    lset band_cells [expr {$band - 1}] [expr {[lindex $band_cells [expr {$band - 1}]] + $area}]
  } elseif {[string first . [$inst getName]] >= 0} {
    dict incr unplaced_units [lindex [split [$inst getName] .] 0]
  }
}

if {[dict size $unplaced_units]} {
  error "units without a band in flow/settings.tcl: [dict keys $unplaced_units]"
}

# ------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------

# Rows that share a master and pattern take equal shares of its
# instances, in name order.
set candidates {}
set row_count {}
foreach row [concat $macro_rows $macro_columns] {
  foreach {master_name pattern} [lindex $row 3] {
    set key [list $master_name $pattern]
    dict incr row_count $key
    if {[dict exists $candidates $key]} {
      continue
    }
    set names {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    dict set candidates $key [lsort -dictionary $names]
  }
}

set claimed {}
set row_macros {}
set column_macros {}
set row_total [llength $macro_rows]
set group_index 0
foreach row [concat $macro_rows $macro_columns] {
  lassign $row band edge align items x_offset y_offset
  set members {}
  foreach {master_name pattern} $items {
    set key [list $master_name $pattern]
    set names [lmap name [dict get $candidates $key] { expr {[dict exists $claimed $name] ? [continue] : $name} }]
    set share [expr {int(ceil([llength [dict get $candidates $key]] / double([dict get $row_count $key])))}]
    set taken [lrange $names 0 [expr {$share - 1}]]
    if {![llength $taken]} {
      error "macro row {$row} finds no $master_name matching $pattern"
    }
    foreach name $taken {
      dict set claimed $name $band
      set master [[$block findInst $name] getMaster]
      lset band_macros [expr {$band - 1}] [expr {[lindex $band_macros [expr {$band - 1}]] + [area_um2 $master]}]
    }
    lappend members {*}$taken
  }
  if {$group_index < $row_total} {
    lappend row_macros [list $band $edge $align $members $x_offset]
  } else {
    lappend column_macros [list $band $edge $align $members $x_offset $y_offset]
  }
  incr group_index
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $claimed [$inst getName]]} {
    error "macro [$inst getName] is in no macro row"
  }
}

# ------------------------------------------------------------------
# Die
# ------------------------------------------------------------------

# The core holds the cells with scan and the macros at the target
# utilization. The die is a 2:1 rectangle around it with an even margin:
# (2H - 2m)(H - 2m) = A gives H = (6m + sqrt(4m^2 + 8A)) / 4. A grade
# that fits an existing outline takes the die of its abstract instead.
set core_need [expr {($scan_area + $macro_area) / $target_utilization}]
set margin $core_margin
if {$outline_lef eq "" && $aspect_ratio == 1.0} {
  # A square die: H - 2m = sqrt(A)
  set height [expr {sqrt($core_need) + 2.0 * $margin}]
} elseif {$outline_lef eq ""} {
  set height [expr {(6.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_need)) / 4.0}]
} else {
  lassign [lef_outline $outline_lef] outline_width height outline_pins
}

set row_height 0.270
set site_width 0.054
set core_height [expr {round(($height - 2.0 * $margin) / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {$aspect_ratio * $die_height}]
if {$outline_lef ne "" && (abs($die_width - $outline_width) > 1e-6 || abs($die_height - $height) > 1e-6)} {
  error "the outline of $outline_lef ($outline_width x $height um) is not a 2:1 die of whole rows"
}
set core_width  [expr {floor(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set side_margin [expr {floor(($die_width - $core_width) / 2.0 * 1000.0) / 1000.0}]

initialize_floorplan -site $row_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $margin [expr {$side_margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

puts "floorplan: cells [format %.1f $cell_area] um2, with scan [format %.1f $scan_area] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: core needed ([format %.1f $scan_area] + [format %.1f $macro_area]) / $target_utilization = [format %.1f $core_need] um2"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f [expr {$core_x1 - $core_x0}]] x [format %.3f [expr {$core_y1 - $core_y0}]] um"
set start_utilization [expr {($scan_area + $macro_area) / $core_area}]
odb::dbDoubleProperty_create $block start_utilization $start_utilization
# A square outline records the count too, so that its check divides it
# by the core that it finds
if {$aspect_ratio == 1.0} {
  odb::dbDoubleProperty_create $block start_area [expr {$scan_area + $macro_area}]
}
puts "floorplan: utilization [format %.2f [expr {100.0 * $start_utilization}]]% with scan"

# ------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------

# Each band's width follows its cell and macro area, so that all bands
# start at one density. A band is widened where its macro rows need it.
set halo $macro_halo

# Width of a macro row: the macros, a channel inside each pair, and a
# halo at each end. Pairs stand back to back with no rows between them.
proc row_width {members} {
  global block pin_channel halo macro_gap
  set width [expr {2.0 * $halo}]
  set index 0
  foreach name $members {
    set master [[$block findInst $name] getMaster]
    set width [expr {$width + [um [$master getWidth]]}]
    if {$index % 2 == 0 && $index + 1 < [llength $members]} {
      set width [expr {$width + [dict get $pin_channel [$master getName]]}]
    } elseif {$index + 1 < [llength $members]} {
      set width [expr {$width + $macro_gap}]
    }
    incr index
  }
  return $width
}

set band_need {}
for {set index 1} {$index <= [llength $bands]} {incr index} {
  dict set band_need $index 0.0
}
foreach row $row_macros {
  lassign $row band edge align members
  set width [row_width $members]
  if {[dict get $band_need $band] < $width} {
    dict set band_need $band $width
  }
}

set total_area 0.0
foreach cells $band_cells macros $band_macros {
  set total_area [expr {$total_area + $cells + $macros}]
}
set widths {}
foreach cells $band_cells macros $band_macros {
  lappend widths [expr {($core_x1 - $core_x0) * ($cells + $macros) / $total_area}]
}
for {set pass 0} {$pass < 10} {incr pass} {
  set short 0.0
  set free_width 0.0
  for {set index 0} {$index < [llength $widths]} {incr index} {
    set need [dict get $band_need [expr {$index + 1}]]
    if {[lindex $widths $index] < $need} {
      set short [expr {$short + $need - [lindex $widths $index]}]
      lset widths $index $need
    } elseif {[lindex $widths $index] > $need} {
      set free_width [expr {$free_width + [lindex $widths $index] - $need}]
    }
  }
  if {$short <= 0.0} {
    break
  }
  for {set index 0} {$index < [llength $widths]} {incr index} {
    set need [dict get $band_need [expr {$index + 1}]]
    set spare [expr {[lindex $widths $index] - $need}]
    if {$spare > 0.0} {
      lset widths $index [expr {[lindex $widths $index] - $short * $spare / $free_width}]
    }
  }
}

set band_edges [list $core_x0]
foreach width $widths {
  lappend band_edges [expr {[lindex $band_edges end] + $width}]
}
lset band_edges end $core_x1

set index 0
foreach cells $band_cells macros $band_macros {
  set x0 [lindex $band_edges $index]
  set x1 [lindex $band_edges [expr {$index + 1}]]
  incr index
  odb::dbDoubleProperty_create $block band_${index}_x0 $x0
  odb::dbDoubleProperty_create $block band_${index}_x1 $x1
  puts [format "floorplan: band %d  x %7.2f .. %7.2f um  cells %8.1f um2  macros %7.1f um2" $index $x0 $x1 $cells $macros]
}

# ------------------------------------------------------------------
# Capture span and north keep-out
# ------------------------------------------------------------------

set capture_x0 [expr {$capture_start * $die_width}]
set capture_x1 [expr {$capture_x0 + $capture_span}]
set keepout_x0 $capture_x0
set keepout_x1 [expr {$capture_x1 + $eco_shift}]
set keepout_y0 [expr {$die_height - $north_keepout}]

odb::dbDoubleProperty_create $block capture_x0 $capture_x0
odb::dbDoubleProperty_create $block capture_x1 $capture_x1
puts [format "floorplan: capture span x %.2f .. %.2f um, north keep-out x %.2f .. %.2f above y %.2f" \
  $capture_x0 $capture_x1 $keepout_x0 $keepout_x1 $keepout_y0]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Shift that puts a macro's signal pins on the tracks of their layer,
# upwards or downwards. The kit's memories have every signal pin on one
# layer and one pitch, so the first pin stands for all, and the rows
# turn them R0 or MY only, which keeps each pin's height. The router
# finds no way into a pin between tracks.
proc pin_track_shift {master y upwards} {
  global block dbu
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box   [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set grid  [$block findTrackGrid [$box getTechLayer]]
    set first [lindex [$grid getGridY] 0]
    set pitch [expr {[lindex [$grid getGridY] 1] - $first}]
    set pin_y [expr {round($y * $dbu) + ([$box yMin] + [$box yMax]) / 2}]
    set off   [expr {($pin_y - $first) % $pitch}]
    if {$off == 0} {
      return 0.0
    }
    return [expr {($upwards ? $pitch - $off : -$off) / double($dbu)}]
  }
  error "[$master getName] has no signal pin"
}

# Rows between the core's west edge and a row set in from it are
# removed where they are narrower than this, in microns
set short_row_width 5.0
set row_blockages {}
foreach row $row_macros {
  lassign $row band edge align members x_offset
  set band_x0 [lindex $band_edges [expr {$band - 1}]]
  set band_x1 [lindex $band_edges $band]
  set width [expr {[row_width $members] - 2.0 * $halo}]

  # A row at the core's west or east edge stands flush with it, or as
  # far in as its settings give
  if {$x_offset eq ""} {
    set x_offset 0.0
  }
  switch $align {
    west    { set x [expr {$core_x0 + $x_offset}] }
    east    { set x [expr {$core_x1 - $width - $x_offset}] }
    default { set x [expr {($band_x0 + $band_x1 - $width) / 2.0}] }
  }

  # A north row leaves the keep-out strip: it moves west or east in its
  # band if it fits there, else it sits below the strip.
  set drop 0
  if {$edge eq "north" && $x < $keepout_x1 && $x + $width > $keepout_x0} {
    if {$keepout_x0 - $width >= max($band_x0, $core_x0)} {
      set x [expr {min($x, $keepout_x0 - $width)}]
    } elseif {$keepout_x1 + $width <= min($band_x1, $core_x1)} {
      set x [expr {max($x, $keepout_x1)}]
    } else {
      set drop 1
    }
  }

  set index 0
  foreach name $members {
    set master [[$block findInst $name] getMaster]
    set macro_width  [um [$master getWidth]]
    set macro_height [um [$master getHeight]]
    if {$align ne "east"} {
      set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
    } else {
      set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    }
    if {$edge eq "south"} {
      set y $core_y0
    } elseif {$drop} {
      set y [expr {$core_y0 + floor(($keepout_y0 - $halo - $macro_height - $core_y0) / $row_height) * $row_height}]
    } else {
      set y [expr {$core_y1 - $macro_height}]
    }
    set y [expr {$y + [pin_track_shift $master $y [expr {$edge eq "south"}]]}]

    # The first of a pair turns its pins east, the second west
    set paired [expr {$index % 2 == 0 && $index + 1 < [llength $members]}]
    set orient [expr {$paired ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts [format "floorplan: %-44s %-18s %-3s at %7.2f %7.2f" $name [$master getName] $orient $x $y]

    if {$index == 0 && $align eq "west" && $x_offset > 0.0 && $x - $halo - $core_x0 < $short_row_width} {
      if {$edge eq "south"} {
        lappend row_blockages [list $core_x0 $core_y0 [expr {$x - $halo}] [expr {$y + $macro_height + $halo}]]
      } else {
        lappend row_blockages [list $core_x0 [expr {$y - $halo}] [expr {$x - $halo}] $core_y1]
      }
    }

    set x [expr {$x + $macro_width}]
    if {$paired} {
      set x [expr {$x + [dict get $pin_channel [$master getName]]}]
    } else {
      set x [expr {$x + $macro_gap}]
    }
    incr index
  }
}

# Macro columns: facing pairs side by side as in a row, and each further
# pair stacked on the last, from the south or north edge of the core at
# y_offset and from its west or east edge at x_offset
foreach column $column_macros {
  lassign $column band edge align members x_offset y_offset
  set pairs {}
  for {set index 0} {$index < [llength $members]} {incr index 2} {
    lappend pairs [lrange $members $index [expr {$index + 1}]]
  }
  if {$edge eq "south"} {
    set level [expr {$core_y0 + $y_offset}]
  } else {
    set level [expr {$core_y1 - $y_offset}]
  }
  foreach pair $pairs {
    set width [expr {[row_width $pair] - 2.0 * $halo}]
    if {$align eq "west"} {
      set x [expr {$core_x0 + $x_offset}]
    } else {
      set x [expr {$core_x1 - $x_offset - $width}]
    }
    set next $level
    set index 0
    foreach name $pair {
      if {$align eq "west"} {
        set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
      } else {
        set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
      }
      set master [[$block findInst $name] getMaster]
      set macro_width  [um [$master getWidth]]
      set macro_height [um [$master getHeight]]
      if {$edge eq "south"} {
        set y [expr {$level + [pin_track_shift $master $level 1]}]
        set next [expr {max($next, $y + $macro_height + $macro_gap)}]
      } else {
        set y [expr {$level - $macro_height}]
        set y [expr {$y + [pin_track_shift $master $y 0]}]
        set next [expr {min($next, $y - $macro_gap)}]
      }
      set paired [expr {$index == 0 && [llength $pair] == 2}]
      set orient [expr {$paired ? "MY" : "R0"}]
      place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
      puts [format "floorplan: %-44s %-18s %-3s at %7.2f %7.2f" $name [$master getName] $orient $x $y]
      set x [expr {$x + $macro_width}]
      if {$paired} {
        set x [expr {$x + [dict get $pin_channel [$master getName]]}]
      }
      incr index
    }
    set level $next
  }
}

set faults [macro_faults $block]
if {[llength $faults]} {
  error "illegal macro placement: [join $faults {; }]"
}

# ------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# The short rows between the core's west edge and a row set in from it
# are removed with their taps. Only the west pins' wires pass there.
foreach box $row_blockages {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set rows 0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMin] >= $x0 && [$bounds xMax] <= $x1 && [$bounds yMin] >= $y0 && [$bounds yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr rows
    }
  }
  set taps 0
  foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    if {[[$inst getMaster] getName] eq $tap_cell && [$bounds xMin] >= $x0 && [$bounds xMax] <= $x1 \
        && [$bounds yMin] >= $y0 && [$bounds yMax] <= $y1} {
      odb::dbInst_destroy $inst
      incr taps
    }
  }
  puts [format "floorplan: %d rows and %d taps removed in x %.3f .. %.3f, y %.3f .. %.3f um" $rows $taps \
    [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]
}

# ------------------------------------------------------------------
# Capture stages
# ------------------------------------------------------------------

# The first stage sits by the south pins and the second by the north
# pins, each in a strip of rows over the span.
foreach {stage y0 y1} [list stage1 $core_y0 [expr {$core_y0 + $capture_depth}] \
                            stage2 [expr {$core_y1 - $capture_depth}] $core_y1] {
  set region [odb::dbRegion_create $block capture_$stage]
  odb::dbBox_create $region [expr {round($capture_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($capture_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region capture_$stage]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "u_capture.${stage}_*" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "no capture register matches u_capture.${stage}_*"
  }
  puts "floorplan: $count capture registers in capture_$stage"
}

# Registers that a level's settings keep in a region of their own, with
# corners in microns
foreach region_spec $register_regions {
  lassign $region_spec name x0 y0 x1 y1 pattern
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[name_matches $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "no register matches $pattern"
  }
  puts [format "floorplan: %d registers in %s, x %.2f .. %.2f, y %.2f .. %.2f um" $count $name $x0 $x1 $y0 $y1]
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Free pin slots of one edge: every fourth track of its layer inside the
# core span, except in front of a macro that stands by that edge
proc edge_slots {side} {
  global block edge_layer pin_pitch_tracks core_x0 core_x1 core_y0 core_y1 dbu macro_halo
  set layer [[$block getTech] findLayer $edge_layer($side)]
  set grid [$block findTrackGrid $layer]
  if {$side in {south north}} {
    set tracks [$grid getGridX]
    set low $core_x0
    set high $core_x1
  } else {
    set tracks [$grid getGridY]
    set low $core_y0
    set high $core_y1
  }

  set shadows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    switch $side {
      south { set near [expr {$y0 - $core_y0 < $macro_halo}]; set span [list $x0 $x1] }
      north { set near [expr {$core_y1 - $y1 < $macro_halo}]; set span [list $x0 $x1] }
      west  { set near [expr {$x0 - $core_x0 < $macro_halo}]; set span [list $y0 $y1] }
      east  { set near [expr {$core_x1 - $x1 < $macro_halo}]; set span [list $y0 $y1] }
    }
    if {$near} {
      lappend shadows [list [expr {[lindex $span 0] - $macro_halo}] [expr {[lindex $span 1] + $macro_halo}]]
    }
  }

  set slots {}
  set index 0
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    set free [expr {$position > $low + 0.5 && $position < $high - 0.5 && $index % $pin_pitch_tracks == 0}]
    foreach shadow $shadows {
      if {$position >= [lindex $shadow 0] && $position <= [lindex $shadow 1]} {
        set free 0
      }
    }
    if {$free} {
      lappend slots $position
    }
    incr index
  }
  return $slots
}

proc pin_point {side position} {
  global die_width die_height
  switch $side {
    south { return [list $position 0] }
    north { return [list $position $die_height] }
    west  { return [list 0 $position] }
    east  { return [list $die_width $position] }
  }
}

foreach side {south north west east} {
  set pin_slots($side) [edge_slots $side]
  set pin_taken($side) {}
}

proc place_port {port side position} {
  global edge_layer pin_taken
  place_pin -pin_name $port -layer $edge_layer($side) -location [pin_point $side $position] -force_to_die_boundary
  dict set pin_taken($side) $position $port
}

# A run of free slots of one side, centred on a position
proc claim_run {side count centre} {
  global pin_slots pin_taken
  set free [lmap slot $pin_slots($side) { expr {[dict exists $pin_taken($side) $slot] ? [continue] : $slot} }]
  set best 0
  set best_gap 1e30
  for {set start 0} {$start + $count <= [llength $free]} {incr start} {
    set middle [expr {([lindex $free $start] + [lindex $free [expr {$start + $count - 1}]]) / 2.0}]
    if {abs($middle - $centre) < $best_gap} {
      set best_gap [expr {abs($middle - $centre)}]
      set best $start
    }
  }
  if {$best + $count > [llength $free]} {
    error "no room for $count pins on the $side edge"
  }
  return [lrange $free $best [expr {$best + $count - 1}]]
}

# Ports by name, where brackets are literal and only * is a wildcard
proc ports_of {patterns} {
  global block
  set ports {}
  foreach name $patterns {
    set pattern [string map {[ \\[ ] \\]} $name]
    set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    if {![llength $matched]} {
      error "pin pattern $name matches no port"
    }
    lappend ports {*}$matched
  }
  return $ports
}

# An outline from an abstract gives every port its place
if {$outline_lef ne ""} {
  foreach {port layer x y} $outline_pins {
    if {[$block findBTerm $port] eq "NULL"} {
      error "$outline_lef has pin $port, which the netlist lacks"
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

if {$outline_lef eq ""} {
  # Capture bus: bit i has the same x on both edges
  set capture_in  [ports_of {cap_in_data[*] cap_in_valid}]
  set capture_out [ports_of {cap_out_data[*] cap_out_valid}]
  set span_slots [lmap slot $pin_slots(south) { expr {$slot >= $capture_x0 ? $slot : [continue]} }]
  foreach in_port $capture_in out_port $capture_out position [lrange $span_slots 0 [expr {[llength $capture_in] - 1}]] {
    place_port $in_port  south $position
    place_port $out_port north $position
  }
  set capture_end [lindex $span_slots [expr {[llength $capture_in] - 1}]]
  if {$capture_end > $capture_x1} {
    error "capture pins end at $capture_end um, past the span's end at $capture_x1 um"
  }

  # Scan chains 0 to 14 enter and leave by the east edge, each at the
  # height of its stripe of rows.
  set core_height_um [expr {$core_y1 - $core_y0}]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set centre [expr {$core_y0 + ($chain + 0.5) * $core_height_um / $core_chains}]
    lassign [claim_run east 2 $centre] in_slot out_slot
    place_port "scan_in\[$chain\]"  east $in_slot
    place_port "scan_out\[$chain\]" east $out_slot
  }

  foreach group $pin_groups {
    lassign $group side share patterns
    set ports [ports_of $patterns]
    if {$side in {south north}} {
      set centre [expr {$share * $die_width}]
    } else {
      set centre [expr {$share * $die_height}]
    }
    foreach port $ports position [claim_run $side [llength $ports] $centre] {
      place_port $port $side $position
    }
  }
}

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

# Pin access before placement, on the edges where a level moves its
# memories in front of pins that it takes from an abstract
if {[llength $pin_clearance_edges]} {
  set faults {}
  foreach fault [pin_clearance_faults $block $macro_halo] {
    lassign $fault port side gap
    if {$side in $pin_clearance_edges} {
      lappend faults $fault
    } else {
      puts [format "floorplan: %s on the %s edge stands %.3f um in front of a memory" $port $side $gap]
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] pins in front of a memory within $macro_halo um of the core edge, such as [lrange $faults 0 3]"
  }
  puts "floorplan: every pin on the [join $pin_clearance_edges {, }] edge clear of the memories by $macro_halo um"
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
