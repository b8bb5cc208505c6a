# ==================================================================
# check_skew.tcl : clock skew of each domain at its sinks
# ==================================================================

source flow/settings.tcl

set layout [expr {[info exists ::env(SFD_LAYOUT)] ? $::env(SFD_LAYOUT) : ""}]
if {![file readable $layout]} {
  error "cannot read the layout '$layout'"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $layout

# The constraints reuse the name memories for the Liberty cells
set memory_masters $memories
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_file
if {[info exists clock_estimate_layer]} {
  set_wire_rc -clock -layer $clock_estimate_layer
}

set block [ord::get_db_block]
set misses 0
set skew_limit 80.0

proc verdict {ok text} {
  global misses
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# A routed layout is extracted, a placed one estimated from placement
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SFD_SPEF)] && $::env(SFD_SPEF) ne ""} {
  read_spef $::env(SFD_SPEF)
  puts "info  parasitics from $::env(SFD_SPEF)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  puts "info  parasitics extracted from the routing"
} else {
  estimate_parasitics -placement
  puts "info  parasitics estimated from placement"
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# Flop clock pins and every clock pin of the memories. The latches of
# the clock gates are part of the tree, not sinks.
set sinks {}
set flop_sinks 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] ni $memory_masters} {
    dict set sinks [get_full_name $pin] $pin
    incr flop_sinks
  }
}
set memory_cells 0
foreach memory $memory_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $memory" *] {
    incr memory_cells
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}

set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    incr flops
  }
}
verdict [expr {$flop_sinks == $flops && $flops > 0}] "$flop_sinks flop clock pins timed, $flops flops in the layout"
verdict [expr {$memory_cells == $memory_count}] "$memory_cells memories, $memory_count planned, [expr {[dict size $sinks] - $flop_sinks}] memory clock pins"

# ------------------------------------------------------------------
# Arrival at each sink, by domain
# ------------------------------------------------------------------

# The rising arrival at SS, late and early, each with its derate. Skew is
# the spread of the late arrivals and that of the early ones, whichever
# is larger. Comparing late with early would count the derates' own
# spread as skew.
set unclocked {}
set arrivals {}
dict for {name pin} $sinks {
  set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend unclocked "$name ($clocks)"
    continue
  }
  dict lappend arrivals [lindex $clocks 0] [list $late $early $name]
}
verdict [expr {![llength $unclocked]}] \
  "every sink has one clock and an arrival, [llength $unclocked] without [lrange $unclocked 0 3]"

foreach clock {clk_core clk_pix} {
  if {![dict exists $arrivals $clock]} {
    verdict 0 "$clock reaches no sink"
    continue
  }
  set sinks_of_clock [dict get $arrivals $clock]
  set skew 0.0
  foreach {index kind} {0 late 1 early} {
    set sorted [lsort -real -index $index $sinks_of_clock]
    set first [lindex $sorted 0]
    set last  [lindex $sorted end]
    set spread [expr {[lindex $last $index] - [lindex $first $index]}]
    set skew [expr {max($skew, $spread)}]
    puts [format "info  %s %s arrival %.1f .. %.1f ps over %d sinks, %s .. %s" $clock $kind \
      [lindex $first $index] [lindex $last $index] [llength $sorted] [lindex $first 2] [lindex $last 2]]
  }
  verdict [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps at SS, at most %.0f" $clock $skew $skew_limit]
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$misses} {
  puts "skew check: $misses misses"
  exit 1
}
puts "skew check: every domain within $skew_limit ps"
