// ==================================================================
// sfd_fast_detector_tb.f : detector testbench on the 1.20 GHz RTL
// ==================================================================

${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/sfd_pkg.sv
rtl/sfd_clock_gate.sv
rtl/fast/sfd_detector_cluster.sv
rtl/fast/sfd_detector.sv
tests/unit/sfd_detector_tb.sv
