# ==================================================================
# check_spares.tcl : spare cell clusters of a layout
# ==================================================================

source flow/settings.tcl

set layout [expr {[info exists ::env(SFD_LAYOUT)] ? $::env(SFD_LAYOUT) : ""}]
if {![file readable $layout]} {
  error "cannot read the layout '$layout'"
}
set start_layout [expr {[info exists ::env(SFD_SPARE_START)] ? $::env(SFD_SPARE_START) : ""}]
if {$start_layout ne "" && ![file readable $start_layout]} {
  error "cannot read the placed layout '$start_layout'"
}
set chain_file "$build_dir/scan_chains.txt"
if {[info exists ::env(SFD_SPARE_CHAINS)] && $::env(SFD_SPARE_CHAINS) ne ""} {
  set chain_file $::env(SFD_SPARE_CHAINS)
}
if {![file readable $chain_file]} {
  error "cannot read the chain record '$chain_file'"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout

set block [ord::get_db_block]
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

proc finish {summary} {
  global misses
  if {$misses} {
    puts "spare check: $misses misses"
    exit 1
  }
  puts "spare check: $summary"
}

proc box_um {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# A count with a few of the names
proc examples {names} {
  if {![llength $names]} {
    return ""
  } elseif {[llength $names] > 6} {
    return " ([join [lrange $names 0 5]] ...)"
  }
  return " ([join $names])"
}

# ------------------------------------------------------------------
# Spare cells by cluster
# ------------------------------------------------------------------

set clusters {}
set strangers {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match spare_* $name]} {
    continue
  }
  if {[regexp {^spare_([fp][0-9]{2})_(0|[1-9][0-9]*|tie)$} $name -> cluster slot]} {
    dict set clusters $cluster $slot $inst
  } else {
    lappend strangers $name
  }
}
set cluster_names [lsort [dict keys $clusters]]

verdict [expr {[info exists spare_cells] && $spare_cells == 1}] "spare cells asked for by the grade's settings"
if {![llength $cluster_names] && ![llength $strangers]} {
  verdict 0 "spare cells in [file tail $layout]"
  finish ""
}

set unset [lmap name {spare_distance spare_sample spare_tie spare_full_mix spare_partial_mix} {
  expr {[info exists $name] ? [continue] : $name}
}]
if {[llength $unset]} {
  error "the grade's settings lack [join $unset {, }]"
}
if {$spare_sample <= 0} {
  error "spare_sample is $spare_sample um"
}

# ------------------------------------------------------------------
# Cells of each cluster
# ------------------------------------------------------------------

proc expand {mix} {
  set cells {}
  foreach {master count} $mix {
    lappend cells {*}[lrepeat $count $master]
  }
  return $cells
}

set wanted_masters(f) [expand $spare_full_mix]
set wanted_masters(p) [expand $spare_partial_mix]
set cluster_count(f) 0
set cluster_count(p) 0
set mix_faults(f) {}
set mix_faults(p) {}
foreach cluster $cluster_names {
  set kind [string index $cluster 0]
  incr cluster_count($kind)
  set wanted [dict create tie $spare_tie]
  set slot 0
  foreach master $wanted_masters($kind) {
    dict set wanted $slot $master
    incr slot
  }
  set found [dict get $clusters $cluster]
  dict for {slot master} $wanted {
    if {![dict exists $found $slot]} {
      lappend mix_faults($kind) "spare_${cluster}_$slot missing"
    } elseif {[[[dict get $found $slot] getMaster] getName] ne $master} {
      lappend mix_faults($kind) "spare_${cluster}_$slot is [[[dict get $found $slot] getMaster] getName]"
    }
  }
  foreach slot [dict keys $found] {
    if {![dict exists $wanted $slot]} {
      lappend mix_faults($kind) "spare_${cluster}_$slot extra"
    }
  }
}
verdict [expr {![llength $mix_faults(f)]}] \
  "$cluster_count(f) full clusters of [llength $wanted_masters(f)] cells and a tie, in the order of the mix[examples $mix_faults(f)]"
verdict [expr {![llength $mix_faults(p)]}] \
  "$cluster_count(p) partial clusters of [llength $wanted_masters(p)] cells and a tie, in the order of the mix[examples $mix_faults(p)]"
verdict [expr {![llength $strangers]}] "no other spare_* instance[examples $strangers]"

