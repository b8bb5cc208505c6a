# ==================================================================
# unit_slack.tcl : worst setup slack at SS by capturing unit
# ==================================================================

# Usage: openroad -exit scripts/unit_slack.tcl with SFD_TIMING_DEF,
# SFD_TIMING_SPEF and SFD_TIMING_REPORT set. Each register data pin and
# output port is an end. Its unit is the first part of its instance
# name, or the port.

source flow/settings.tcl

foreach file [corner_libraries SS] {
  read_liberty $file
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SFD_TIMING_DEF)
read_spef $::env(SFD_TIMING_SPEF)

set ::clock_tree_built 1
read_sdc $func_sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

set worst {}
set count {}
foreach pin [concat [get_pins [all_registers -data_pins]] [get_ports [all_outputs]]] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set unit "port [regsub {\[.*} $name {}]"
  } elseif {[string first . $name] > 0} {
    set unit [lindex [split $name .] 0]
  } else {
    set unit top
  }
  if {[string match spare_* $name]} {
    continue
  }
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name]
  }
}
if {![dict size $worst]} {
  error "no end has a setup slack"
}

set out [open $::env(SFD_TIMING_REPORT) w]
puts $out "# worst setup slack at SS by unit, [file tail $::env(SFD_TIMING_DEF)]"
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack name
  puts $out [format "%-22s %6d ends  %8.2f ps  %s" $unit [dict get $count $unit] $slack $name]
}

# Paths across the strip buffer and the pixel input
puts $out "# worst setup slack at SS of the strip's read and the pixel input"
foreach {label from to} [list \
    "strip read data" [get_cells {u_strip.g_bank*.u_sram.rdata_q*}] [get_cells {u_strip.strip_rd_data*}] \
    "strip to row engine" [get_cells {u_strip.strip_rd_data*}] [get_cells {u_row.*}] \
    "pixel ports in" [get_ports {pixel_valid pixel_cfg pixel_last pixel_data*}] [all_registers] \
    "pixel input to strip" [get_cells {u_pixel_in.*}] [get_cells {u_strip.*}]] {
  set path [lindex [find_timing_paths -path_delay max -from $from -to $to] 0]
  if {$path eq ""} {
    error "no path for $label"
  }
  puts $out [format "%-22s %8.2f ps  %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $out
