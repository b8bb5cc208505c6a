# ==================================================================
# check_views.tcl : hand-off views against the routed layout
# ==================================================================

source flow/settings.tcl

set def_file $::env(SFD_LAYOUT)
set out_dir  $::env(SFD_CHECKS)
set revision $::env(SFD_VIEW_REVISION)
set view_dir $::env(SFD_VIEW_DIR)
set sdc_file $::env(SFD_VIEW_SDC)
set base_lef $::env(SFD_VIEW_BASE_LEF)
lassign [split $::env(SFD_VIEW_STEP) _] step corner

# East shift of the north capture pins against the base's abstract. The
# square derivative has no ECO and pins of its own, so no other abstract
# is given for it.
set pin_shifts [dict create base 0.0 eco $eco_shift fast 0.0 fast_eco 0.0 tapeout 0.0 tapeout_eco $eco_shift square 0.0 \
                  wide 0.0 wide_eco $eco_shift]
if {![dict exists $pin_shifts $revision]} {
  error "unknown revision $revision, not one of [dict keys $pin_shifts]"
}
if {$revision eq "square" && $base_lef ne ""} {
  error "the square derivative's pins are checked against its own DEF alone, not $base_lef"
}

set tolerance 5.0
set misses    0

# Budgeted interfaces, as in the constraints
set port_groups {
  {pixel       "pixel stream"  {pixel_data[*] pixel_cfg pixel_last pixel_valid pixel_ready}}
  {defect      "defect stream" {defect_data[*] defect_valid defect_ready}}
  {capture_in  "capture in"    {cap_in_data[*] cap_in_valid}}
  {capture_out "capture out"   {cap_out_data[*] cap_out_valid}}
}
set north_pins {cap_out_data[*] cap_out_valid}

proc verdict {ok text} {
  global misses revision
  puts "[expr {$ok ? "pass" : "MISS"}]  $revision $text"
  if {!$ok} {
    incr misses
  }
}

proc readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc name_in {patterns name} {
  foreach pattern $patterns {
    if {[name_matches $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------

# The macro's size and its pins as {name {use direction shapes}}, with
# each shape "LAYER X1 Y1 X2 Y2" in database units. A statement that the
# reader does not know stops it, and so does an origin off zero.
proc read_abstract {path} {
  set file [open [readable $path]]
  set size {}
  set pins {}
  set pin ""
  set layer ""
  set units 1000
  set section top
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {$section eq "obstruction"} {
      if {$line eq "END"} {
        set section top
      }
      continue
    }
    if {$section eq "top"} {
      switch -regexp -matchvar match -- $line {
        {^DATABASE\s+MICRONS\s+(\d+)\s*;$}   { set units [lindex $match 1] }
        {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$}    { set size [lmap value [lrange $match 1 2] { expr {round($value * $units)} }] }
        {^PIN\s+(\S+)$}                      { set pin [lindex $match 1]; set section pin; dict set pins $pin [list SIGNAL "" {}] }
        {^OBS$}                              { set section obstruction }
        {^(VERSION|BUSBITCHARS|DIVIDERCHAR|CLASS|SYMMETRY)\s} {}
        {^(UNITS|END UNITS|END LIBRARY|MACRO\s+\S+|END\s+\S+)$} {}
        {^(FOREIGN\s+\S+|ORIGIN)\s+0\s+0\s*;$} {}
        default                              { error "$path: unread line: $line" }
      }
      continue
    }
    switch -regexp -matchvar match -- $line {
      {^DIRECTION\s+(\S+)\s*;$}  { dict set pins $pin [lreplace [dict get $pins $pin] 1 1 [lindex $match 1]] }
      {^USE\s+(\S+)\s*;$}        { dict set pins $pin [lreplace [dict get $pins $pin] 0 0 [lindex $match 1]] }
      {^LAYER\s+(\S+)\s*;$}      { set layer [lindex $match 1] }
      {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} {
        set box [lmap value [lrange $match 1 4] { expr {round($value * $units)} }]
        lassign [dict get $pins $pin] use direction shapes
        dict set pins $pin [list $use $direction [lappend shapes [list $layer {*}$box]]]
      }
      {^(PORT|END|SHAPE\s+\S+\s*;)$} {}
      {^END\s+(\S+)$} {
        if {[lindex $match 1] ne $pin} {
          error "$path: pin $pin ends as [lindex $match 1]"
        }
        set section top
      }
      default { error "$path: unread line in pin $pin: $line" }
    }
  }
  close $file
  if {[llength $size] != 2 || ![dict size $pins]} {
    error "$path: no macro size or no pins"
  }
  return [list $size $pins]
}

# The pin shapes of the layout as {name {use direction shapes}}
proc layout_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
  }
  return $pins
}

proc shift_shapes {shapes dx} {
  lmap shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    list $layer [expr {$x1 + $dx}] $y1 [expr {$x2 + $dx}] $y2
  }
}