# Masters, area and share
set spare_insts {}
set by_master {}
set spare_area 0.0
foreach cluster $cluster_names {
  dict for {slot inst} [dict get $clusters $cluster] {
    lappend spare_insts $inst
    set master [$inst getMaster]
    dict incr by_master [$master getName]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set logic_cells 0
set logic_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set name [$master getName]
  if {![info exists has_signal($name)]} {
    set has_signal($name) 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set has_signal($name) 1
      }
    }
  }
  if {$has_signal($name)} {
    incr logic_cells
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

puts [format "info  %-22s %6s" master cells]
foreach master [lsort [dict keys $by_master]] {
  puts [format "info  %-22s %6d" $master [dict get $by_master $master]]
}
puts [format "info  %d full and %d partial clusters, %d spare and tie cells of %.2f um2" \
  $cluster_count(f) $cluster_count(p) [llength $spare_insts] $spare_area]
puts [format "info  %.2f%% of the %d placed cells with signal pins, %.2f%% of their %.1f um2" \
  [expr {100.0 * [llength $spare_insts] / max(1, $logic_cells)}] $logic_cells \
  [expr {100.0 * $spare_area / max(1.0, $logic_area)}] $logic_area]

# ------------------------------------------------------------------
# Memories, zones and pin channels
# ------------------------------------------------------------------

set memories {}
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [box_um [$inst getBBox]]
    lappend memories [list [$inst getOrient] {*}$box]
    lassign $box x0 y0 x1 y1
    lappend halos [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
}

set captures {}
foreach name {capture_stage1 capture_stage2} {
  set region [$block findRegion $name]
  if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
    error "[file tail $layout] has no region $name"
  }
  foreach boundary [$region getBoundaries] {
    lappend captures [box_um $boundary]
  }
}

# A channel lies between a memory turned MY and one in R0 east of it
# whose pins face it, over their common height and the halos at its ends
set channel_gap     16.0
set channel_overlap 5.0
set channels {}
foreach west $memories {
  lassign $west west_orient wx0 wy0 wx1 wy1
  foreach east $memories {
    lassign $east east_orient ex0 ey0 ex1 ey1
    set low  [expr {max($wy0, $ey0)}]
    set high [expr {min($wy1, $ey1)}]
    if {$west_orient eq "MY" && $east_orient eq "R0" && $ex0 > $wx1 && $ex0 - $wx1 < $channel_gap
        && $high - $low >= $channel_overlap} {
      lappend channels [list $wx1 [expr {$low - $macro_halo}] $ex0 [expr {$high + $macro_halo}]]
    }
  }
}
puts "info  [llength $memories] memories, [llength $channels] pin channels"

# The top of the north keep-out, where the capture ECO places its
# buffers, as the floorplan derives the keep-out from the die
set keepouts {}
if {[info exists spare_north_depth]} {
  set die_box [box_um [$block getDieArea]]
  set keepout_x0 [expr {$capture_start * [lindex $die_box 2]}]
  set keepout_x1 [expr {$keepout_x0 + $capture_span + $eco_shift}]
  lappend keepouts [list $keepout_x0 [expr {[lindex $die_box 3] - $spare_north_depth}] $keepout_x1 [lindex $die_box 3]]
}

# ------------------------------------------------------------------
# Distance from every row point
# ------------------------------------------------------------------

