# ==================================================================
# timing.tcl : final timing of one mode at one corner
# ==================================================================

# Each corner is timed in a session of its own. With both corners
# loaded, the port budgets took their reference register from both,
# and the capture inputs' hold came out 1.8 ps away from the value of
# a session that holds FF alone.

source flow/settings.tcl

set layout $::env(SFD_TIMING_DEF)
set spef   $::env(SFD_TIMING_SPEF)
set sdc    $::env(SFD_TIMING_SDC)
set corner $::env(SFD_TIMING_CORNER)
set report $::env(SFD_TIMING_REPORT)

# The clock gate's clock arc holds only while its enable or test enable
# is high, so with scan_en held at 1 the timer would pass no edge through
# it and leave the gated registers unclocked. A run-time copy of each
# library drops that condition.
set liberty_dir $build_dir/liberty
file mkdir $liberty_dir
foreach file [corner_libraries $corner] {
  if {[string match *.gz $file]} {
    set source [open $file rb]
    set text [zlib gunzip [read $source]]
  } else {
    set source [open $file]
    set text [read $source]
  }
  close $source
  set dropped [regsub -all -line {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
  if {$dropped} {
    set file $liberty_dir/[file rootname [file tail $file]].lib
    set target [open $file.[pid] w]
    puts -nonewline $target $text
    close $target
    file rename -force $file.[pid] $file
    puts "timing: $dropped clock gate conditions dropped in [file tail $file]"
  }
  read_liberty $file
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

# ------------------------------------------------------------------
# Worst ends and paths
# ------------------------------------------------------------------

set side [expr {$corner eq "FF" ? "min" : "max"}]
set out [open $report w]
puts $out "# $corner [file tail $sdc] [file tail $layout]"
puts $out [format "worst setup %.2f ps  hold %.2f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach path [lrange [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4] {
  puts $out [format "%s %8.2f ps  %s -> %s" $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$side eq "max"} {
  foreach watched $watched_paths {
    lassign $watched label from to
    set from_cells [get_cells -quiet $from]
    set to_cells [get_cells -quiet $to]
    set paths {}
    if {[llength $from_cells] && [llength $to_cells]} {
      set paths [find_timing_paths -path_delay max -group_path_count 1 -from $from_cells -to $to_cells]
    }
    puts $out [format "watched  %-24s %s" $label \
      [expr {[llength $paths] ? [format "%8.2f ps" [get_property [lindex $paths 0] slack]] : "none"}]]
  }
}

# Worst path from the scan enable, which only the grade's shift mode times
set paths [find_timing_paths -path_delay $side -group_path_count 1 -from [get_ports scan_en]]
puts $out [format "from scan_en  %s" [expr {[llength $paths] ? [format "%s %8.2f ps  -> %s" $side \
  [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]] : "none"}]]
close $out
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 2 >> $report

# ------------------------------------------------------------------
# Failing ends by unit
# ------------------------------------------------------------------

# Written only where SFD_TIMING_UNITS names a file. Each failing end
# counts once, under the unit of its capturing register (its leading
# instance names that name units) and the unit that launches its worst
# path. The worst path of each pair is named by its registers.
proc timing_unit {name} {
  set parts [split [string map {\\ {}} $name] ./]
  if {[llength $parts] < 2} {
    return (port)
  }
  set unit [lindex $parts 0]
  foreach part [lrange $parts 1 end-1] {
    if {![string match u_* $part]} {
      break
    }
    append unit . $part
  }
  return $unit
}

# Register of a pin without its unit, bit and cell suffix, or the port
proc register_name {pin} {
  set name [string map {\\ {}} $pin]
  if {[string first / $name] >= 0} {
    set name [string range $name 0 [expr {[string last / $name] - 1}]]
  }
  regsub {(\[[0-9]+\])*\$_.*$} [lindex [split $name .] end] {} name
  return $name
}

if {[info exists ::env(SFD_TIMING_UNITS)] && $::env(SFD_TIMING_UNITS) ne ""} {
  set ends {}
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set key [list [timing_unit $start] [timing_unit $end]]
    dict lappend ends $key $slack
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $start $end]
    }
  }
  set out [open $::env(SFD_TIMING_UNITS) w]
  puts $out "# $corner [file tail $sdc] [file tail $layout], failing $side ends by launching and capturing unit"
  puts $out [format "%-26s %-26s %6s %9s %11s  %s" launching capturing ends wns_ps tns_ps "worst path"]
  set rows {}
  dict for {key slacks} $ends {
    lassign [dict get $worst $key] slack start end
    lappend rows [list {*}$key [llength $slacks] [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks] \
                    "[register_name $start] -> [register_name $end]"]
  }
  foreach row [lsort -real -index 3 $rows] {
    puts $out [format "%-26s %-26s %6d %9.2f %11.2f  %s" {*}$row]
  }
  puts $out [format "%-53s %6d %9s %11.2f" total [tcl::mathop::+ 0 {*}[lmap row $rows {lindex $row 2}]] "" \
    [tcl::mathop::+ 0.0 {*}[lmap row $rows {lindex $row 4}]]]
  close $out
}
