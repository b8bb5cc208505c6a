# ==================================================================
# fast_eco_route.tcl : route the changed nets, every other wire held
# ==================================================================

source flow/settings.tcl

set patched_def $::env(SFD_ECO_PATCHED_DEF)
set changed_list $::env(SFD_ECO_CHANGED)
set routed_def $::env(SFD_ECO_ROUTED_DEF)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $patched_def

set block [ord::get_db_block]
set list [open $changed_list]
set changed [split [string trim [read $list]] \n]
close $list

# ------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------

# The router moves wires that it finds in its way, dont_touch or not.
# So every net that the change leaves alone becomes a special net in
# this session, with its wires and vias as special shapes, which the
# router routes around and never moves. Only the changed nets' wiring
# leaves this session.
set held 0
set shapes 0
set walker [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "fast_eco_route: [$net getName] holds a via that is not the kit's"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "fast_eco_route: $held nets held with $shapes shapes, [llength $changed] nets to route"

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------

# M7 and its vias are left to the supply straps as they stand. This
# session holds no timing: the nets are short, and their slack is
# judged on the spliced layout.
set_routing_layers -signal M2-M6
global_route -critical_nets_percentage 0
detailed_route -no_timing -output_drc $build_dir/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6

write_def $routed_def
