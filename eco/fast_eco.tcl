# ==================================================================
# fast_eco.tcl : clamp flags wired from the grade's spare cells
# ==================================================================

source flow/settings.tcl
source flow/measure.tcl

set source_def $::env(SFD_ECO_SOURCE_DEF)
set source_spef $::env(SFD_ECO_SOURCE_SPEF)
set out_dir $build_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_def $source_def

set scan_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
source $rc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Logic joined
# ------------------------------------------------------------------

# Nets of the grade's netlist that carry the terms of the new function,
# found by eco/find_nets.py from the registers that the RTL names and
# proved by equivalence once the change is wired
set raising_n   u_detector._1873_   ;# !(hits > tile_hit_high)
set over_max_n  u_detector._1903_   ;# !(2 T > tile_thr_max)
set below_low   u_detector._1885_   ;# hits < tile_hit_low
set under_min_n u_detector._1863_   ;# !((T >> 1) < tile_thr_min)
set tile_end    u_detector._1023_   ;# the step's cycle
set status_sel  u_detector._1111_   ;# neither residual nor defect record

# The status push's bits 2 and 1, whose D nets are spliced
set push_bit2     {u_detector.push_data\[2\]$_DFF_P_}
set push_bit1     {u_detector.push_data\[1\]$_DFF_P_}
set push_bit2_old u_detector._1196_
set push_bit1_old u_detector._1187_

# ------------------------------------------------------------------
# Spares by query
# ------------------------------------------------------------------

# A spare is free while its outputs are open and its inputs sit on its
# cluster's tie net
proc spare_is_free {inst} {
  set cluster [lindex [split [$inst getName] _] 1]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [[$iterm getMTerm] getName] ne "QN"} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ni {SI SE CLK} && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_low")} {
      return 0
    }
  }
  return 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Free spares of every full cluster, by master, and each cluster's centre
array set free {}
array set members {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(f\d+)_\d+$} [$inst getName] -> cluster]} {
    continue
  }
  lappend members($cluster) $inst
  if {[spare_is_free $inst]} {
    lappend free($cluster,[string map {_ASAP7_75t_L {} _ASAP7_75t_R _R} [[$inst getMaster] getName]]) $inst
  }
}
foreach cluster [array names members] {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members($cluster) {
    lassign [inst_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre($cluster) [list [expr {$sum_x / [llength $members($cluster)]}] [expr {$sum_y / [llength $members($cluster)]}]]
}

# The instance that drives a net, or the named instance itself
proc place_of {name} {
  global block
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [inst_centre [$iterm getInst]]
      }
    }
    error "fast_eco: net $name has no driver"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "fast_eco: no net or instance $name"
  }
  return [inst_centre $inst]
}

