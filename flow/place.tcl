# ==================================================================
# place.tcl : placement, scan chains, design repair and timing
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
read_db $build_dir/scan.odb

set scan_free 1
read_sdc $func_sdc
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# ------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

if {$spare_cells} {
  source flow/spares.tcl
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Flops of each domain, by clock, with the centre of each
proc domain_flops {clock} {
  global block
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

# Net on a flop's QN, made if the flop drives nothing
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# Net of a chain's input port, made if the port drives nothing
proc scan_in_net {chain} {
  global block
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  return [$bterm getNet]
}

# A chain's output port moves from the constant that the RTL gives it to
# the chain's last flop, and the tie cell left driving nothing goes.
proc connect_scan_out {chain net} {
  global block
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set drivers [$old getITerms]
    if {[llength $drivers] == 1 && [regexp {^TIE} [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $drivers 0] getInst]
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# One chain through the flops in the order given, from port to port
proc stitch {chain flops} {
  global chain_record
  set net [scan_in_net $chain]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  connect_scan_out $chain $net
  lappend chain_record [list $chain [llength $flops] [lmap flop $flops { string map {\\ {}} [$flop getName] }]]
}

# Order of a half stripe along x. With scan_order_by_clock the flops on
# one clock net (the port's or a clock gate's) follow each other, their
# groups in the order of their mean x, so that a chain crosses from one
# gated branch of the tree to another only once a group.
proc half_order {flops order} {
  global scan_order_by_clock
  set sorted [lsort -integer $order -index 1 $flops]
  if {!$scan_order_by_clock} {
    return [lmap flop $sorted { lindex $flop 0 }]
  }
  set sums {}
  foreach flop $sorted {
    set clock [[[[lindex $flop 0] findITerm CLK] getNet] getName]
    dict lappend sums $clock [lindex $flop 1]
  }
  set keyed {}
  foreach flop $sorted {
    set clock [[[[lindex $flop 0] findITerm CLK] getNet] getName]
    set xs [dict get $sums $clock]
    lappend keyed [list [lindex $flop 0] $clock [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]]
  }
  set keyed [lsort -real $order -index 2 [lsort -index 1 $keyed]]
  return [lmap flop $keyed { lindex $flop 0 }]
}

# Snake through a stripe: out along its lower half from the chain's
# ports, back along its upper half.
proc snake {flops outward} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  set out_order  [expr {$outward eq "east" ? "-increasing" : "-decreasing"}]
  set back_order [expr {$outward eq "east" ? "-decreasing" : "-increasing"}]
  return [concat [half_order $lower $out_order] [half_order $upper $back_order]]
}

set chain_record {}
set pix_flops  [domain_flops clk_pix]
set core_flops [domain_flops clk_core]
foreach flop [concat $pix_flops $core_flops] {
  if {[regexp {^SDFL} [[[lindex $flop 0] getMaster] getName]]} {
    error "falling-edge flop [[lindex $flop 0] getName] would need a lockup latch in its chain"
  }
}

# Chains 0 to 14 take horizontal stripes of the core flops with equal
# counts, bottom to top, and run west from their east ports and back.
set sorted [lsort -integer -index 2 $core_flops]
set count  [llength $sorted]
set start  0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $core_chains}]
  stitch $chain [snake [lrange $sorted $start [expr {$end - 1}]] west]
  set start $end
}

# Chain 15 holds every clk_pix flop and starts from the west edge
stitch $pix_chain [snake $pix_flops east]

set record [open $build_dir/scan_chains.txt w]
foreach chain [lsort -integer -index 0 $chain_record] {
  lassign $chain index length names
  puts $record "chain $index length $length"
  puts $record [join $names \n]
}
close $record
puts "scan: [llength $core_flops] clk_core flops in $core_chains chains, [llength $pix_flops] clk_pix flops in chain $pix_chain"

# ------------------------------------------------------------------
# Placement with the chains
# ------------------------------------------------------------------

buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
set global_seconds [expr {[clock seconds] - $stage_start}]

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
set faults [supply_faults $block]
if {[llength $faults]} {
  error "[llength $faults] supply pins without a net, such as [lrange $faults 0 4]"
}
estimate_parasitics -placement

# ------------------------------------------------------------------
# SLVT by query
# ------------------------------------------------------------------

if {$vt_by_query} {
  source flow/vt.tcl
  set swapped [swap_to_slvt $vt_target $vt_ceiling $vt_rounds $vt_paths placement]
  puts "vt: $swapped cells to SLVT at placement"
}

# ------------------------------------------------------------------
# Constraint checks
# ------------------------------------------------------------------

# Every endpoint must be timed, and every clock pin clocked
utl::redirectStringBegin
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops
set gaps [utl::redirectStringEnd]
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "the constraints leave gaps"
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $build_dir/place_paths.txt
report_tns -digits 1
report_wns -digits 1

# A path's pins run from its endpoint back to its clock source
proc path_start {path_end} {
  set pins [[$path_end path] pins]
  set last [lindex $pins end]
  if {[llength $pins] > 1 && [get_full_name $last] in {clk_core clk_pix}} {
    return [get_full_name [lindex $pins end-1]]
  }
  return [get_full_name $last]
}

set summary [open $build_dir/place_summary.txt w]
puts $summary [format "worst setup slack at SS  %.1f ps" [worst_slack -max]]
puts $summary [format "total negative slack     %.1f ps" [total_negative_slack -max]]
puts $summary "ten worst setup paths at SS:"
set paths {}
foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 10 -sort_by_slack] {
  lappend paths [list [sta::time_sta_ui [$path_end slack]] [path_start $path_end] [get_full_name [[$path_end path] pin]]]
}
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
  lassign $path slack from to
  puts $summary [format "  %8.1f ps  %-18s -> %-18s  %s -> %s" $slack \
    [lindex [split $from ./] 0] [lindex [split $to ./] 0] $from $to]
}
set index 0
foreach band [band_densities $block] {
  incr index
  lassign $band x0 x1 density
  puts $summary [format "band %d  x %7.2f .. %7.2f um  placed density %.3f" $index $x0 $x1 $density]
}
foreach line [watched_lines] {
  puts $summary $line
}
puts $summary "global placement and chains took $global_seconds s, the stage [expr {[clock seconds] - $stage_start}] s"
close $summary

set summary [open $build_dir/place_summary.txt r]
puts [read $summary]
close $summary

write_db  $build_dir/placed.odb
write_def $build_dir/placed.def
