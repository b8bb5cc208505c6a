# ==================================================================
# leakage.tcl : higher threshold where setup slack allows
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
read_db $::env(SFD_LEAKAGE_SOURCE)

# The ECO revision's constraints are the base's with the defect and
# capture budgets raised from 380 to 470 ps, so every path has the lower
# slack under them, and a swap judged on them holds in both revisions.
set scan_free 1
set ::clock_tree_built 1
read_sdc $leakage_sdc
source $rc_file
set_wire_rc -clock -layer $clock_estimate_layer
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SFD_LEAKAGE_SPEF)
}

set block [ord::get_db_block]
set db    [ord::get_db]
set stage_start [clock seconds]
stage_summary leakage_start 0

# ------------------------------------------------------------------
# Cells that may move up one threshold
# ------------------------------------------------------------------

# Spares, ties, flops, clock gates, latches, fixed or firm cells, cells
# marked dont_touch and every cell on a clock net keep their threshold.
proc twin_of {master_name} {
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} $master_name]} {
    return ""
  }
  if {[regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin]} {
    return $twin
  }
  if {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} twin]} {
    return $twin
  }
  return ""
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc candidates {} {
  global block db
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[string match spare_* [$inst getName]] || [on_clock_net $inst]} {
      continue
    }
    set twin [twin_of [$master getName]]
    if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
      continue
    }
    lappend found $inst
  }
  return $found
}

# Worst setup slack through a cell's outputs, in ps
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$iterm getName /]] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Logic cells by threshold, as SLVT LVT RVT counts
proc vt_counts {} {
  global block
  set counts {SL 0 L 0 R 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return [dict values $counts]
}

# Cells of a path and the other loads of its nets, whose input
# capacitance moves with their threshold
proc path_cells {path_end} {
  global block
  set names {}
  foreach pin [[$path_end path] pins] {
    set cell [get_property $pin instance]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    dict set names [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach load [$net getITerms] {
        dict set names [[$load getInst] getName] 1
      }
    }
  }
  return [dict keys $names]
}

# ------------------------------------------------------------------
# Swaps, in two steps
# ------------------------------------------------------------------

# Every candidate with leakage_guard of slack above the floor moves up
# one threshold. Paths that then fall below the floor take back the
# cells of this step, a batch at a time, until none that is left below
# it holds one. A path that started below the floor holds no swap, since
# its cells lack the slack.
set start_setup [worst_slack -max -corner SS]
set start_hold  [worst_slack -min -corner FF]
set floor $leakage_floor
set start_counts [vt_counts]
puts [format "leakage: start setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, cells SLVT %d LVT %d RVT %d, floor %.1f ps" \
  $start_setup $start_hold {*}$start_counts $floor]

set swapped {}
foreach {from to} {SL L L R} {
  set step {}
  foreach inst [candidates] {
    set master_name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $master_name]} {
      continue
    }
    if {[cell_slack $inst] < $floor + $leakage_guard} {
      continue
    }
    set twin [$db findMaster [twin_of $master_name]]
    dict set step [$inst getName] [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  set taken [dict size $step]

  for {set round 1} {$round <= $leakage_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner SS -slack_max [expr {$floor - 0.05}] \
                 -group_path_count 2000 -endpoint_path_count 1]
    if {![llength $paths]} {
      break
    }
    set back 0
    foreach path_end $paths {
      foreach name [path_cells $path_end] {
        if {[dict exists $step $name]} {
          lassign [dict get $step $name] inst master
          $inst swapMaster $master
          dict unset step $name
          incr back
        }
      }
    }
    puts [format "leakage: %s to %s round %d, %d paths below %.1f ps, %d cells back" \
      $from $to $round [llength $paths] $floor $back]
    if {!$back} {
      break
    }
  }
  puts [format "leakage: %s to %s, %d of %d cells kept, setup WNS %.1f ps" \
    $from $to [dict size $step] $taken [worst_slack -max -corner SS]]

  # A cell that moved twice goes back to its first master
  dict for {name entry} $step {
    if {![dict exists $swapped $name]} {
      dict set swapped $name $entry
    }
  }
}

# ------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------

# Slower logic seldom cuts hold, but a hold path below the start's
# worst and leakage_hold_floor takes back its swapped cells
set hold_floor [expr {min($start_hold, $leakage_hold_floor)}]
for {set round 1} {$round <= $leakage_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -corner FF -slack_max [expr {$hold_floor - 0.05}] \
               -group_path_count 2000 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set back 0
  foreach path_end $paths {
    foreach name [path_cells $path_end] {
      if {[dict exists $swapped $name]} {
        lassign [dict get $swapped $name] inst master
        $inst swapMaster $master
        dict unset swapped $name
        incr back
      }
    }
  }
  puts [format "leakage: hold round %d, %d paths below %.1f ps at FF, %d cells back" $round [llength $paths] $hold_floor $back]
  if {!$back} {
    break
  }
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

set end_setup [worst_slack -max -corner SS]
set end_hold  [worst_slack -min -corner FF]
puts [format "leakage: end setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, cells SLVT %d LVT %d RVT %d" \
  $end_setup $end_hold {*}[vt_counts]]
if {$end_setup < min($start_setup, $floor) - 0.05} {
  error [format "setup WNS %.1f ps is below the floor of %.1f ps and the start's %.1f ps" $end_setup $floor $start_setup]
}
if {$end_hold < $hold_floor - 0.05} {
  error [format "hold WNS fell from %.1f to %.1f ps" $start_hold $end_hold]
}

write_db  $build_dir/leakage.odb
write_def $build_dir/leakage.def
stage_summary leakage [expr {[clock seconds] - $stage_start}]
