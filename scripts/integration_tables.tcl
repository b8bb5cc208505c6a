# ==================================================================
# integration_tables.tcl : measured tables of the integration notes
# ==================================================================

source flow/settings.tcl

set base_def     $::env(SFD_LAYOUT)
set view_dir     $::env(SFD_TABLE_VIEWS)
set table_file   $::env(SFD_TABLE_FILE)
set base_views   $view_dir/$::env(SFD_TABLE_BASE_NAME)
set source_label $::env(SFD_TABLE_LABEL)
set corners      {SS FF TT}

# The base and ECO revisions, or the square derivative alone
set square [expr {[info exists ::env(SFD_TABLE_LEVEL)] && $::env(SFD_TABLE_LEVEL) eq "square"}]
if {$square} {
  set layout_name square
} else {
  set layout_name  base
  set eco_def      $::env(SFD_TABLE_ECO_DEF)
  set base_report  $::env(SFD_TABLE_BASE_REPORT)
  set eco_report   $::env(SFD_TABLE_ECO_REPORT)
  set eco_views    $view_dir/$::env(SFD_TABLE_ECO_NAME)
}

proc readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc sha {path} {
  string range [lindex [exec sha256sum [readable $path]] 0] 0 11
}

proc um {dbu} {
  format %.2f [expr {$dbu / 1000.0}]
}

proc fine {dbu} {
  format %.3f [expr {$dbu / 1000.0}]
}

# An RST table from a header row and data rows, columns as wide as
# their longest cell
proc rst_table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq ""} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format %-${width}s $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

# A paragraph cut into lines of at most 76 characters
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

# Each table goes between markers that doc/integration.rst includes by.
# The square derivative's markers carry its name.
set blocks {}
proc block {name text table} {
  global blocks square
  if {$square} {
    set name "square $name"
  }
  lappend blocks ".. begin $name" "" [paragraph $text] "" $table "" ".. end $name" ""
}

# ------------------------------------------------------------------
# Layout with the parasitics of every corner
# ------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_def [readable $base_def]
foreach corner $corners {
  read_spef -corner $corner [readable $base_views/${top}_$corner.spef]
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set origin "the $layout_name layout (final.def [sha $base_def]) with the SPEF of its views"

# ------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------

# Each register's arrival midway between early and late, as the budgets
# take it. The root arrival holds the driver that the constraints set.
set rows {}
foreach clock {clk_core clk_pix} {
  set found [::clock_arrival::sinks $clock]
  set arrivals($clock) $found
  set root_pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
  if {[llength $root_pin] != 1} {
    error "$clock drives [llength $root_pin] inputs, not one root buffer"
  }
  foreach corner $corners {
    if {![dict exists $found $corner]} {
      error "$clock has no register arrival at $corner"
    }
    set times [dict values [dict get $found $corner]]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $root_pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> root_early root_late]} {
      error "no arrival of $clock at [get_full_name $root_pin] at $corner"
    }
    lappend rows [list $clock $corner [llength $times] \
      [format %.1f [::clock_arrival::mean [dict get $found $corner]]] \
      [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]] \
      [format %.1f [expr {($root_late + $root_early) / 2}]]]
  }
}
block "clock insertion" "The arrivals below, in ps, were measured on $origin, from the\
clock pin's edge with the constraints' driver (BUFx2_ASAP7_75t_R), over the\
rising-edge registers of each domain. Memories and clock gates are not registers\
here. The root is the arrival at the input of the domain's first buffer.\
Each figure lies midway between the early and the late arrival." \
  [rst_table {Clock Corner Registers Mean Min Max Root} $rows]

# ------------------------------------------------------------------
# Clock insertion at the port registers of the square derivative
# ------------------------------------------------------------------

