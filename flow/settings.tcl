# ==================================================================
# settings.tcl : layout settings of the SFD channel, by stage
# ==================================================================

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

set build_dir $::env(SFD_BUILD)
set top       $::env(SFD_TOP)
set platform  $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(SFD_THREADS)
if {[info exists ::env(SFD_HOOK)] && $::env(SFD_HOOK) ne ""} {
  source $::env(SFD_HOOK)
}

# Name patterns take brackets literally, and * as the only wildcard. The
# database keeps a backslash before each bracket of an instance name.
proc name_matches {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] [string map {\\ {}} $name]]
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [lmap vt {L SL R} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

# The level's memories, which the Makefile names
if {[info exists ::env(SFD_MEMORIES)]} {
  set memories $::env(SFD_MEMORIES)
} else {
  set memories {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46}
}
set macro_lefs [lmap memory $memories { string cat $platform/lef/$memory.lef }]
set cell_gds   [lmap vt {L SL R} { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]

# Liberty of one corner: LVT, SLVT and RVT cells, then the memories,
# whose single typical view serves every corner.
proc corner_libraries {corner} {
  global platform memories
  set files {}
  foreach vt {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
  }
  foreach memory $memories {
    lappend files $platform/lib/NLDM/$memory.lib
  }
  return $files
}

# Cells that repair may not pick. Scan flops and clock gates are placed
# by scan insertion and the RTL only, and the flops listed have no scan
# twin. The small x1p and xp cells crowd the pins. Logic stays LVT and
# SLVT as synthesis mapped it, since repair otherwise trades slack for
# RVT leakage before the clock tree exists; RVT comes back for hold
# buffers after the tree.
set dont_use_cells {DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
                    *_ASAP7_75t_R}

set rc_file $platform/setRC.tcl

# Functional constraints of the speed grade
set func_sdc constraints/func.sdc

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set target_utilization 0.52

# An abstract whose die and pins the floorplan takes, where a grade must
# fit an existing outline
set outline_lef ""
set aspect_ratio       2.0
set row_site           asap7sc7p5t
set core_margin        1.08

# Bands from west to east, each with the units placed in it
set bands {
  {u_pixel_in u_config u_reset u_strip}
  {u_capture u_row u_detector u_sequencer}
  {u_transpose_a u_transpose_b u_column}
  {u_tracker u_queue}
}

# Macro rows: band (from 1), edge, alignment in the band, and the
# masters with instance patterns that fill the row in order. A row is
# laid out in facing pairs with their pins towards a shared logic
# channel, and the pairs stand back to back.
set macro_rows {
  {1 south west   {fakeram_256x64 *}}
  {1 north west   {fakeram_256x64 *}}
  {3 south centre {fakeregfile_128x64 u_transpose_a.*}}
  {3 north centre {fakeregfile_128x64 u_transpose_b.*}}
  {4 south east   {fakeregfile_128x64 u_tracker.*}}
  {4 north east   {fakeram7_256x32 * fakeregfile_32x46 *}}
}

# Macro columns: band, the edge that the stack starts from (south or
# north), the side that it stands by (west or east), the masters with
# instance patterns as in a row, and its distances in from that side and
# that edge. Each column is facing pairs stacked one on another. The
# released levels place rows alone.
set macro_columns {}

# Logic channel between the pins of a facing pair, by master
set pin_channel {
  fakeram_256x64     11.0
  fakeram7_256x32    12.0
  fakeregfile_128x64 14.0
  fakeregfile_32x46  12.0
}

set macro_halo 2.0

# Regions of registers that a level places apart: name, corners in
# microns and an instance name pattern
set register_regions {}

# Memories that the level holds, and the edges on which the floorplan and
# its check hold every pin clear of a memory within the halo of the core
# edge
set memory_count        20
set pin_clearance_edges {}

# Pairs stand back to back this far apart. The memories' supply pins on
# M4 are wide metal, which needs 72 nm to the next memory's obstruction.
set macro_gap 0.108

# ------------------------------------------------------------------
# Capture bus and north keep-out
# ------------------------------------------------------------------

set capture_start     0.36
set capture_span      50.0
set capture_layer     M5
set eco_shift         60.0
set north_keepout     20.0
set capture_depth     5.0
set free_track_need   257
set free_track_margin 0.25

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set edge_layer(south) M5
set edge_layer(north) M5
set edge_layer(west)  M4
set edge_layer(east)  M4
set pin_pitch_tracks  4

# Ports of each side, in order from the low end, and where the group is
# centred as a share of the edge.
set pin_groups {
  {west 0.50 {clk_pix rst_pix_n pixel_valid pixel_cfg pixel_last pixel_data[*] pixel_ready
              scan_in[15] scan_out[15]}}
  {east 0.50 {defect_ready defect_valid defect_data[*] scan_en}}
  {south 0.70 {clk_core rst_core_n}}
}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width     0.018
set m5_strap       {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set m6_strap       {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set macro_m5_strap {width 0.216 spacing 0.072 pitch 1.35 offset 0.6}

# M7 pairs stand over the memories narrower than the pitch, the record
# queue's and the east tracker memory included, so that their current
# reaches the supply pins without running sideways along M6. In the 2:1
# outline the mask memory has a whole VDD strap over it but no VSS strap.
set m7_strap       {width 0.544 spacing 0.544 pitch 10.8 offset 8.0}

# V6 cuts at the default pitch stand 34 nm apart, and the deck wants 45
set m6_m7_cut_pitch {0.078 0.078}

set tap_cell     TAPCELL_ASAP7_75t_L
set tap_distance 25.0

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set core_chains 15
set pix_chain   15

# Synchronizer and reset synchronizer flops stay out of the chains
set scan_excluded {*sync*.stage[*}

# Chains follow position alone, or keep each clock net's flops together
set scan_order_by_clock 0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density     0.62
set place_seed        1
set band_density_max  0.75

# Synthesis maps the threshold voltages, or LVT alone with SLVT then
# given by query to the cells of the paths below vt_target
set vt_by_query 0

# Options of every setup repair
set repair_setup_options {}

# Spare cell clusters, placed after the first global placement where a
# grade asks for them
set spare_cells 0

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, while the trunks run
# on M5 at 19, so the estimate takes M5.
set clock_estimate_layer M5
set tree_skew            40
set tree_sink_slew       55
set memory_clock_buffer  BUFx12f_ASAP7_75t_L
# Each memory's buffer hangs from a tree net that feeds no other
# memory's, where a level asks for it
set memory_buffers_apart 0

# Clock gates moved to the centre of the register clock pins that they
# drive before the tree is built, where a level asks for it, and the
# tree builder's further options
set gates_by_sinks       0
set gates_in_place       {}
set tree_options         {}

# Constraints of an ECO revision that freezes the tree, reported at the
# tree stage too, where a level asks for it
set tree_eco_sdc         ""

set cts_setup_margin     10
set cts_hold_margin      2

# RVT buffers and delay cells, freed for hold repair alone
set hold_cells {BUFx*_ASAP7_75t_R HB*_ASAP7_75t_R}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Paths whose slack every stage reports on its own: a label, and the
# launching and capturing registers as instance name patterns
set watched_paths {
  {{tracker update loop} u_tracker.u1_average* u_tracker.u1_average*}
}

# ------------------------------------------------------------------
# Routing and repair on routes
# ------------------------------------------------------------------

# The platform's share of each layer kept back from the global route
set route_adjustment   0.25

set route_setup_margin 5
set route_hold_margin  0

# Detailed routing starts only from a global route within these slacks
set route_setup_limit  -20
set route_hold_limit   -10
set route_time_limit   3600

# Tracks of the layer above kept free on each side of a memory pin column
set pin_keepout_tracks 2

# The global route's guides kept for a congestion map
set route_guides_kept  0

# ------------------------------------------------------------------
# Repair on the routed database
# ------------------------------------------------------------------

set repair_setup_margin 5
set repair_hold_margin  6

# Hold repair on the sign-off parasitics. Sign-off takes the capture
# budgets' reference register in a session of one corner, which read
# those inputs' hold 1.8 ps worse than this session of both corners.
set trim_hold_margin    9

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------

set finish_source      trimmed.odb
# Fillers of every threshold, since a gap takes the implant of its cells
set fill_cells [concat {*}[lmap vt {L SL R} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set gds_allow_empty    {fake.*}
set picture_resolution 0.5

# ------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------

# A faster grade's own file changes some of the settings above
if {[info exists ::env(SFD_GRADE_SETTINGS)] && $::env(SFD_GRADE_SETTINGS) ne ""} {
  source $::env(SFD_GRADE_SETTINGS)
}
