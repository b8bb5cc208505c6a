# ==================================================================
# export_netlist.tcl : Verilog netlist of a layout
# ==================================================================

source flow/settings.tcl

set layout $::env(SFD_LAYOUT)
if {![file readable $layout]} {
  error "cannot read $layout"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $layout

write_verilog $::env(SFD_CHECKS)/netlist.v
