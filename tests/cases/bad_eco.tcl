# ==================================================================
# bad_eco.tcl : an ECO DEF with a clock buffer and a pin moved
# ==================================================================

# Usage: tclsh tests/cases/bad_eco.tcl GOOD.def BAD.def
# The first clock buffer moves one site east and the first west pin
# moves one track north, so the ECO check must miss on both.

lassign $argv good_path bad_path
set good [open $good_path]
set bad  [open $bad_path w]

set buffer ""
set pin ""
set in_pins 0
while {[gets $good line] >= 0} {
  if {$buffer eq "" && [regexp {^(\s*- (clkbuf_\S+) \S+ .*\( )(\d+)( \d+ \).*)$} $line -> head name x tail]} {
    set line "$head[expr {$x + 54}]$tail"
    set buffer $name
  }
  if {[string match "PINS *" $line]} {
    set in_pins 1
  } elseif {$line eq "END PINS"} {
    set in_pins 0
  }
  if {$in_pins && $pin eq "" && [regexp {^\s*- (pixel_data\S+) } $line -> name]} {
    set pin $name
  }
  if {$in_pins && $pin ne "" && [regexp {^(.*\+ (?:PLACED|FIXED) \( \d+ )(\d+)( \).*)$} $line -> head y tail]} {
    set line "$head[expr {$y + 144}]$tail"
    set in_pins 0
  }
  puts $bad $line
}
close $good
close $bad

if {$buffer eq "" || $pin eq ""} {
  error "found no clock buffer or west pin to move"
}
puts "bad_eco: moved clock buffer $buffer and pin $pin"