set centres(f) {}
set centres(p) {}
foreach cluster $cluster_names {
  set sum_x 0.0
  set sum_y 0.0
  set cells [dict values [dict get $clusters $cluster]]
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
  }
  lappend centres([string index $cluster 0]) [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
set centres(f) [lsort -real -index 0 $centres(f)]
set centres(all) [lsort -real -index 0 [concat $centres(f) $centres(p)]]

# Distance from each point of a row to its nearest centre, in one sweep
# from the west and one from the east. Both the points and the centres
# are in order of x.
proc row_distances {xs y centres} {
  set count [llength $centres]
  set west {}
  set best 1e30
  set index 0
  foreach x $xs {
    while {$index < $count && [lindex $centres $index 0] <= $x} {
      lassign [lindex $centres $index] cx cy
      set best [expr {min($best, abs($cy - $y) - $cx)}]
      incr index
    }
    lappend west [expr {$x + $best}]
  }
  set distances [lrepeat [llength $xs] 0.0]
  set best 1e30
  set index [expr {$count - 1}]
  for {set point [expr {[llength $xs] - 1}]} {$point >= 0} {incr point -1} {
    set x [lindex $xs $point]
    while {$index >= 0 && [lindex $centres $index 0] >= $x} {
      lassign [lindex $centres $index] cx cy
      set best [expr {min($best, abs($cy - $y) + $cx)}]
      incr index -1
    }
    lset distances $point [expr {min([lindex $west $point], $best - $x)}]
  }
  return $distances
}

set limit(channel) $spare_distance
set limit(other)   $spare_distance
foreach class {channel other} {
  set points($class) 0
  set beyond($class) 0
  set worst($class)  {-1.0 0 0}
}

set started [clock milliseconds]
set rows 0
foreach row [$block getRows] {
  incr rows
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2.0}]
  set xs {}
  for {set step 0} {$x0 + $step * $spare_sample < $x1 - 1e-6} {incr step} {
    lappend xs [expr {$x0 + $step * $spare_sample}]
  }
  lappend xs $x1

  set row_channels [lmap box $channels { expr {$y >= [lindex $box 1] && $y <= [lindex $box 3] ? $box : [continue]} }]
  set full_distances [row_distances $xs $y $centres(f)]
  set all_distances  [row_distances $xs $y $centres(all)]
  foreach x $xs full $full_distances all $all_distances {
    set class other
    foreach box $row_channels {
      if {$x >= [lindex $box 0] && $x <= [lindex $box 2]} {
        set class channel
      }
    }
    set distance [expr {$class eq "channel" ? $all : $full}]
    incr points($class)
    if {$distance > $limit($class) + 1e-6} {
      incr beyond($class)
    }
    if {$distance > [lindex $worst($class) 0]} {
      set worst($class) [list $distance $x $y]
    }
  }
}
set point_total [expr {$points(channel) + $points(other)}]
puts [format "info  %d points on %d rows every %.1f um, %.1f s" $point_total $rows $spare_sample \
  [expr {([clock milliseconds] - $started) / 1000.0}]]

set target(channel) "a full or partial cluster"
set target(other)   "a full cluster"
set title(channel)  "pin channel"
set title(other)    "other"
foreach class {channel other} {
  lassign $worst($class) distance x y
  verdict [expr {$points($class) > 0 && !$beyond($class)}] [format \
    "distance, %s: %d points, %d beyond %.1f um to %s, worst %.2f um at (%.2f, %.2f)" \
    $title($class) $points($class) $beyond($class) $limit($class) $target($class) $distance $x $y]
}

# ------------------------------------------------------------------
# Keep-out zones
# ------------------------------------------------------------------

set in_halo    {}
set in_capture {}
set in_keepout {}
foreach inst $spare_insts {
  set box  [box_um [$inst getBBox]]
  set name [plain [$inst getName]]
  foreach halo $halos {
    if {[overlaps $box $halo]} {
      lappend in_halo $name
      break
    }
  }
  foreach capture $captures {
    if {[overlaps $box $capture]} {
      lappend in_capture $name
      break
    }
  }
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      lappend in_keepout $name
      break
    }
  }
}
verdict [expr {![llength $in_halo]}] \
  [format "%d spare cells in a memory's %.1f um halo%s" [llength $in_halo] $macro_halo [examples $in_halo]]
verdict [expr {![llength $in_capture]}] "[llength $in_capture] spare cells in a capture region[examples $in_capture]"
if {[llength $keepouts]} {
  verdict [expr {![llength $in_keepout]}] [format "%d spare cells in the top %.1f um of the north keep-out%s" \
    [llength $in_keepout] $spare_north_depth [examples $in_keepout]]
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Where a net comes from, back through single-input cells whose master
# matches a pattern, counting the inverters: {port NAME inverters} or
# {cell INST/PIN MASTER inverters}
proc net_source {net through} {
  set inverters 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list open "" "" $inverters]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] "" $inverters]
      }
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} {
      return [list drivers [llength $drivers] "" $inverters]
    }
    set driver [lindex $drivers 0]
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs [signal_pins $inst in]
    if {![regexp $through $master] || [llength $inputs] != 1} {
      return [list cell "[plain [$inst getName]]/[[$driver getMTerm] getName]" $master $inverters]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list loop "" "" $inverters]
}

# Ends that a net reaches forward through buffers: {port NAME} or
# {cell INST/PIN MASTER}
proc net_ends {net} {
  set ends {}
  set nets [list [list $net 0]]
  for {set index 0} {$index < [llength $nets] && $index < 1000} {incr index} {
    lassign [lindex $nets $index] net inverters
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName] "" $inverters]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set count [expr {$inverters + [regexp {^INV} $master]}]
        foreach output [signal_pins $inst out] {
          if {[$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $count]
          }
        }
      } else {
        lappend ends [list cell "[plain [$inst getName]]/[[$iterm getMTerm] getName]" $master $inverters]
      }
    }
  }
  return $ends
}

