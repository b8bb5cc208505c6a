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
close $out
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 2 >> $report
