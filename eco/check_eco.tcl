# ==================================================================
# check_eco.tcl : ECO layout against its base, from both DEFs
# ==================================================================

# Usage: tclsh eco/check_eco.tcl BASE.def ECO.def SHIFT_UM

if {[llength $argv] != 3} {
  puts "usage: tclsh eco/check_eco.tcl BASE.def ECO.def SHIFT_UM"
  exit 2
}
lassign $argv base_def eco_def shift_um

set moved_ports     {cap_out_data[*] cap_out_valid}
set change_limit    2.0
set physical_cells  {FILLER* DECAP* TAPCELL*}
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

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------

# Cells as {name {master x y orient}}, pins as {name {layer box x y
# orient}} and nets as {name {use connections}}, where connections are
# sorted "instance pin" pairs. Wiring is skipped.
proc read_def {path} {
  set file [open $path]
  set section ""
  set statement ""
  set cells {}
  set pins {}
  set nets {}
  set units 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$section eq ""} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        continue
      }
      if {[regexp {^(COMPONENTS|PINS|NETS) } $line -> section]} {
        set statement ""
      }
      continue
    }
    if {$line eq "END $section"} {
      set section ""
      continue
    }

    # Net statements are cut at their first attribute, so that long
    # routes are not gathered.
    if {[string match "- *" $line]} {
      set statement $line
    } elseif {$section ne "NETS" || [string first + $statement] < 0} {
      append statement " " $line
    }
    if {![string match "*;" $line]} {
      continue
    }

    switch $section {
      COMPONENTS {
        if {![regexp {^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> name master x y orient]} {
          error "$path: unread component: [string range $statement 0 120]"
        }
        dict set cells $name [list $master $x $y $orient]
      }
      PINS {
        if {![regexp {^- (\S+) } $statement -> name]} {
          error "$path: unread pin: [string range $statement 0 120]"
        }
        set shape ""
        regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer x0 y0 x1 y1
        if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> x y orient]} {
          set x ""
          set y ""
          set orient ""
        }
        if {[info exists layer]} {
          set shape [list $layer $x0 $y0 $x1 $y1]
          unset layer
        }
        dict set pins $name [list $shape $x $y $orient]
      }
      NETS {
        if {![regexp {^- (\S+)} $statement -> name]} {
          error "$path: unread net: [string range $statement 0 120]"
        }
        set head [lindex [split $statement +] 0]
        set connections {}
        foreach {all instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} $head] {
          lappend connections [list $instance $pin]
        }
        set use SIGNAL
        regexp {\+ USE (\S+)} $statement -> use
        dict set nets $name [list $use [lsort $connections]]
      }
    }
    set statement ""
  }
  close $file
  if {!$units || ![dict size $cells] || ![dict size $pins] || ![dict size $nets]} {
    error "$path: no units, components, pins or nets"
  }
  return [list $units $cells $pins $nets]
}

lassign [read_def $base_def] units base_cells base_pins base_nets
lassign [read_def $eco_def] eco_units eco_cells eco_pins eco_nets
if {$units != $eco_units} {
  error "the DEFs differ in units, $units and $eco_units"
}
puts "info  base $base_def: [dict size $base_cells] cells, [dict size $base_pins] pins, [dict size $base_nets] nets"
puts "info  ECO  $eco_def: [dict size $eco_cells] cells, [dict size $eco_pins] pins, [dict size $eco_nets] nets"

# ------------------------------------------------------------------
# Cells added, moved, resized and removed
# ------------------------------------------------------------------

# Fill, decap and tap cells are left out on both sides, and the share
# is taken of the base's other cells.
set counted 0
set added {}
set moved {}
set resized {}
set removed {}
dict for {name entry} $base_cells {
  if {[matches_any $physical_cells [lindex $entry 0]]} {
    continue
  }
  incr counted
  if {![dict exists $eco_cells $name]} {
    lappend removed $name
    continue
  }
  set other [dict get $eco_cells $name]
  if {[lrange $entry 1 3] ne [lrange $other 1 3]} {
    lappend moved $name
  }
  if {[lindex $entry 0] ne [lindex $other 0]} {
    lappend resized $name
  }
}
dict for {name entry} $eco_cells {
  if {![matches_any $physical_cells [lindex $entry 0]] && ![dict exists $base_cells $name]} {
    lappend added $name
  }
}

