# ==================================================================
# pnr_hook.tcl : laypnr's end-of-run checks, by stage
# ==================================================================

# Under --no-guess laypnr ends each run with the checks named here. The
# stages before placement have no legal placement to check, and timing
# before the clock tree is judged by the flow's own reports.
switch $::env(SFD_STAGE) {
  floorplan   { check_run }
  pdn         { check_run power_grid }
  scan_insert { check_run }
  place       { check_run placement }
  default     { check_run }
}