# Registers reached from the ports through logic alone, forward from an
# input and back from an output. A memory ends a path, and a clock gate
# is found but is no register of the tree.
proc port_registers {bterms} {
  set found {}
  set seen {}
  set queue {}
  foreach bterm $bterms {
    lappend queue [list [$bterm getNet] [expr {[$bterm getIoType] eq "OUTPUT" ? "back" : "forward"}]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net way
    if {$net eq "NULL" || [dict exists $seen "$net $way"]} {
      continue
    }
    dict set seen "$net $way" 1
    foreach iterm [$net getITerms] {
      if {$way eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm CLK] ne "NULL"} {
        dict set found [string map {\\ {}} [$inst getName]] 1
        continue
      }
      if {[$master isBlock]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {($way eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend queue [list [$other getNet] $way]
        }
      }
    }
  }
  return [dict keys $found]
}

if {$square} {
  set port_groups {
    {"Pixel stream"     clk_pix  {pixel_data[*] pixel_cfg pixel_last pixel_valid pixel_ready}}
    {"Defect stream"    clk_core {defect_data[*] defect_valid defect_ready}}
    {"Capture bus in"   clk_core {cap_in_data[*] cap_in_valid}}
    {"Capture bus out"  clk_core {cap_out_data[*] cap_out_valid}}
  }
  foreach clock {clk_core clk_pix} {
    foreach corner $corners {
      set by_name($clock,$corner) {}
      dict for {pin time} [dict get $arrivals($clock) $corner] {
        dict set by_name($clock,$corner) [get_full_name [$pin instance]] $time
      }
    }
  }
  set rows {}
  foreach group $port_groups {
    lassign $group label clock patterns
    set bterms {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[name_matches $pattern [$bterm getName]]} {
          lappend bterms $bterm
          break
        }
      }
    }
    set registers [port_registers $bterms]
    foreach corner $corners {
      set times [lmap name $registers {
        expr {[dict exists $by_name($clock,$corner) $name] ? [dict get $by_name($clock,$corner) $name] : [continue]}
      }]
      if {![llength $times]} {
        error "$label: no register of $clock on its port paths at $corner"
      }
      set mean [::clock_arrival::mean [dict get $arrivals($clock) $corner]]
      set farthest [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $mean)} }]]
      lappend rows [list $label $clock $corner [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] \
        [format %.1f [tcl::mathfunc::max {*}$times]] [format %.1f $farthest]]
    }
  }
  block "port registers" "The registers on the port paths of each interface, found\
from its inputs forward and from its outputs back through logic to the first\
register, are clocked as below, in ps, on $origin. Clock gates and memories on\
those paths are not counted. Each figure lies midway between the early and the\
late arrival, and the last column gives the largest distance of one of them\
from the mean arrival of the domain's registers above, which the budgets count\
from." \
    [rst_table {Interface Clock Corner Registers Min Max {From mean}} $rows]
}

# ------------------------------------------------------------------
# Pin map
# ------------------------------------------------------------------

set interfaces {
  {"Pixel stream"        {pixel_data[*] pixel_cfg pixel_last pixel_valid pixel_ready}}
  {"Pixel clock, reset"  {clk_pix rst_pix_n}}
  {"Defect stream"       {defect_data[*] defect_valid defect_ready}}
  {"Capture bus in"      {cap_in_data[*] cap_in_valid}}
  {"Capture bus out"     {cap_out_data[*] cap_out_valid}}
  {"Core clock, reset"   {clk_core rst_core_n}}
}
set core_scan [list scan_en]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend interfaces [list "Scan, chains 0-[expr {$core_chains - 1}]" $core_scan] \
                   [list "Scan, chain $pix_chain" [list "scan_in\[$pix_chain\]" "scan_out\[$pix_chain\]"]]

# {name {edge layer position size}} of each signal pin of a LEF, the
# position being the pin centre along its edge and the size its length
# along the edge and its depth, in database units
proc pin_places {path} {
  set file [open [readable $path]]
  set places {}
  set size {}
  set pin ""
  set use ""
  set layer ""
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$} $line -> width height]} {
      set size [list [expr {round($width * 1000)}] [expr {round($height * 1000)}]]
    } elseif {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
      set use SIGNAL
    } elseif {$pin ne "" && [regexp {^USE\s+(\S+)\s*;$} $line -> use]} {
    } elseif {$pin ne "" && [regexp {^LAYER\s+(\S+)\s*;$} $line -> layer]} {
    } elseif {$pin ne "" && $use ni {POWER GROUND} && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x1 y1 x2 y2]} {
      lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * 1000)} }] x1 y1 x2 y2
      lassign $size width height
      set across [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      set along  [list [expr {$y2 - $y1}] [expr {$x2 - $x1}]]
      if {$y1 == 0} {
        set place [list south $layer [expr {($x1 + $x2) / 2}] $across]
      } elseif {$y2 == $height} {
        set place [list north $layer [expr {($x1 + $x2) / 2}] $across]
      } elseif {$x1 == 0} {
        set place [list west $layer [expr {($y1 + $y2) / 2}] $along]
      } elseif {$x2 == $width} {
        set place [list east $layer [expr {($y1 + $y2) / 2}] $along]
      } else {
        error "$path: pin $pin is off the edges"
      }
      if {[dict exists $places $pin]} {
        error "$path: pin $pin has more than one shape"
      }
      dict set places $pin $place
    } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $file
  if {![dict size $places]} {
    error "$path: no signal pins"
  }
  return $places
}

