# ==================================================================
# report.tcl : timing, skew, cells and area of a stage
# ==================================================================

# ------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------

# Clock pins of the memories, found as pins of the clock networks
proc memory_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] \
                         -filter "is_clock==1"]
    }
  }
  return $pins
}

# Clock and rising arrival at a pin, midway between early and late
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return ""
}

# Spread of the clock arrivals at the registers and memories of one
# clock: {register_min register_max memory_min memory_max}. Clock gates
# are not sinks and are left out.
proc clock_spread {clock corner memory_pins} {
  set registers {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    lassign [pin_arrival $pin $corner] found time
    if {$found eq $clock} {
      lappend registers $time
    }
  }
  set memories {}
  foreach pin $memory_pins {
    lassign [pin_arrival $pin $corner] found time
    if {$found eq $clock} {
      lappend memories $time
    }
  }
  set spread {}
  foreach times [list $registers $memories] {
    if {[llength $times]} {
      lappend spread [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
    } else {
      lappend spread "" ""
    }
  }
  return $spread
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# Cells without taps and fillers, their area, and the SLVT share
proc cell_figures {block} {
  set count 0
  set slvt  0
  set area  0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    incr count
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return [list $count $area [expr {$count ? 100.0 * $slvt / $count : 0.0}]]
}

# ------------------------------------------------------------------
# Buffer tree of a port
# ------------------------------------------------------------------

# Buffers and inverters below a port, the pins that they reach, the
# depth, and the largest fanout of any net of the tree
proc port_tree {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set sinks 0
  set depth 0
  set widest 0
  while {[llength $nets]} {
    set below {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend below [$output getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $below]} {
      incr depth
    }
    set nets $below
  }
  return [list $buffers $sinks $depth $widest]
}

# ------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------

# Markers in a report that the router's checker wrote
proc drc_count {file} {
  if {![file readable $file]} {
    error "no router report $file"
  }
  set report [open $file r]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

# ------------------------------------------------------------------
# Watched paths
# ------------------------------------------------------------------

# Worst setup slack at SS between two groups of registers, given by
# instance name patterns, or "none" where no path joins them
proc watched_slack {from to} {
  set from_cells [get_cells -quiet $from]
  set to_cells [get_cells -quiet $to]
  if {![llength $from_cells] || ![llength $to_cells]} {
    return "none, no register matches"
  }
  set paths [find_timing_paths -path_delay max -corner SS -group_path_count 1 -from $from_cells -to $to_cells]
  if {![llength $paths]} {
    return none
  }
  return [format "%.1f ps" [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# Lines of the watched paths that settings.tcl lists
proc watched_lines {} {
  global watched_paths
  set lines {}
  foreach watched $watched_paths {
    lassign $watched label from to
    lappend lines [format "%-24s setup at SS %s" $label [watched_slack $from $to]]
  }
  return $lines
}

# Hold buffers that repair has added so far
proc hold_buffer_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

# Figures of a stage, printed and written to STAGE_summary.txt
proc stage_summary {stage seconds} {
  global build_dir
  set block [ord::get_db_block]
  set memory_pins [memory_clock_pins $block]
  set lines {}

  foreach corner {SS FF} {
    lappend lines [format "%-8s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  foreach clock {clk_core clk_pix} {
    foreach corner {SS FF} {
      lassign [clock_spread $clock $corner $memory_pins] low high memory_low memory_high
      set all [concat $low $high $memory_low $memory_high]
      set text [format "%-8s %-3s registers %6.1f .. %6.1f ps" $clock $corner $low $high]
      if {$memory_low ne ""} {
        append text [format "  memories %6.1f .. %6.1f ps" $memory_low $memory_high]
      }
      append text [format "  skew %5.1f ps" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
      lappend lines $text
    }
  }

  lassign [port_tree scan_en] buffers sinks depth widest
  lappend lines [format "scan_en  %d buffers in %d levels reach %d pins, largest fanout %d" $buffers $depth $sinks $widest]

  lassign [cell_figures $block] count area slvt
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
  lappend lines [format "cells %d  area %.1f um2  SLVT %.1f%%  of the core %.1f%% without the memories" \
    $count $area $slvt [expr {100.0 * $area / $core_area}]]
  lappend lines "hold buffers [hold_buffer_count $block]"
  lappend lines {*}[watched_lines]
  lappend lines "stage took $seconds s"

  set summary [open $build_dir/${stage}_summary.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
}
