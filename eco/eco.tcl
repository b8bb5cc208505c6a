# ==================================================================
# eco.tcl : north capture span moved east, 470 ps budgets
# ==================================================================

source flow/settings.tcl
source flow/measure.tcl
source flow/report.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners SS FF
foreach corner {SS FF} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(SFD_ECO_BASE)

set scan_free 1
set ::clock_tree_built 1
read_sdc eco/func.sdc
source $rc_file
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Worst setup slack at SS and hold slack at FF through each budgeted
# port group, written to a file
proc port_slacks {file} {
  set report [open $file w]
  foreach {group patterns} {
    capture_in  {cap_in_data[*] cap_in_valid}
    capture_out {cap_out_data[*] cap_out_valid}
    defect_in   {defect_ready}
    defect_out  {defect_data[*] defect_valid}
  } {
    set line [format "%-12s" $group]
    foreach {delay corner} {max SS min FF} {
      set worst ""
      foreach path [find_timing_paths -through [get_ports $patterns] -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      append line [format "  %s %s %8.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner $worst]
    }
    puts $report $line
    puts $line
  }
  close $report
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ------------------------------------------------------------------
# Base layout
# ------------------------------------------------------------------

# The base is timed against the new budgets before anything changes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
stage_summary eco_base 0
port_slacks $build_dir/eco_base_ports.txt

# ------------------------------------------------------------------
# Edits under an incremental global route
# ------------------------------------------------------------------

# Fill goes first and comes back once the new cells are routed
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

estimate_parasitics -global_routing
global_route -start_incremental

# Every placed cell of the base is locked until the new cells are legal,
# so that neither repair nor legalization moves one.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# ------------------------------------------------------------------
# North capture pins
# ------------------------------------------------------------------

# Each pin moves by the shift and keeps its layer, edge and order
set capture_ports [lmap bterm [$block getBTerms] {
  expr {[name_matches {cap_out_data[*]} [$bterm getName]] || [$bterm getName] eq "cap_out_valid" ? $bterm : [continue]}
}]
if {[llength $capture_ports] != 257} {
  error "expected 257 north capture ports, found [llength $capture_ports]"
}

set die_top [um [[$block getDieArea] yMax]]
set span_end [expr {[[odb::dbDoubleProperty_find $block capture_x1] getValue] + $eco_shift}]
set moved_pins {}
foreach bterm $capture_ports {
  lassign [pin_centre $bterm] old_x old_y
  place_pin -pin_name [$bterm getName] -layer $capture_layer \
    -location [list [expr {$old_x + $eco_shift}] $die_top] -force_to_die_boundary
  lassign [pin_centre $bterm] new_x new_y
  if {abs($new_x - $old_x - $eco_shift) > 0.5 / $dbu || abs($new_y - $old_y) > 0.5 / $dbu} {
    error "[$bterm getName] went from $old_x $old_y to $new_x $new_y um"
  }
  if {$new_x > $span_end} {
    error "[$bterm getName] at $new_x um lies past the shifted span's end at $span_end um"
  }
  lappend moved_pins [list [$bterm getName] $old_x $new_x]
}
puts "eco: [llength $moved_pins] north capture pins moved [format %.3f $eco_shift] um east"

# ------------------------------------------------------------------
# Buffers at the new pins
# ------------------------------------------------------------------

# The second-stage registers and their output buffers stay where they
# are. A new buffer beside each moved pin drives the port, and the old
# buffer drives the wire east to it.
set pin_buffer BUFx2_ASAP7_75t_L
set core_top [um [[$block getCoreArea] yMax]]
set row_height 0.270
foreach bterm $capture_ports {
  lassign [pin_centre $bterm] x y
  insert_buffer -buffer_cell $pin_buffer -net [$bterm getName] \
    -location [list $x [expr {$core_top - $row_height}]] -buffer_name eco_capture -net_name eco_capture
}

# ------------------------------------------------------------------
# Frozen clock tree
# ------------------------------------------------------------------

# Every clock net and every cell on one, sinks included, is held during
# repair, so that none of them is buffered, resized or removed.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
set held {}
foreach object [concat $clock_nets [dict values $clock_cells]] {
  lappend held [list $object [$object isDoNotTouch]]
  $object setDoNotTouch 1
}
puts "eco: [llength $clock_nets] clock nets and [dict size $clock_cells] cells on them held"

# ------------------------------------------------------------------
# Timing repair at 470 ps
# ------------------------------------------------------------------

# Repair may size and add cells, a few at a time, but neither moves nor
# removes one, so that the cells of the base stay where they are.
repair_design
repair_timing -setup -setup_margin $route_setup_margin -few_cells -skip_cell_moves -skip_buffer_removal -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only -skip_cell_moves -skip_buffer_removal -skip_last_gasp
set_dont_use $hold_cells

foreach entry $held {
  lassign $entry object flag
  $object setDoNotTouch $flag
}

# ------------------------------------------------------------------
# Legal places for new and resized cells
# ------------------------------------------------------------------

# Resized cells are freed, since a wider one may have to give way
foreach inst $locked {
  if {[lindex [dict get $start_cells [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------
# Changed cells and the nets they touch
# ------------------------------------------------------------------

set added {}
set resized {}
set moved {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } else {
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed [llength [lmap name [dict keys $start_cells] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]]
foreach bterm $capture_ports {
  dict set touched [[$bterm getNet] getName] [$bterm getNet]
}
if {$removed} {
  error "$removed cells of the base were removed"
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [dict size $touched] nets touched"

set changes [open $build_dir/eco_changes.txt w]
puts $changes "# pin  old_x  new_x (um)"
foreach entry $moved_pins {
  puts $changes "pin [join $entry]"
}
foreach kind {added resized moved} {
  foreach name [set $kind] {
    puts $changes "$kind [plain $name]"
  }
}
close $changes

# ------------------------------------------------------------------
# Incremental global route
# ------------------------------------------------------------------

# Wires of the touched nets go, so that the router lays them anew
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
puts "eco: wires of $destroyed nets destroyed"

global_connect
set faults [supply_faults $block]
if {[llength $faults]} {
  error "[llength $faults] supply pins without a net, such as [lrange $faults 0 4]"
}
estimate_parasitics -global_routing
stage_summary eco_global_route [expr {[clock seconds] - $stage_start}]

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set detail_start [clock seconds]
detailed_route -output_drc $build_dir/eco_route_drc.rpt -droute_time_limit $route_time_limit
puts "eco: detailed route took [expr {[clock seconds] - $detail_start}] s"
set antennas [check_antennas -report_file $build_dir/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
global_connect
set faults [supply_faults $block]
if {[llength $faults]} {
  error "[llength $faults] supply pins without a net, such as [lrange $faults 0 4]"
}

detailed_route -check_only -output_drc $build_dir/final_drc.rpt
set violations [drc_count $build_dir/final_drc.rpt]
puts "eco: $violations router DRC violations after fill"
if {$violations} {
  write_db $build_dir/eco_route_failed.odb
  error "$violations router DRC violations are left, listed in $build_dir/final_drc.rpt"
}

# ------------------------------------------------------------------
# Final database and reports
# ------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v

# Inputs of the merge with the kit's cell layouts, as for the base
set inputs [open $build_dir/final_gds.txt w]
puts $inputs "tech $platform/KLayout/asap7.lyt"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $inputs "lef $lef"
}
foreach gds $cell_gds {
  puts $inputs "gds $gds"
}
puts $inputs "allow_empty $gds_allow_empty"
close $inputs

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $build_dir/eco_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $build_dir/eco_hold_paths.txt
report_checks -path_delay max -corner SS -through [get_ports {cap_out_data[*] cap_out_valid}] \
  -digits 1 > $build_dir/eco_capture_paths.txt
port_slacks $build_dir/eco_ports.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $build_dir/eco_limits.txt
stage_summary eco [expr {[clock seconds] - $stage_start}]