# Chain record: a line "chain N length L", then the names of its flops
set chained {}
set record [open $chain_file]
set line_number 0
set chain ""
while {[gets $record line] >= 0} {
  incr line_number
  if {[regexp {^chain ([0-9]+) length ([0-9]+)$} $line -> number length]} {
    if {$chain ne "" && $listed != $chain_length} {
      error "$chain_file: chain $chain lists $listed flops, not $chain_length"
    }
    set chain        $number
    set chain_length $length
    set listed       0
  } elseif {$chain ne "" && [regexp {^\S+$} $line]} {
    dict set chained $line $chain
    incr listed
  } else {
    error "$chain_file line $line_number: cannot read '$line'"
  }
}
close $record
if {$chain eq "" || $listed != $chain_length} {
  error "$chain_file holds no whole chain"
}

set gate_faults  {}
set tie_faults   {}
set flop_faults  {}
set clock_faults {}
set chain_faults {}
set unrecorded   {}
set flops        0
set flop_clocks  {clk_core 0 clk_pix 0}
foreach cluster $cluster_names {
  set cells [dict get $clusters $cluster]
  if {![dict exists $cells tie]} {
    lappend tie_faults "spare_$cluster has no tie"
    continue
  }
  set tie_outputs [signal_pins [dict get $cells tie] out]
  set tie_net [expr {[llength $tie_outputs] == 1 ? [[lindex $tie_outputs 0] getNet] : "NULL"}]
  if {$tie_net eq "NULL"} {
    lappend tie_faults "spare_${cluster}_tie drives no net"
    continue
  }
  foreach iterm [$tie_net getITerms] {
    if {![string match "spare_${cluster}_*" [plain [[$iterm getInst] getName]]]} {
      lappend tie_faults "[plain [$tie_net getName]] reaches [plain [[$iterm getInst] getName]]"
    }
  }
  foreach bterm [$tie_net getBTerms] {
    lappend tie_faults "[plain [$tie_net getName]] reaches port [$bterm getName]"
  }

  dict for {slot inst} $cells {
    set name   [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$slot eq "tie"} {
      continue
    }
    if {![regexp {^SDF} $master]} {
      foreach iterm [signal_pins $inst in] {
        if {[$iterm getNet] ne $tie_net} {
          lappend gate_faults "$name/[[$iterm getMTerm] getName] not tied"
        }
      }
      foreach iterm [signal_pins $inst out] {
        if {[$iterm getNet] ne "NULL"} {
          lappend gate_faults "$name/[[$iterm getMTerm] getName] drives [plain [[$iterm getNet] getName]]"
        }
      }
      continue
    }

    incr flops
    if {[[$inst findITerm D] getNet] ne $tie_net} {
      lappend flop_faults "$name/D not tied"
    }
    lassign [net_source [[$inst findITerm SE] getNet] {^(BUF|HB|INV)}] kind from master inverters
    if {$kind ne "port" || $from ne "scan_en" || $inverters % 2} {
      lappend flop_faults "$name/SE from $kind $from $master through $inverters inverters"
    }
    lassign [net_source [[$inst findITerm CLK] getNet] {^(BUF|HB|INV|CKINV)}] kind from master inverters
    if {$kind eq "port" && $from in {clk_core clk_pix}} {
      dict incr flop_clocks $from
    } else {
      lappend clock_faults "$name/CLK from $kind $from $master"
    }
    lassign [net_source [[$inst findITerm SI] getNet] {^(BUF|HB|INV)}] kind from master inverters
    if {!($kind eq "port" && [regexp {^scan_in\[[0-9]+\]$} $from]) && !($kind eq "cell" && [regexp {/QN$} $from] && [regexp {^SDF} $master])} {
      lappend chain_faults "$name/SI from $kind $from $master"
    }
    set ends [net_ends [[$inst findITerm QN] getNet]]
    lassign [lindex $ends 0] kind to master inverters
    if {[llength $ends] != 1 || $inverters % 2 || !(($kind eq "port" && [regexp {^scan_out\[[0-9]+\]$} $to])
                                   || ($kind eq "cell" && [regexp {/SI$} $to] && [regexp {^SDF} $master]))} {
      lappend chain_faults "$name/QN reaches [llength $ends] ends such as $kind $to $master through $inverters inverters"
    }
    if {![dict exists $chained $name]} {
      lappend unrecorded $name
    }
  }
}
verdict [expr {![llength $gate_faults]}] "spare gate inputs on their own tie, outputs open[examples $gate_faults]"
verdict [expr {![llength $tie_faults]}] "tie nets reach their own cluster alone[examples $tie_faults]"
verdict [expr {![llength $flop_faults]}] "spare flops with D tied and SE from scan_en through an even count of inverters[examples $flop_faults]"
verdict [expr {![llength $clock_faults]}] "spare flops clocked from clk_core or clk_pix through buffers and inverters alone[examples $clock_faults]"
verdict [expr {![llength $chain_faults]}] "spare flops in a chain, SI from the last element, QN to the next through buffers or pairs of inverters[examples $chain_faults]"
verdict [expr {![llength $unrecorded]}] "[expr {$flops - [llength $unrecorded]}] of $flops spare flops in [file tail $chain_file][examples $unrecorded]"
puts "info  spare flops on clk_core [dict get $flop_clocks clk_core], on clk_pix [dict get $flop_clocks clk_pix]"