set share [expr {100.0 * ([llength $added] + [llength $moved]) / max($counted, 1)}]
puts "info  [llength $resized] cells resized, [llength $removed] removed, such as [lrange $removed 0 2]"
puts "info  moved: [lrange $moved 0 4]"
verdict [expr {$counted > 0 && $share <= $change_limit}] [format "%d cells added and %d moved of %d, %.2f%%, at most %.1f%%" \
  [llength $added] [llength $moved] $counted $share $change_limit]

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# A clock cell has pins on two clock nets or more: the buffers,
# inverters and gates of the trees. Sinks have one.
proc clock_nets {nets} {
  set clocks {}
  dict for {name entry} $nets {
    if {[lindex $entry 0] eq "CLOCK"} {
      dict set clocks $name [lindex $entry 1]
    }
  }
  return $clocks
}

proc clock_cells {clocks} {
  set seen {}
  dict for {name connections} $clocks {
    foreach connection $connections {
      set instance [lindex $connection 0]
      if {$instance ne "PIN"} {
        dict lappend seen $instance $name
      }
    }
  }
  set cells {}
  dict for {instance names} $seen {
    if {[llength [lsort -unique $names]] >= 2} {
      lappend cells $instance
    }
  }
  return $cells
}

set base_clocks [clock_nets $base_nets]
set eco_clocks  [clock_nets $eco_nets]
set base_tree   [clock_cells $base_clocks]

set net_changes {}
dict for {name connections} $base_clocks {
  if {![dict exists $eco_clocks $name] || [dict get $eco_clocks $name] ne $connections} {
    lappend net_changes $name
  }
}
dict for {name connections} $eco_clocks {
  if {![dict exists $base_clocks $name]} {
    lappend net_changes $name
  }
}
verdict [expr {[dict size $base_clocks] > 0 && ![llength $net_changes]}] \
  "[dict size $base_clocks] clock nets with the same sinks and drivers, [llength $net_changes] changed [lrange $net_changes 0 2]"

set cell_changes {}
foreach name $base_tree {
  if {![dict exists $eco_cells $name] || [dict get $eco_cells $name] ne [dict get $base_cells $name]} {
    lappend cell_changes $name
  }
}
verdict [expr {[llength $base_tree] > 0 && ![llength $cell_changes]}] \
  "[llength $base_tree] clock cells of the same master in the same place, [llength $cell_changes] changed [lrange $cell_changes 0 2]"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# The north capture pins move east by the shift with the same shape and
# height, and every other pin stays.
set shift [expr {round($shift_um * $units)}]
set shifted 0
set pin_faults {}
dict for {name entry} $base_pins {
  if {![dict exists $eco_pins $name]} {
    lappend pin_faults "$name is gone"
    continue
  }
  lassign $entry shape x y orient
  set expected [list $shape $x $y $orient]
  if {[matches_any $moved_ports $name]} {
    set expected [list $shape [expr {$x + $shift}] $y $orient]
    incr shifted
  }
  if {[dict get $eco_pins $name] ne $expected} {
    lappend pin_faults "$name at [lrange [dict get $eco_pins $name] 1 2], expected [lrange $expected 1 2]"
  }
}
dict for {name entry} $eco_pins {
  if {![dict exists $base_pins $name]} {
    lappend pin_faults "$name is new"
  }
}
verdict [expr {$shifted == 257 && ![llength $pin_faults]}] \
  "$shifted north capture pins moved $shift_um um east and [expr {[dict size $base_pins] - $shifted}] pins kept, [llength $pin_faults] faults [lrange $pin_faults 0 2]"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$misses} {
  puts "eco check: $misses misses"
  exit 1
}
puts "eco check: the ECO keeps to its limits"
