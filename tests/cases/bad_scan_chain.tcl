# ==================================================================
# bad_scan_chain.tcl : a netlist with two links swapped and one cut
# ==================================================================

# Usage: tclsh tests/cases/bad_scan_chain.tcl NETLIST CHAINS OUTPUT
# In chain 3 the scan inputs of two flops trade their links, which
# closes a loop and shortens the chain. In chain 9 one flop's scan input
# is tied low.

lassign $argv netlist_file chain_file output_file
set swap_chain 3
set cut_chain  9

set channel [open $chain_file r]
set chains {}
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) length (\d+)$} $line -> chain length]} {
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $chain [string trim $line]
  }
}
close $channel

set channel [open $netlist_file r]
set netlist [read $channel]
close $channel

# Start and end of the net text inside a flop's .SI( )
proc scan_input {name} {
  global netlist
  set start [string first "\\$name " $netlist]
  if {$start < 0} {
    set start [string first " $name (" $netlist]
  }
  if {$start < 0} {
    error "flop $name is not in the netlist"
  }
  set open [string first ".SI(" $netlist $start]
  set end [string first ")" $netlist $open]
  if {$open < 0 || [string first ";" $netlist $start] < $open} {
    error "flop $name has no scan input"
  }
  return [list [expr {$open + 4}] [expr {$end - 1}]]
}

# ------------------------------------------------------------------
# Two links of one chain swapped
# ------------------------------------------------------------------

set flops [dict get $chains $swap_chain]
set first  [lindex $flops [expr {[llength $flops] / 10}]]
set second [lindex $flops [expr {6 * [llength $flops] / 10}]]
lassign [scan_input $first] first_start first_end
lassign [scan_input $second] second_start second_end
set first_net  [string range $netlist $first_start $first_end]
set second_net [string range $netlist $second_start $second_end]

# The later text is replaced first, so the earlier offsets still hold
if {$first_start > $second_start} {
  set netlist [string replace $netlist $first_start $first_end $second_net]
  set netlist [string replace $netlist $second_start $second_end $first_net]
} else {
  set netlist [string replace $netlist $second_start $second_end $first_net]
  set netlist [string replace $netlist $first_start $first_end $second_net]
}
puts "bad_scan_chain: chain $swap_chain, the scan inputs of $first and $second swapped"

# ------------------------------------------------------------------
# One link of another chain cut
# ------------------------------------------------------------------

set flops [dict get $chains $cut_chain]
set cut [lindex $flops [expr {[llength $flops] / 2}]]
lassign [scan_input $cut] cut_start cut_end
set netlist [string replace $netlist $cut_start $cut_end "1'b0"]
puts "bad_scan_chain: chain $cut_chain, the scan input of $cut tied low"

set channel [open $output_file w]
puts -nonewline $channel $netlist
close $channel
