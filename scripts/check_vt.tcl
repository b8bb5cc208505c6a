# ==================================================================
# check_vt.tcl : share of SLVT cells in a layout
# ==================================================================

source flow/settings.tcl

set layout [expr {[info exists ::env(SFD_LAYOUT)] ? $::env(SFD_LAYOUT) : ""}]
if {![file readable $layout]} {
  error "cannot read the layout '$layout'"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $layout

set block [ord::get_db_block]
set slvt_limit 0.25

# ------------------------------------------------------------------
# Cells by flavour
# ------------------------------------------------------------------

# Taps, fillers and decaps have no signal pin and are not counted
set macros   0
set physical 0
set count(LVT)  0
set count(SLVT) 0
set count(RVT)  0
set strange {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    incr physical
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_L$}  { incr count(LVT) }
    {_ASAP7_75t_SL$} { incr count(SLVT) }
    {_ASAP7_75t_R$}  { incr count(RVT) }
    default          { lappend strange [$master getName] }
  }
}
set cells [expr {$count(LVT) + $count(SLVT) + $count(RVT) + [llength $strange]}]
if {!$cells} {
  error "the layout holds no logic cells"
}

puts "info  [$block getName]: $cells logic cells, $physical taps, fillers and decaps, $macros memories"
foreach flavour {LVT SLVT RVT} {
  puts [format "info  %-4s %6d cells, %5.2f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set misses 0
if {[llength $strange]} {
  puts "MISS  [llength $strange] cells of no known flavour, such as [lrange [lsort -unique $strange] 0 3]"
  incr misses
}
set share [expr {double($count(SLVT)) / $cells}]
if {$share <= $slvt_limit} {
  puts [format "pass  SLVT %.2f%% of the logic cells, at most %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
} else {
  puts [format "MISS  SLVT %.2f%% of the logic cells, at most %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  incr misses
}

if {$misses} {
  puts "vt check: $misses misses"
  exit 1
}
puts "vt check: SLVT within [expr {round(100 * $slvt_limit)}]% of the cells"
