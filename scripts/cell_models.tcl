# ==================================================================
# cell_models.tcl : gate simulation models from the kit's Liberty
# ==================================================================

# The kit's Verilog models cover RVT alone, and their sequential
# primitives race in a two-state simulator (a chain shifts through
# several flops at one edge). Every flavour is therefore modelled from
# the functions in its Liberty, with registers as nonblocking
# assignments. Liberty gives the clock gates no function, so they are
# written here, and the physical cells get empty modules.

set folder   $::env(SFD_CHECKS)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $folder

# ------------------------------------------------------------------
# Functions from Liberty
# ------------------------------------------------------------------

foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "expected one TT Liberty file of $group $vt, found [llength $files]"
    }
    yosys read_liberty -ignore_miss_func [lindex $files 0]
  }
}
yosys write_verilog -noattr $folder/cells_liberty.v

set modelled {}
set channel [open $folder/cells_liberty.v r]
foreach line [split [read $channel] \n] {
  if {[regexp {^module\s+(\w+)} $line -> name]} {
    dict set modelled $name 1
  }
}
close $channel

# ------------------------------------------------------------------
# Clock gates and physical cells
# ------------------------------------------------------------------

# The enable is caught while the clock is low, and the test enable opens
# the gate as the enable does.
set output [open $folder/cells_other.v w]
set gates 0
set empty 0
foreach vt {L SL R} {
  set channel [open $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef r]
  set macro ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^MACRO\s+(\w+)} $line -> macro]} {
      set pins {}
    } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\w+)} $line -> pin] && $pin ni {VDD VSS}} {
      lappend pins $pin
    } elseif {$macro ne "" && [regexp "^END\\s+$macro\\s*\$" $line]} {
      if {[dict exists $modelled $macro]} {
        set macro ""
        continue
      }
      if {[string match ICG* $macro]} {
        if {[lsort $pins] ne {CLK ENA GCLK SE}} {
          error "clock gate $macro has the pins $pins"
        }
        puts $output "module $macro (GCLK, ENA, SE, CLK);"
        puts $output "  output GCLK;"
        puts $output "  input  ENA, SE, CLK;"
        puts $output "  reg    open;"
        puts $output "  always @*"
        puts $output "    if (!CLK) open = ENA | SE;"
        puts $output "  assign GCLK = CLK & open;"
        puts $output "endmodule"
        incr gates
      } elseif {![llength $pins]} {
        puts $output "module $macro;\nendmodule"
        incr empty
      } else {
        puts "cell_models: no model of $macro"
      }
      set macro ""
    }
  }
  close $channel
}
close $output

puts "cell_models: [dict size $modelled] cells from Liberty, $gates clock gates, $empty physical cells"
