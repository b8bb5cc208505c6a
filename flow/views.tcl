# ==================================================================
# views.tcl : hand-off views of one revision
# ==================================================================

source flow/settings.tcl

set layout   $::env(SFD_VIEW_LAYOUT)
set sdc_file $::env(SFD_VIEW_SDC)
set view_dir $::env(SFD_VIEW_DIR)
set corner   $::env(SFD_VIEW_CORNER)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Each corner's views are written in a session that holds that corner
# alone. With several corners loaded, a timing model takes the slow
# clock-to-output for every corner.
# The netlist session holds every corner, so that the SDC view's
# reference register is the one nearest the mean at all three.
if {$corner eq ""} {
  define_corners SS FF TT
  foreach view_corner {SS FF TT} {
    foreach file [corner_libraries $view_corner] {
      read_liberty -corner $view_corner $file
    }
  }
} else {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}
read_db $layout

set block [ord::get_db_block]
set ::clock_tree_built 1
set model_sdc $view_dir/timing_model.sdc

# ------------------------------------------------------------------
# Netlist, abstract and constraints, or one corner's views
# ------------------------------------------------------------------

if {$corner eq ""} {
  # The budgets' reference register is taken nearest the mean arrival as
  # extracted, so the parasitics come first
  read_spef $::env(SFD_VIEW_SPEF)
  read_sdc $sdc_file

  # Cells without a signal pin (taps, fill and decap) stay out of the netlist
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $physical [$master getName]] || [$master isBlock]} {
      continue
    }
    set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm} }]
    if {![llength $signals]} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $view_dir/$top.v

  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  # With three corners loaded the port drivers name the SS library. The
  # view names the cell alone, so that a top finds it at any corner.
  write_sdc -digits 4 $view_dir/$top.sdc.corners
  set source [open $view_dir/$top.sdc.corners]
  set text [read $source]
  close $source
  set named [regsub -all -line {^(\s*set_driving_cell\M.*) -library \S+} $text {\1} text]
  set target [open $view_dir/$top.sdc w]
  puts -nonewline $target $text
  close $target
  file delete $view_dir/$top.sdc.corners
  puts "views: $named port drivers no longer name a library"

  # The timing models are written from the constraints without the port
  # drivers. A driver given here would be counted into every arc of the
  # model, and the top adds its own.
  set source [open $view_dir/$top.sdc]
  set target [open $model_sdc w]
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  if {!$dropped} {
    error "the constraints of $sdc_file set no port driver, so the model constraints would not differ"
  }
  puts "views: netlist, abstract and constraints of $layout, $dropped driver lines left out of $model_sdc"
} else {
  # Timing model of the corner, on the parasitics that sign-off extracts
  read_sdc $model_sdc
  read_spef $::env(SFD_VIEW_SPEF)

  write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "views: $corner model of $layout"
}
