# ==================================================================
# extract.tcl : parasitics of a routed layout, as sign-off reads them
# ==================================================================

# The router's own extraction gave the clock nets 5 to 8% less
# capacitance than this one, which sign-off uses, and hold at FF came
# out 4.4 ps better in the flow. The last repair and the final timing
# read this file instead.

source flow/settings.tcl

set layout $::env(SFD_EXTRACT_DEF)
set spef   $::env(SFD_EXTRACT_SPEF)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout

# The technology LEF has no cut resistance, so the cuts take the
# platform's RC values, given there in kilohms
set tech [ord::get_db_tech]
set rc [open $rc_file]
set cuts 0
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    puts "extract: $layer [format %.1f [expr {$kilohms * 1000.0}]] ohm a cut"
    incr cuts
  }
}
close $rc
if {$cuts == 0} {
  error "no cut resistance found in $rc_file"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
