// ==================================================================
// sfd_fast_peak_tracker_tb.f : sources of the 1.20 GHz tracker testbench
// ==================================================================

${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macros/fakeregfile_128x64.v
macros/fakeram7_256x32.v
rtl/sfd_pkg.sv
rtl/sfd_clock_gate.sv
rtl/sfd_rf_128x64.sv
rtl/sfd_sram_256x32.sv
rtl/sfd_tracker_map.sv
rtl/fast/sfd_peak_tracker.sv
tests/unit/sfd_fast_peak_tracker_tb.sv