proc group_text {places patterns} {
  set edges {}
  set layers {}
  set positions {}
  set count 0
  dict for {name place} $places {
    foreach pattern $patterns {
      if {[name_matches $pattern $name]} {
        lassign $place edge layer position
        dict set edges $edge 1
        dict set layers $layer 1
        lappend positions $position
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "no pin matches $patterns"
  }
  return [list [join [dict keys $edges] /] [join [dict keys $layers] /] $count \
    "[um [tcl::mathfunc::min {*}$positions]] to [um [tcl::mathfunc::max {*}$positions]]"]
}

set places(base) [pin_places $base_views/$top.lef]

if {$square} {
  # Every pin along each edge, a bus's bits in order at one pitch making
  # one run and any other pin a row of its own
  set rows {}
  set sizes {}
  set counted 0
  foreach edge {west east south north} {
    set along {}
    dict for {name place} $places(base) {
      lassign $place pin_edge layer position size
      if {$pin_edge eq $edge} {
        lappend along [list $position $name $layer]
        dict set sizes [lmap value $size { fine $value }] $layer 1
      }
    }
    set runs {}
    foreach pin [lsort -integer -index 0 $along] {
      lassign $pin position name layer
      set bus $name
      set bit ""
      regexp {^(.*)\[(\d+)\]$} $name -> bus bit
      if {[llength $runs]} {
        lassign [lindex $runs end] run_bus run_layer first_bit last_bit step first last pitch count
        set next_step [expr {$bit eq "" || $last_bit eq "" ? 0 : $bit - $last_bit}]
        if {$bus eq $run_bus && $layer eq $run_layer && abs($next_step) == 1
            && ($count == 1 || ($next_step == $step && $position - $last == $pitch))} {
          lset runs end [list $bus $layer $first_bit $bit $next_step $first $position [expr {$position - $last}] [incr count]]
          continue
        }
      }
      lappend runs [list $bus $layer $bit $bit 0 $position $position 0 1]
    }
    foreach run $runs {
      lassign $run bus layer first_bit last_bit step first last pitch count
      if {$count == 1} {
        lappend rows [list [expr {$first_bit eq "" ? $bus : "$bus\[$first_bit\]"}] $edge $layer 1 [fine $first] "" ""]
      } else {
        lappend rows [list "$bus\[$first_bit:$last_bit\]" $edge $layer $count [fine $first] [fine $last] [fine $pitch]]
      }
      incr counted $count
    }
  }
  if {$counted != [dict size $places(base)]} {
    error "the pin table holds $counted of [dict size $places(base)] signal pins"
  }
  set shapes [join [lmap {size layers} $sizes {
    string cat "[lindex $size 0] um along the edge and [lindex $size 1] um deep on [join [lsort [dict keys $layers]] { and }]"
  }] ", or "]
  block "pin map" "Every signal pin of the square derivative is listed below,\
along the west, east, south and north edges in turn. Positions are pin centres\
in um along their edge (x from the west edge on south and north, y from the south\
edge on west and east), read from the LEF view ([sha $base_views/$top.lef]). A\
bus range lists its bits in the order of their positions, the first at From\
and each next one a pitch further. Each pin is a rectangle at the die edge,\
$shapes." \
    [rst_table {Pins Edge Layer Count From To Pitch} $rows]
} else {
  set places(eco)  [pin_places $eco_views/$top.lef]
  set rows {}
  foreach interface $interfaces {
    lassign $interface label patterns
    lassign [group_text $places(base) $patterns] edge layer count base_span
    lassign [group_text $places(eco) $patterns] eco_edge eco_layer eco_count eco_span
    if {$edge ne $eco_edge || $layer ne $eco_layer || $count != $eco_count} {
      error "$label lies on $edge $layer in the base and on $eco_edge $eco_layer in the ECO"
    }
    lappend rows [list $label $edge $layer $count $base_span $eco_span]
  }
  set pin_origin "the LEF views of the base ([sha $base_views/$top.lef]) and of the ECO ([sha $eco_views/$top.lef])"
  block "pin map" "The pin centres below, in um along their edge (x from the west\
  edge on south and north, y from the south edge on west and east), were read from\
  $pin_origin." \
    [rst_table {Interface Edge Layer Pins {Base span} {ECO span}} $rows]

  # Capture bus bit order
  set rows {}
  foreach revision {base eco} {
    foreach bus {cap_in_data cap_out_data} {
      set first [lindex [dict get $places($revision) "$bus\[0\]"] 2]
      set second [lindex [dict get $places($revision) "$bus\[1\]"] 2]
      set last [lindex [dict get $places($revision) "$bus\[255\]"] 2]
      set pitch [expr {$second - $first}]
      for {set bit 1} {$bit < 256} {incr bit} {
        set step [expr {[lindex [dict get $places($revision) "$bus\[$bit\]"] 2] - [lindex [dict get $places($revision) "$bus\[[expr {$bit - 1}]\]"] 2]}]
        if {$step != $pitch} {
          error "$revision $bus: bit $bit steps [um $step] um, bit 1 [um $pitch] um"
        }
      }
      set valid [string map {_data _valid} $bus]
      set valid_place [lindex [dict get $places($revision) $valid] 2]
      if {$pitch <= 0 || $valid_place <= $last} {
        error "$revision $bus: bit 0 is not the west end, or the valid pin is not east of bit 255"
      }
      lappend rows [list [expr {$revision eq "base" ? "Base" : "ECO"}] $bus [fine $first] [fine $last] [fine $pitch] [fine $valid_place]]
    }
  }
  block "capture order" "The capture bus runs from bit 0 at the west end to bit 255\
  at the east end, at one pitch throughout, with the valid pin east of bit 255.\
  The positions below are pin centres in um from the west edge, read from\
  $pin_origin." \
    [rst_table {Revision Bus {Bit 0} {Bit 255} Pitch Valid} $rows]
}

# ------------------------------------------------------------------
# Supply pins and the measured drop
# ------------------------------------------------------------------

set rows {}
foreach {net use} {VDD POWER VSS GROUND} {
  set straps {}
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    error "no $net net in $base_def"
  }
  foreach bterm [$db_net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set straps [lsort -integer -index 1 $straps]
  set layers [lsort -unique [lmap strap $straps { lindex $strap 0 }]]
  set widths [lsort -unique [lmap strap $straps { expr {[lindex $strap 3] - [lindex $strap 1]}}]]
  set pitches {}
  for {set index 1} {$index < [llength $straps]} {incr index} {
    lappend pitches [expr {[lindex $straps $index 1] - [lindex $straps $index-1 1]}]
  }
  set pitches [lsort -unique $pitches]
  lassign [lindex $straps 0] layer x1 y1 x2 y2
  lappend rows [list $net [join $layers /] [llength $straps] [join [lmap width $widths { um $width }] /] \
    [join [lmap pitch $pitches { um $pitch }] /] [um $x1] "[um $y1] to [um $y2]"]
}
block "supply pins" "The supply pins below were read from the $layout_name layout (final.def\
[sha $base_def]). Widths, pitches and positions are in um, x of the first strap's\
west edge." \
  [rst_table {Rail Layer Straps Width Pitch {First x} {y extent}} $rows]

# Figures of the last sign-off run of each revision, taken from its
# report as written. A figure that is not found stops the script.
proc report_figure {text pattern what} {
  if {![regexp $pattern $text -> value]} {
    error "the sign-off report has no $what"
  }
  return $value
}

# The square derivative's tables hold what its layout and views give.
# Its sign-off figures stand in the notes, with the run that made them.
if {!$square} {
  set rows {}
  set runs {}
  foreach {report def_file views} [list $base_report $base_def $base_views $eco_report $eco_def $eco_views] {
    set file [open [readable $report]]
    set text [read $file]
    close $file
    set name [report_figure $text {"name":\s*"([^"]+)",\s*"top"} "run name"]
    set verdict [report_figure $text {"verdict":\s*"([A-Z]+)"} verdict]
    set release [report_figure $text {"release":\s*(true|false)} "release flag"]
    set power [report_figure $text {"power_mw":\s*([0-9.]+)} "power"]
    set memory_power [report_figure $text {"macro_power_mw":\s*([0-9.]+)} "memory power"]
    set full_sha [lindex [exec sha256sum $def_file] 0]
    set same [expr {[string first "\"$full_sha\"" $text] >= 0 ? "the same layout" : "another layout"}]
    set gds_sha [lindex [exec sha256sum [readable $views/$top.gds]] 0]
    set gds [expr {[string first "\"$gds_sha\"" $text] >= 0 ? "the GDS view" : "another GDS than the view"}]
    set kind [expr {$release ? "release run" : "run"}]
    lappend runs "$name ($kind, $verdict, on $same as final.def [sha $def_file] and $gds)"
    foreach rail {VDD VSS} {
      set drop [report_figure $text "\"drop/$rail\",\\s*\"status\":\\s*\"\[a-z\]+\",\\s*\"text\":\\s*\"(\[0-9.\]+ % \\(at most \[0-9.\]+\\), \[0-9.\]+ mV)" "$rail drop"]
      regexp {([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV} $drop -> percent limit millivolts
      lappend rows [list $name $rail [format %.2f $percent] [format %.1f $millivolts] [format %.1f $power] [format %.1f $memory_power]]
    }
  }
  block "drop" "The static drop and power below are the figures of the sign-off runs\
  [join $runs { and }], at SS with the workload's activity. Drop is in percent of\
  the 0.63 V supply and in mV, power in mW." \
    [rst_table {Run Rail {Drop %} {Drop mV} Power Memories} $rows]
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Each chain is followed from its scan_in port to its scan_out port
# through scan inputs, and through the buffers and inverters that repair
# put on the way. Functional outputs that a flop of a chain also drives
# are not followed.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set rows {}
set total 0
set chain 0
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set end ""
  while {$end eq ""} {
    set next [chain_loads $net]
    set loads [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $ports] == 1 && ![llength $loads]} {
      set end [[lindex $ports 0 1] getName]
      break
    }
    if {[llength $loads] != 1 || [llength $ports]} {
      error "chain $chain forks or stops after $length flops ([llength $loads] scan inputs, [llength $ports] ports)"
    }
    set flop [lindex $loads 0 1]
    incr length
    foreach clock [get_property [get_pins "[string map {\\ {}} [$flop getName]]/CLK"] clocks] {
      dict set clocks [get_property $clock name] 1
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $chain ends at the unconnected output of [$flop getName]"
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    error "chain $chain ends at $end"
  }
  set in_edge [lindex [dict get $places(base) "scan_in\[$chain\]"] 0]
  lappend rows [list $chain [join [dict keys $clocks] /] $length "scan_in\[$chain\]" "scan_out\[$chain\]" $in_edge]
  incr total $length
  incr chain
}
if {!$chain} {
  error "no scan_in port in $base_def"
}

# Shift period of the shift mode's constraints
set shift_file [open [readable constraints/shift_mode.sdc]]
set shift_text [read $shift_file]
close $shift_file
if {![regexp {set core_period\s+([0-9.]+)} $shift_text -> core_shift] || ![regexp {set pix_period\s+([0-9.]+)} $shift_text -> pix_shift]} {
  error "constraints/shift_mode.sdc sets no shift periods"
}
block "scan" "The $chain chains below, $total flops in all, were traced from port\
to port in the $layout_name layout (final.def [sha $base_def]). They shift with\
scan_en high at [format %.0f [expr {1e6 / $core_shift}]] MHz on clk_core and\
[format %.0f [expr {1e6 / $pix_shift}]] MHz on clk_pix, as the shift mode's\
constraints set." \
  [rst_table {Chain Clock Flops {Scan in} {Scan out} Edge} $rows]

# ------------------------------------------------------------------
# Generated file
# ------------------------------------------------------------------

# The square derivative's tables stand after the revisions' between
# markers of their own, and each level rewrites only its own part
set square_begin ".. begin square derivative"
set square_end   ".. end square derivative"
set kept ""
set other ""
if {[file exists $table_file]} {
  set file [open $table_file]
  set text [read $file]
  close $file
  set first [string first $square_begin $text]
  set last [string first $square_end $text]
  if {$first >= 0} {
    if {$last < $first} {
      error "$table_file: $square_begin without $square_end"
    }
    set kept [string trimright [string range $text $first [expr {$last + [string length $square_end] - 1}]]]
    set other [string trimright [string range $text 0 [expr {$first - 1}]]]
  } else {
    set other [string trimright $text]
  }
}

proc comment {text} {
  join [lmap line [split [paragraph $text] \n] { string cat ".. " $line }] \n
}

set file [open $table_file.new w]
if {$square} {
  if {$other eq ""} {
    error "$table_file holds no tables of the revisions, which come first"
  }
  puts $file $other
  puts $file ""
  puts $file $square_begin
  puts $file ""
  puts $file [comment "Tables of the square derivative, generated by scripts/integration_tables.tcl\
    (make square-integration-tables) from $source_label. Regenerate them instead of editing them."]
  puts $file ""
  puts $file [join $blocks \n]
  puts $file $square_end
} else {
  puts $file ".. =================================================================="
  puts $file ".. [file tail $table_file] : measured tables of the integration notes"
  puts $file ".. =================================================================="
  puts $file ""
  puts $file [comment "Generated by scripts/integration_tables.tcl (make integration-tables)\
    from $source_label. Regenerate it instead of editing it."]
  puts $file ""
  puts $file [string trimright [join $blocks \n]]
  if {$kept ne ""} {
    puts $file ""
    puts $file $kept
  }
}
close $file
file rename -force $table_file.new $table_file
puts "info  tables of $source_label written to $table_file"
