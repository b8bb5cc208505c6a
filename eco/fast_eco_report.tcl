# ==================================================================
# fast_eco_report.tcl : slack through each net that the change routed
# ==================================================================

# The mode and corner are timed as flow/timing.tcl times every layout,
# then each changed net gets the worst path through it: setup at SS,
# hold at FF.
source flow/timing.tcl

set list [open $::env(SFD_ECO_CHANGED)]
set changed [split [string trim [read $list]] \n]
close $list

set out [open $::env(SFD_ECO_NET_REPORT) w]
puts $out "# $corner [file tail $sdc] [file tail $layout], worst $side path through each changed net"
puts $out [format "%-26s %10s  %s" net slack_ps "start -> end"]
foreach name $changed {
  set paths [find_timing_paths -path_delay $side -through [get_nets $name] -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [format "%-26s %10s" $name unconstrained]
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%-26s %10.2f  %s -> %s" $name [expr {[get_property $path slack]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
