# ==================================================================
# hold_report.tcl : hold buffers of a layout by the ends they serve
# ==================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SFD_LAYOUT)
set block [ord::get_db_block]

# Hold buffers are the repair's cells named hold*. Each chain of them
# is followed from its driver to the pins that it feeds, and counted
# under the class of those pins. Where SFD_HOLD_SINCE names an earlier
# DEF of the same layout, only the buffers added since are counted.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

set earlier {}
if {[info exists ::env(SFD_HOLD_SINCE)] && $::env(SFD_HOLD_SINCE) ne ""} {
  set source [open $::env(SFD_HOLD_SINCE)]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} {
      dict set earlier $name 1
    }
  }
  close $source
}

proc end_class {iterm} {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  set pin [[$iterm getMTerm] getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "memory inputs, [lindex [split $name .] 0]"
  }
  set unit [lindex [split $name .] 0]
  if {[string match u_capture.stage1_* $name]} {
    return "capture stage 1 $pin"
  }
  if {[string match u_capture.stage2_* $name]} {
    return "capture stage 2 $pin"
  }
  if {$pin eq "SI"} {
    return "scan input, $unit"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate $pin, $unit"
  }
  if {[string match *DF* [$master getName]] || [string match SDF* [$master getName]]} {
    return "register $pin, $unit"
  }
  return "other $pin, $unit"
}

set buffers 0
set counts {}
foreach inst [$block getInsts] {
  if {![is_hold $inst] || [dict exists $earlier [$inst getName]]} {
    continue
  }
  incr buffers
  # the loads at the end of this buffer's chain
  set queue [list $inst]
  set classes {}
  set seen {}
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[is_hold $next]} {
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        } else {
          dict set classes [end_class $load] 1
        }
      }
      foreach bterm [$net getBTerms] {
        dict set classes "output port" 1
      }
    }
  }
  # A buffer that serves several classes counts a share in each
  set share [expr {1.0 / max(1, [dict size $classes])}]
  foreach class [dict keys $classes] {
    dict set counts $class [expr {([dict exists $counts $class] ? [dict get $counts $class] : 0.0) + $share}]
  }
}

set out [open $::env(SFD_HOLD_REPORT) w]
set since [expr {[dict size $earlier] ? " added since [file tail $::env(SFD_HOLD_SINCE)]" : ""}]
puts $out "# hold buffers of $::env(SFD_LAYOUT)$since: $buffers"
puts $out [format "%-44s %8s %6s" "ends served" buffers share]
foreach {class count} [lsort -stride 2 -index 1 -real -decreasing $counts] {
  puts $out [format "%-44s %8.0f %5.1f%%" $class $count [expr {100.0 * $count / max(1, $buffers)}]]
}
close $out