# The nearest full cluster, by wire (x plus y) from the centre of the
# drivers and flops that a group joins, that still holds every master
# of the group free. The group then takes those cells.
proc take_spares {group masters joined} {
  global free centre dbu
  set sum_x 0.0
  set sum_y 0.0
  foreach name $joined {
    lassign [place_of $name] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set anchor_x [expr {$sum_x / [llength $joined]}]
  set anchor_y [expr {$sum_y / [llength $joined]}]

  set best ""
  foreach cluster [lsort [array names centre]] {
    set complete 1
    foreach master $masters {
      set needed [llength [lsearch -all $masters $master]]
      if {![info exists free($cluster,$master)] || [llength $free($cluster,$master)] < $needed} {
        set complete 0
      }
    }
    if {!$complete} {
      continue
    }
    lassign $centre($cluster) x y
    set distance [expr {(abs($x - $anchor_x) + abs($y - $anchor_y)) / $dbu}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "fast_eco: no full cluster holds $masters free for $group"
  }

  set cells [dict create]
  foreach master $masters {
    dict lappend cells $master [lindex $free($best,$master) 0]
    set free($best,$master) [lrange $free($best,$master) 1 end]
  }
  puts [format "fast_eco: %-9s takes cluster %s, %.1f um from the logic that it joins: %s" $group $best $best_distance \
          [join [lmap master $masters { [lindex [dict get $cells $master] 0] getName }] " "]]
  return $cells
}

# Each flag is kept in a flop of its own cluster, the inverter and
# buffer of that cluster carry it to the push cluster
set max_cells  [take_spares clamp_max {SDFHx1 NOR2x1 NOR3x1 AO21x1 INVx1 BUFx2} \
                  [list $raising_n $over_max_n $tile_end]]
set min_cells  [take_spares clamp_min {SDFHx1 NAND2x1 NOR2x1 NOR3x1 AO21x1 INVx1 BUFx2} \
                  [list $raising_n $below_low $under_min_n $tile_end]]
set push_cells [take_spares push {AO21x1 AND2x2 OR2x2} \
                  [list $push_bit2 $push_bit1 $push_bit2_old $push_bit1_old $status_sel]]

proc cell_of {cells master} {
  return [[lindex [dict get $cells $master] 0] getName]
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

# The flop's QN net keeps its scan chain load, so each flop keeps the
# flag's own polarity: it stores clamp_max (clamp_min) as the RTL does.
proc qn_net {cells} {
  global block
  set flop [$block findInst [cell_of $cells SDFHx1]]
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "fast_eco: [$flop getName] has no QN net"
  }
  return [$net getName]
}
set max_flag_n [qn_net $max_cells]
set min_flag_n [qn_net $min_cells]

# Instance, pin and net of each connection. The tie cell keeps every
# spare input not named here, so NOR3x1 serves as a two-input NOR.
#   set  = the step's clamp condition of the tile
#   hold = the flag kept, away from the step
#   next = the flag after this cycle, the flop's D
set connections [list \
  [cell_of $max_cells NOR2x1]  A   $raising_n \
  [cell_of $max_cells NOR2x1]  B   $over_max_n \
  [cell_of $max_cells NOR2x1]  Y   eco_clamp_max_set \
  [cell_of $max_cells NOR3x1]  A   $tile_end \
  [cell_of $max_cells NOR3x1]  B   $max_flag_n \
  [cell_of $max_cells NOR3x1]  Y   eco_clamp_max_hold \
  [cell_of $max_cells AO21x1]  A1  $tile_end \
  [cell_of $max_cells AO21x1]  A2  eco_clamp_max_set \
  [cell_of $max_cells AO21x1]  B   eco_clamp_max_hold \
  [cell_of $max_cells AO21x1]  Y   eco_clamp_max_next \
  [cell_of $max_cells SDFHx1]  D   eco_clamp_max_next \
  [cell_of $max_cells INVx1]   A   $max_flag_n \
  [cell_of $max_cells INVx1]   Y   eco_clamp_max \
  [cell_of $max_cells BUFx2]   A   eco_clamp_max \
  [cell_of $max_cells BUFx2]   Y   eco_clamp_max_far \
  [cell_of $min_cells NAND2x1] A   $raising_n \
  [cell_of $min_cells NAND2x1] B   $below_low \
  [cell_of $min_cells NAND2x1] Y   eco_clamp_min_lowering_n \
  [cell_of $min_cells NOR2x1]  A   eco_clamp_min_lowering_n \
  [cell_of $min_cells NOR2x1]  B   $under_min_n \
  [cell_of $min_cells NOR2x1]  Y   eco_clamp_min_set \
  [cell_of $min_cells NOR3x1]  A   $tile_end \
  [cell_of $min_cells NOR3x1]  B   $min_flag_n \
  [cell_of $min_cells NOR3x1]  Y   eco_clamp_min_hold \
  [cell_of $min_cells AO21x1]  A1  $tile_end \
  [cell_of $min_cells AO21x1]  A2  eco_clamp_min_set \
  [cell_of $min_cells AO21x1]  B   eco_clamp_min_hold \
  [cell_of $min_cells AO21x1]  Y   eco_clamp_min_next \
  [cell_of $min_cells SDFHx1]  D   eco_clamp_min_next \
  [cell_of $min_cells INVx1]   A   $min_flag_n \
  [cell_of $min_cells INVx1]   Y   eco_clamp_min \
  [cell_of $min_cells BUFx2]   A   eco_clamp_min \
  [cell_of $min_cells BUFx2]   Y   eco_clamp_min_far \
  [cell_of $push_cells AO21x1] A1  $status_sel \
  [cell_of $push_cells AO21x1] A2  eco_clamp_max_far \
  [cell_of $push_cells AO21x1] B   $push_bit2_old \
  [cell_of $push_cells AO21x1] Y   eco_push_bit2_next \
  $push_bit2                   D   eco_push_bit2_next \
  [cell_of $push_cells AND2x2] A   $status_sel \
  [cell_of $push_cells AND2x2] B   eco_clamp_min_far \
  [cell_of $push_cells AND2x2] Y   eco_push_bit1_status \
  [cell_of $push_cells OR2x2]  A   $push_bit1_old \
  [cell_of $push_cells OR2x2]  B   eco_push_bit1_status \
  [cell_of $push_cells OR2x2]  Y   eco_push_bit1_next \
  $push_bit1                   D   eco_push_bit1_next]

# Nets whose pins change, which are routed anew
set changed {}
foreach {inst pin net} $connections {
  lappend changed $net
  set iterm [[$block findInst $inst] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend changed [[$iterm getNet] getName]
  }
}
set changed [lsort -unique $changed]

# ------------------------------------------------------------------
# Slack and splice cost
# ------------------------------------------------------------------

# Slack at SS through each net that is spliced or loaded, on the
# grade's own parasitics, and the cost that the change puts on it,
# measured as the change of the placement estimate. The script stops
# where the slack does not cover the cost with the margin.
set cost_margin 10.0
set joined [list $raising_n $over_max_n $below_low $under_min_n $tile_end $status_sel \
                 $push_bit2_old $push_bit1_old]

proc worst_slack_through {net} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay max]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

read_spef $source_spef
set slack_signed [dict create]
foreach net $joined {
  dict set slack_signed $net [worst_slack_through $net]
}

estimate_parasitics -placement
set slack_estimate [dict create]
foreach net $joined {
  dict set slack_estimate $net [worst_slack_through $net]
}

# The connections, in the netlist and the timer
foreach inst [concat {*}[dict values $max_cells] {*}[dict values $min_cells] {*}[dict values $push_cells]] {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach {inst pin net} $connections {
  if {[$block findNet $net] eq "NULL"} {
    make_net $net
  }
  set iterm [[$block findInst $inst] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    disconnect_pin [[$iterm getNet] getName] [get_pins $inst/$pin]
  }
  connect_pin $net [get_pins $inst/$pin]
}

estimate_parasitics -placement
set report [open $out_dir/splice_slack.txt w]
puts $report [format "%-22s %10s %10s %10s  %s" net slack_ps cost_ps left_ps verdict]
set short 0
foreach net $joined {
  set signed [dict get $slack_signed $net]
  set after [worst_slack_through $net]
  set cost [expr {[dict get $slack_estimate $net] - $after}]
  set left [expr {$signed - $cost}]
  set verdict [expr {$left >= $cost_margin ? "covered" : "SHORT"}]
  if {$verdict eq "SHORT"} {
    incr short
  }
  puts $report [format "%-22s %10.1f %10.1f %10.1f  %s" $net $signed $cost $left $verdict]
}
foreach net {eco_clamp_max_next eco_clamp_min_next eco_push_bit2_next eco_push_bit1_next} {
  puts $report [format "%-22s %10s %10s %10.1f  %s" $net new - [worst_slack_through $net] \
                  "new path, placement estimate"]
}
close $report
puts [read [open $out_dir/splice_slack.txt]]
if {$short} {
  error "fast_eco: $short nets lack slack for the change with $cost_margin ps of margin"
}

# ------------------------------------------------------------------
# Spares used, and those left near the detector
# ------------------------------------------------------------------

set report [open $out_dir/spares_used.txt w]
puts $report "# spare cells wired by the change"
foreach {group cells} [list clamp_max $max_cells clamp_min $min_cells push $push_cells] {
  dict for {master insts} $cells {
    foreach inst $insts {
      puts $report [format "used  %-10s %-22s %s" $group [$inst getName] [[$inst getMaster] getName]]
    }
  }
}

# Free cells of every full cluster within 40 um of the logic joined
set joined_places [lmap name [concat $joined [list $push_bit2 $push_bit1]] { place_of $name }]
puts $report "# free cells of the full clusters within 40 um of the logic joined"
foreach cluster [lsort [array names centre]] {
  lassign $centre($cluster) x y
  set nearest ""
  foreach place $joined_places {
    set distance [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > 40.0} {
    continue
  }
  set left {}
  foreach key [lsort [array names free $cluster,*]] {
    if {[llength $free($key)]} {
      lappend left "[lindex [split $key ,] 1] [llength $free($key)]"
    }
  }
  puts $report [format "free  %-4s %5.1f um  %s" $cluster $nearest [join $left ", "]]
}
close $report

# ------------------------------------------------------------------
# Patched layout, the changed nets unrouted
# ------------------------------------------------------------------

foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set_dont_touch [get_nets $name]
}
set list [open $out_dir/changed_nets.txt w]
puts $list [join $changed \n]
close $list
puts "fast_eco: [llength $changed] nets changed: $changed"

write_def $out_dir/patched.def
