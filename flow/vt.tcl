# ==================================================================
# vt.tcl : SLVT cells chosen by query from the timing
# ==================================================================

# Every LVT logic cell on a setup path whose slack at SS is below the
# target takes its SLVT twin, which has the same footprint and pins, so
# no placement or wiring changes. Flops, clock gates and latches keep
# their threshold. The paths are queried again after each round, until
# none is below the target, no cell is left to swap, or the share of
# SLVT cells would pass the ceiling.
proc slvt_twin {master_name} {
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master_name]} {
    return ""
  }
  if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  return $twin
}

# Logic cells and SLVT cells, without memories, taps and fillers
proc slvt_count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# ESTIMATE is the parasitics estimate of the stage, placement or
# global_routing
proc swap_to_slvt {target ceiling rounds path_count estimate} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -$estimate
    set paths [find_timing_paths -path_delay max -corner SS -group_path_count $path_count \
                 -endpoint_path_count 1 -slack_max $target]
    if {![llength $paths]} {
      break
    }
    set cells {}
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        set cell [get_property $pin instance]
        if {$cell eq "" || [get_property $cell is_macro]} {
          continue
        }
        set name [get_full_name $cell]
        if {[dict exists $cells $name]} {
          continue
        }
        set twin [slvt_twin [get_property $cell ref_name]]
        if {$twin ne "" && [$db findMaster $twin] ne "NULL"} {
          dict set cells $name $twin
        }
      }
    }
    lassign [slvt_count $block] total slvt
    set room [expr {int($ceiling * $total) - $slvt}]
    if {![dict size $cells] || $room <= 0} {
      break
    }
    # SLVT is barred to the repairs, not to this step
    set count 0
    unset_dont_use *_ASAP7_75t_SL
    dict for {name twin} $cells {
      if {$count >= $room} {
        break
      }
      replace_cell [get_cells $name] [get_lib_cells */$twin]
      incr count
    }
    set_dont_use *_ASAP7_75t_SL
    incr swapped $count
    lassign [slvt_count $block] total slvt
    puts [format "vt: round %d, %d paths under %.1f ps, %d cells to SLVT, share %.2f%%" \
      $round [llength $paths] $target $count [expr {100.0 * $slvt / max(1, $total)}]]
  }
  estimate_parasitics -$estimate
  return $swapped
}
