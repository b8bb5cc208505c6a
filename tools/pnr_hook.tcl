# ==================================================================
# pnr_hook.tcl : laypnr's end-of-run checks, by stage
# ==================================================================

# Under --no-guess laypnr ends each run with the checks named here. The
# stages before placement have no legal placement to check, and timing
# before the clock tree is judged by the flow's own reports. The kit's
# LEF has no antenna rules, which check_antennas reports as ANT-9700,
# and density rules that no step holds (DRT-9890), since the kit's
# blocks are not filled with metal.
switch $::env(SFD_STAGE) {
  floorplan   { check_run }
  pdn         { check_run power_grid }
  scan_insert { check_run }
  place       { check_run placement }
  cts         { check_run {placement clocked} }
  route       { check_run -allow {ANT-9700 DRT-9890} {placement clocked routed} }
  repair      { check_run -allow {ANT-9700 DRT-9890} {placement clocked routed route_violations setup hold} }
  trim        { check_run -allow {ANT-9700 DRT-9890} {placement clocked routed route_violations setup hold} }
  trim_shift  { check_run -allow {ANT-9700 DRT-9890} {placement clocked routed route_violations setup hold} }
  finish      { check_run -allow {ANT-9700 DRT-9890} {placement clocked routed route_violations} }
  eco_patch   { check_run placement }
  eco_route   { check_run -allow {ANT-9700 DRT-9890} route_violations }
  eco_finish  { check_run -allow {ANT-9700 DRT-9890} {placement clocked routed route_violations} }
  default     { check_run }
}
