# ==================================================================
# synth.tcl : gatesyn script for the SFD channel
# ==================================================================

lassign $argv out_dir top threads sdc
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# ------------------------------------------------------------------
# Libraries, SS corner
# ------------------------------------------------------------------

# LVT first, SLVT for paths that LVT cannot close. RVT is read for the
# port drivers and the kit's clock gate only; layout uses it for hold
# buffers and leakage. The macros' Liberty comes last because the first
# file sets the units (ps, fF). The Makefile names the level's memories.
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach memory $::env(SFD_MEMORIES) {
  read_liberty $platform/lib/NLDM/$memory.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# Flops without a scan twin are barred, since scan insertion swaps every
# plain flop for SDFH or SDFL. Scan flops come later, clock gates only
# where the RTL places them. The small x1p and xp cells crowd the pins.
set_dont_use {DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use *_ASAP7_75t_R

# A grade may bar more cells, such as SLVT where the layout chooses it
if {[info exists ::env(SFD_SYNTH_BARRED)] && $::env(SFD_SYNTH_BARRED) ne ""} {
  set_dont_use $::env(SFD_SYNTH_BARRED)
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# Defines of the design description, such as a revision's variant
if {[info exists ::env(SFD_RTL_DEFINES)]} {
  foreach define $::env(SFD_RTL_DEFINES) {
    read_rtl -define $define
  }
}
read_rtl -top $top {*}$sources

# Registers keep their names and polarity, so that the equivalence check
# and the gate simulation pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit boundaries are kept as name prefixes for the per-unit counts and
# for the floorplan's groups. Logic is still optimised across them.
set_keep_hierarchy -all -across

# The functional constraints of the speed grade. The layout flow leaves
# scan_en free, so synthesis sees it too.
set scan_free 1
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist -flat -paths $out_dir/synth.v

# ------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------

# Counts and area by the first part of each cell's name; the area
# includes the unit's memories.

set counts {}
set areas {}
set registers {}
foreach cell [get_cells *] {
  set path [split [get_full_name $cell] ./]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  dict incr counts $unit
  set area [expr {[dict exists $areas $unit] ? [dict get $areas $unit] : 0.0}]
  dict set areas $unit [expr {$area + [get_property $cell area]}]
}
foreach cell [all_registers -cells] {
  set path [split [get_full_name $cell] ./]
  dict incr registers [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
}
set report [open $out_dir/synth_units.txt w]
puts $report [format "%-16s %8s %10s %10s" unit cells registers area_um2]
foreach unit [lsort -command {apply {{a b} { upvar counts counts; expr {[dict get $counts $b] - [dict get $counts $a]} }}} [dict keys $counts]] {
  puts $report [format "%-16s %8d %10d %10.1f" $unit [dict get $counts $unit] \
    [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}] [dict get $areas $unit]]
}
close $report