proc um {dbu} {
  format %.3f [expr {$dbu / 1000.0}]
}

proc shape_text {shape} {
  lassign $shape layer x1 y1 x2 y2
  return "$layer ([um $x1] [um $y1]) ([um $x2] [um $y2])"
}

# ------------------------------------------------------------------
# Timing: worst slack of each port group
# ------------------------------------------------------------------

# {group {setup slack hold slack ports {port {setup hold}}}}. A port
# that no path reaches stops the check, since its budget is not timed.
proc group_slacks {} {
  global port_groups
  set found {}
  foreach group $port_groups {
    lassign $group key label patterns
    set ports [get_ports $patterns]
    if {![llength $ports]} {
      error "no port matches $patterns"
    }
    set worst {setup 1e30 hold 1e30}
    set per_port {}
    foreach port $ports {
      set name [get_full_name $port]
      set setup [get_property $port slack_max]
      set hold  [get_property $port slack_min]
      if {![string is double -strict $setup] || ![string is double -strict $hold]
          || abs($setup) > 1e6 || abs($hold) > 1e6} {
        error "$name has no timed path ($setup, $hold)"
      }
      dict set per_port $name [list $setup $hold]
      dict set worst setup [expr {min([dict get $worst setup], $setup)}]
      dict set worst hold  [expr {min([dict get $worst hold], $hold)}]
    }
    dict set found $key [dict merge $worst [list ports $per_port]]
  }
  return $found
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set figures_file $out_dir/${revision}_${corner}_flat.tcl

if {$step ni {pins flat model}} {
  error "unknown step $::env(SFD_VIEW_STEP)"
}

# ------------------------------------------------------------------
# Abstract against the layout
# ------------------------------------------------------------------

if {$step eq "pins"} {
  read_def [readable $def_file]
  set block [ord::get_db_block]
  lassign [read_abstract $view_dir/$top.lef] size lef_pins
  set def_pins [layout_pins $block]

  set die [$block getDieArea]
  set die_size [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
  verdict [expr {$size eq $die_size && [$die xMin] == 0 && [$die yMin] == 0}] \
    "LEF size [um [lindex $size 0]] x [um [lindex $size 1]] um, DEF die [um [lindex $die_size 0]] x [um [lindex $die_size 1]] um"

  set lef_names [lsort [dict keys $lef_pins]]
  set def_names [lsort [dict keys $def_pins]]
  set missing [lmap name $def_names { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
  set extra   [lmap name $lef_names { expr {[dict exists $def_pins $name] ? [continue] : $name} }]
  set unmatched ""
  if {[llength $missing] || [llength $extra]} {
    set unmatched ", [llength $missing] missing ([lrange $missing 0 2]), [llength $extra] extra ([lrange $extra 0 2])"
  }
  verdict [expr {$lef_names eq $def_names}] \
    "LEF pin names: [llength $lef_names] in the LEF, [llength $def_names] in the DEF$unmatched"

  # Direction, use, layers and rectangles must match exactly
  set differ {}
  foreach name $lef_names {
    if {![dict exists $def_pins $name]} {
      continue
    }
    lassign [dict get $lef_pins $name] use direction shapes
    lassign [dict get $def_pins $name] def_use def_direction def_shapes
    if {$use ne $def_use || $direction ne $def_direction || [lsort $shapes] ne $def_shapes} {
      lappend differ $name
    }
  }
  set example ""
  if {[llength $differ]} {
    set name [lindex $differ 0]
    set example ", first $name LEF [shape_text [lindex [dict get $lef_pins $name] 2 0]], DEF [shape_text [lindex [dict get $def_pins $name] 2 0]]"
  }
  verdict [expr {![llength $differ] && [llength $lef_names]}] \
    "LEF pin shapes: [llength $differ] of [llength $lef_names] pins differ from the DEF in layer, place or direction$example"

  # Supply pins are the M7 straps of the special nets, every one
  set supply_text {}
  set supply_ok 1
  foreach {net use} {VDD POWER VSS GROUND} {
    set straps {}
    set db_net [$block findNet $net]
    if {$db_net ne "NULL"} {
      foreach swire [$db_net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
            lappend straps [list M7 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      }
    }
    set shapes [expr {[dict exists $lef_pins $net] ? [lsort [lindex [dict get $lef_pins $net] 2]] : {}}]
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    set use_ok [expr {[dict exists $lef_pins $net] && [lindex [dict get $lef_pins $net] 0] eq $use}]
    if {!$use_ok || $layers ne "M7" || ![llength $straps] || $shapes ne [lsort $straps]} {
      set supply_ok 0
    }
    lappend supply_text "$net [llength $shapes] shapes on [join $layers /], [llength $straps] M7 straps"
  }
  set other_supply [lmap {name pin} $lef_pins { expr {[lindex $pin 0] in {POWER GROUND} && $name ni {VDD VSS} ? $name : [continue]} }]
  verdict [expr {$supply_ok && ![llength $other_supply]}] \
    "supply pins: [join $supply_text {, }][expr {[llength $other_supply] ? ", also $other_supply" : ""}]"

  # The ECO moves the north capture span east and leaves the rest. A
  # speed grade or a tapeout revision keeps every pin of the base.
  if {$base_lef ne ""} {
    lassign [read_abstract $base_lef] base_size base_pins
    set moved [dict get $pin_shifts $revision]
    set shift [expr {round($moved * 1000)}]
    set north {}
    set north_moved 0
    set others {}
    set others_kept 0
    foreach name $lef_names {
      if {![dict exists $base_pins $name]} {
        continue
      }
      set shapes [lsort [lindex [dict get $lef_pins $name] 2]]
      set base_shapes [lsort [lindex [dict get $base_pins $name] 2]]
      if {[name_in $north_pins $name]} {
        lappend north $name
        if {$shapes eq [lsort [shift_shapes $base_shapes $shift]]} {
          incr north_moved
        }
      } else {
        lappend others $name
        if {$shapes eq $base_shapes} {
          incr others_kept
        }
      }
    }
    set same_names [expr {[lsort [dict keys $base_pins]] eq $lef_names && $base_size eq $size}]
    verdict [expr {[llength $north] && $north_moved == [llength $north] && $same_names}] \
      "north capture pins: $north_moved of [llength $north] lie $moved um east of the base's"
    verdict [expr {[llength $others] && $others_kept == [llength $others] && $same_names}] \
      "other pins: $others_kept of [llength $others] where the base has them, base size and names [expr {$same_names ? "equal" : "differ"}]"
  }
}

# ------------------------------------------------------------------
# Flat timing of the routed layout
# ------------------------------------------------------------------

if {$step eq "flat"} {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  read_def [readable $def_file]
  read_spef [readable $view_dir/${top}_$corner.spef]

  # The constraints are read after the parasitics, as at sign-off, so
  # that each budget counts from the register nearest the mean arrival
  set ::clock_tree_built 1
  read_sdc [readable $sdc_file]

  # The budget's reference register shares part of its tree with the
  # registers of an output path, and the timer credits that common
  # path. A top's register shares no tree inside the block, so the
  # comparison with the model is made without that credit.
  set signoff_slacks [group_slacks]
  set sta_crpr_enabled 0
  set top_slacks [group_slacks]
  set sta_crpr_enabled 1

  set figures [open $figures_file.new w]
  puts $figures [list set flat_slacks $top_slacks]
  puts $figures [list set signoff_slacks $signoff_slacks]

  # The reference register that the SDC view names for each clock
  set named {clk_core {} clk_pix {}}
  set sdc_view [open [readable $view_dir/$top.sdc]]
  while {[gets $sdc_view line] >= 0} {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      if {[dict get $named $clock] ni [list "" $pin]} {
        error "$view_dir/$top.sdc: $clock counts from both [dict get $named $clock] and $pin"
      }
      dict set named $clock $pin
    }
  }
  close $sdc_view

  # The reference register of each clock and its late and early arrival
  foreach clock {clk_core clk_pix} {
    set reference [lindex [at_mean_arrival $clock] 3]
    if {$reference eq ""} {
      error "$clock has no reference register"
    }
    set late  [get_property $reference arrival_max_rise]
    set early [get_property $reference arrival_min_rise]
    set mean  [mean_clock_arrival $clock]
    puts $figures [list set reference($clock) [list $late $early]]
    puts [format "info  %s %s %s mean arrival %.1f ps, reference %s late %.1f early %.1f" \
      $revision $corner $clock $mean [get_full_name $reference] $late $early]

    # The SDC view names its own reference register, which must sit
    # at the mean arrival of the routed tree too
    set view_name [dict get $named $clock]
    set view_pin [expr {$view_name eq "" ? "" : [get_pins -quiet $view_name]}]
    if {[llength $view_pin] != 1} {
      verdict 0 "$corner SDC view: no single reference register of $clock ([dict get $named $clock])"
      continue
    }
    set view_mid [expr {([get_property $view_pin arrival_max_rise] + [get_property $view_pin arrival_min_rise]) / 2}]
    set offset [expr {$view_mid - $mean}]
    verdict [expr {abs($offset) <= $tolerance}] \
      [format "%s SDC view: %s budgets count from %s, %+.1f ps from the mean arrival (at most %.0f)" \
         $corner $clock [get_full_name $view_pin] $offset $tolerance]
  }
  close $figures
  file rename -force $figures_file.new $figures_file
}

# ------------------------------------------------------------------
# Liberty model with the budgets moved to its clock pins
# ------------------------------------------------------------------

if {$step eq "model"} {
  source [readable $figures_file]
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  read_lef [readable $view_dir/$top.lef]
  read_liberty [readable $view_dir/${top}_$corner.lib]

  # A top with the model as its one instance, ports named as the block's
  lassign [read_abstract $view_dir/$top.lef] size lef_pins
  set buses {}
  dict for {name pin} $lef_pins {
    lassign $pin use direction
    if {$use in {POWER GROUND}} {
      continue
    }
    set width 0
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
      set width [expr {$bit + 1}]
    }
    if {[dict exists $buses $name]} {
      set width [expr {max($width, [lindex [dict get $buses $name] 1])}]
    }
    dict set buses $name [list [string tolower $direction] $width]
  }
  set declarations {}
  set connections {}
  dict for {name bus} $buses {
    lassign $bus direction width
    lappend declarations "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name"
    lappend connections "    .$name\($name\)"
  }
  set netlist $out_dir/${revision}_${corner}_model_top.v
  set file [open $netlist w]
  puts $file "module ${top}_model_top (\n[join $declarations ",\n"]\n);\n  $top u_block (\n[join $connections ",\n"]\n  );\nendmodule"
  close $file
  read_verilog $netlist
  link_design ${top}_model_top

  # The budgets count from the reference register, whose arrival the
  # model folds into its arcs. A top times the model from its clock
  # pins, so each input delay grows by that arrival (late for max,
  # early for min) and each output delay shrinks by it (early for max,
  # late for min). The model's clock-to-output arcs carry no derate,
  # so the constraints' derates stay in force, as they would in the top.
  set sdc_view [open [readable $view_dir/$top.sdc]]
  set model_sdc $out_dir/${revision}_${corner}_model.sdc
  set translated [open $model_sdc w]
  set moved 0
  while {[gets $sdc_view line] >= 0} {
    if {[regexp {^current_design } $line]} {
      continue
    }
    if {[regexp {^set_(input|output)_delay } $line]} {
      if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports \{[^\}]+\}\])$} \
              $line -> kind delay clock side ports]} {
        error "$view_dir/$top.sdc: unread port delay: $line"
      }
      lassign $reference($clock) late early
      if {$kind eq "input"} {
        set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
      } else {
        set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
      }
      set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $kind $delay $clock $side $ports]
      incr moved
    } elseif {[string match "*get_pins*" $line]} {
      error "$view_dir/$top.sdc: a constraint on an inner pin: $line"
    }
    puts $translated $line
  }
  close $sdc_view
  close $translated
  if {!$moved} {
    error "$view_dir/$top.sdc sets no port delay"
  }
  read_sdc $model_sdc
  set model_slacks [group_slacks]

  foreach group $port_groups {
    lassign $group key label
    set flat [dict get $flat_slacks $key]
    set model [dict get $model_slacks $key]
    set signoff [dict get $signoff_slacks $key]
    foreach {kind index} {setup 0 hold 1} {
      set largest 0.0
      dict for {port slacks} [dict get $flat ports] {
        if {![dict exists $model ports $port]} {
          error "$port is timed flat but not in the model"
        }
        set largest [expr {max($largest, abs([lindex [dict get $model ports $port] $index] - [lindex $slacks $index]))}]
      }
      set difference [expr {[dict get $model $kind] - [dict get $flat $kind]}]
      verdict [expr {abs($difference) <= $tolerance && $largest <= $tolerance}] \
        [format "%s %-13s %-5s model %+7.1f  flat %+7.1f  difference %+5.1f ps, largest at a port %4.1f (with the common-path credit %+7.1f)" \
           $corner $label $kind [dict get $model $kind] [dict get $flat $kind] $difference $largest [dict get $signoff $kind]]
    }
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$misses} {
  puts "views check: $revision $::env(SFD_VIEW_STEP), $misses misses"
  exit 1
}
puts "views check: $revision $::env(SFD_VIEW_STEP) passes"
