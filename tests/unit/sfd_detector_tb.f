// ==================================================================
// sfd_detector_tb.f : sources of the detector testbench
// ==================================================================

${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/sfd_pkg.sv
rtl/sfd_clock_gate.sv
rtl/sfd_detector_cluster.sv
rtl/sfd_detector.sv
tests/unit/sfd_detector_tb.sv