# ------------------------------------------------------------------
# Placement status
# ------------------------------------------------------------------

set loose [lmap inst $spare_insts { expr {[$inst getPlacementStatus] eq "FIRM" ? [continue] : [plain [$inst getName]]} }]
verdict [expr {![llength $loose]}] "[expr {[llength $spare_insts] - [llength $loose]}] of [llength $spare_insts] spare and tie cells FIXED[examples $loose]"

# Spare cells of a DEF: name -> {master x y orient}
proc def_spares {file} {
  global dbu
  set source [open $file]
  set text [read $source]
  close $source
  if {![regexp -line {^\s*UNITS DISTANCE MICRONS ([0-9]+) ;\s*$} $text -> units] || $units != $dbu} {
    error "$file has no units of $dbu per micron"
  }
  set first [string first "\nCOMPONENTS " $text]
  set last  [string first "\nEND COMPONENTS" $text]
  if {$first < 0 || $last < $first} {
    error "$file has no components"
  }
  set lines [split [string range $text [expr {$first + 1}] [expr {$last - 1}]] \n]
  unset text
  if {![regexp {^COMPONENTS ([0-9]+) ;\s*$} [lindex $lines 0] -> count]} {
    error "$file: cannot read '[lindex $lines 0]'"
  }

  set spares {}
  set statements 0
  set statement ""
  foreach line [lrange $lines 1 end] {
    set line [string trim $line]
    if {$line eq "" && $statement eq ""} {
      continue
    }
    if {$statement eq "" && ![string match "- *" $line]} {
      error "$file: cannot read '$line' in the components"
    }
    append statement " " $line
    if {[string index $line end] ne ";"} {
      continue
    }
    incr statements
    if {![regexp {^\s*- (\S+) (\S+)(.*);$} $statement -> name master options]} {
      error "$file: cannot read '$statement'"
    }
    set name [plain $name]
    if {[string match spare_* $name]} {
      if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?[0-9]+) (-?[0-9]+) \) (N|S|E|W|FN|FS|FE|FW)\M} $options -> x y orient]} {
        error "$file: no place for $name in '$statement'"
      }
      dict set spares $name [list $master $x $y $orient]
    }
    set statement ""
  }
  if {$statement ne "" || $statements != $count} {
    error "$file: $statements components read, $count declared"
  }
  return $spares
}

set summary "[llength $cluster_names] clusters, [llength $spare_insts] cells"
if {$start_layout ne ""} {
  set orient_names {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
  set now {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[string match spare_* $name]} {
      set location [$inst getLocation]
      dict set now $name [list [[$inst getMaster] getName] {*}$location [dict get $orient_names [$inst getOrient]]]
    }
  }
  set before [def_spares $start_layout]

  set removed {}
  set added   {}
  set moved   {}
  set resized {}
  foreach name [lsort -dictionary [dict keys $before]] {
    if {![dict exists $now $name]} {
      lappend removed $name
      continue
    }
    set old [dict get $before $name]
    set new [dict get $now $name]
    if {[lindex $old 0] ne [lindex $new 0]} {
      lappend resized $name
    }
    if {[lrange $old 1 3] ne [lrange $new 1 3]} {
      lappend moved $name
    }
  }
  foreach name [lsort -dictionary [dict keys $now]] {
    if {![dict exists $before $name]} {
      lappend added $name
    }
  }
  verdict [expr {![llength $removed] && ![llength $added] && ![llength $moved] && ![llength $resized]}] [format \
    "spare cells as in %s: %d there, removed %d%s, added %d%s, moved %d%s, resized %d%s" \
    [file tail $start_layout] [dict size $before] [llength $removed] [examples $removed] [llength $added] [examples $added] \
    [llength $moved] [examples $moved] [llength $resized] [examples $resized]]
  append summary ", as placed in [file tail $start_layout]"
}

finish "$summary, every rule met"
