# ==================================================================
# cts.tcl : clock trees and timing repair behind them
# ==================================================================

source flow/settings.tcl
source flow/measure.tcl
source flow/report.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners SS FF
foreach corner {SS FF} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/placed.odb

set scan_free 1
read_sdc $func_sdc
source $rc_file
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set stage_start [clock seconds]

# ------------------------------------------------------------------
# Memory clock pins off the clock nets
# ------------------------------------------------------------------

# Left on the clock nets, the memories get a tree of their own that the
# builder does not balance against the registers. Their clock pins
# leave the nets here and join the register tree once it is built.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin name]]
    lappend memory_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $memory_pins] memory clock pins taken off the clock nets"

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# Each clock gate stands at the centre of the clock pins that it drives,
# so that its branch starts where its registers are
if {$gates_by_sinks} {
  set moved 0
  set travel 0.0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set kept 0
    foreach pattern $gates_in_place {
      if {[name_matches $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {$kept} {
      continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output || ![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {!$count} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {round($sum_x / $count - [$box getDX] / 2.0)}]
    set y [expr {round($sum_y / $count - [$box getDY] / 2.0)}]
    set travel [expr {$travel + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    $inst setLocation $x $y
    incr moved
  }
  detailed_placement
  puts [format "cts: %d clock gates moved to the centre of their registers, %.1f um on average" \
    $moved [expr {$moved ? $travel / $moved / [$block getDbUnitsPerMicron] : 0.0}]]
}

clock_tree_synthesis -max_skew $tree_skew -max_slew $tree_sink_slew {*}$tree_options
set tree_seconds [expr {[clock seconds] - $stage_start}]

# ------------------------------------------------------------------
# Memory clock pins on the register tree
# ------------------------------------------------------------------

# A leaf of the tree is a net that reaches register clock pins, found by
# walking down from the clock port through buffers and inverters alone,
# so that no leaf lies behind a clock gate.
proc tree_leaves {net} {
  set leaves {}
  set below  {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend below [$output getNet]
        }
      }
    } elseif {[regexp {^SDF|^DFF} [$master getName]]} {
      set leaves [list $net]
    }
  }
  foreach next $below {
    lappend leaves {*}[tree_leaves $next]
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# A memory clock pin weighs as much as some fifty register clock pins,
# so each memory gets a strong buffer of its own, fed from the input of
# the leaf driver nearest its clock pins. The memory is then clocked
# a little ahead of the registers of that leaf, whose latency stays.
set memories {}
foreach entry $memory_pins {
  lassign $entry iterm old_net
  dict lappend memories [[$iterm getInst] getName] $entry
}

set memory_buffer [[ord::get_db] findMaster $memory_clock_buffer]
set copies 0
set fed {}
dict for {memory entries} $memories {
  lassign [lindex $entries 0] iterm old_net
  set root [$old_net getName]
  if {![info exists leaves($root)]} {
    set leaves($root) [lmap leaf [tree_leaves $old_net] { net_driver $leaf }]
    if {![llength $leaves($root)]} {
      error "the tree of $root has no leaf net"
    }
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach driver $leaves($root) {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$memory_buffers_apart && [dict exists $fed [input_net $driver]]} {
      continue
    }
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf driver of $root is left for the memory $memory"
  }
  dict set fed [input_net $best] 1

  set copy [odb::dbInst_create $block $memory_buffer clkbuf_memory_${copies}_$root]
  set net  [odb::dbNet_create $block clknet_memory_${copies}_$root]
  $net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [input_net $best]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  $copy setLocation [expr {int($x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
  incr copies
}
puts "cts: [llength $memory_pins] memory clock pins of $copies memories hung beside register leaves"
detailed_placement

# ------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------

# Port budgets count from the mean register arrival, known only now.
# A port delay that is set again keeps its old reference, so the port
# delays go before the constraints are read again.
set ::clock_tree_built 1
set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in {clk_core clk_pix} ? [continue] : $port} }]
foreach clock {clk_core clk_pix} {
  unset_input_delay  -clock $clock $inputs
  unset_output_delay -clock $clock [all_outputs]
}
source $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

repair_design
if {$vt_by_query} {
  source flow/vt.tcl
  set swapped [swap_to_slvt $vt_target $vt_ceiling $vt_rounds $vt_paths placement]
  puts "vt: $swapped cells to SLVT behind the tree"
}
repair_timing -setup -setup_margin $cts_setup_margin {*}$repair_setup_options

# RVT buffers join for hold alone, where their slower edges cost no setup.
# Ends that meet the margin are left alone, as padding them took some
# 4,000 buffers, mostly on scan paths.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin -hold_missed_only
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
global_connect
set faults [supply_faults $block]
if {[llength $faults]} {
  error "[llength $faults] supply pins without a net, such as [lrange $faults 0 4]"
}
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $build_dir/cts_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $build_dir/cts_hold_paths.txt
puts "cts: the trees took $tree_seconds s"
stage_summary cts [expr {[clock seconds] - $stage_start}]

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def

# ------------------------------------------------------------------
# The ECO revision's budgets on this tree
# ------------------------------------------------------------------

# An ECO revision freezes this tree, so a level that asks for it is
# judged here under the ECO's tighter port budgets too, once the
# database is written
if {$tree_eco_sdc ne ""} {
  foreach clock {clk_core clk_pix} {
    unset_input_delay  -clock $clock $inputs
    unset_output_delay -clock $clock [all_outputs]
  }
  source $tree_eco_sdc
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $build_dir/cts_eco_paths.txt
  puts "cts: under $tree_eco_sdc worst setup slack at SS [format %.1f [worst_slack -max -corner SS]] ps"
  foreach {label ports} {{defect stream in} defect_ready {defect stream out} {defect_valid defect_data*}
                         {capture in} cap_in_* {capture out} cap_out_*} {
    set from_to [expr {[string match *out $label] ? "-to" : "-from"}]
    set path [lindex [find_timing_paths -path_delay max -corner SS $from_to [get_ports $ports]] 0]
    puts [format "cts: under %s %-18s setup at SS %.1f ps" $tree_eco_sdc $label [get_property $path slack]]
  }
}
