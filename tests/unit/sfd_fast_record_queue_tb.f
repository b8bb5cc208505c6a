// ==================================================================
// sfd_fast_record_queue_tb.f : record queue testbench on the 1.20 GHz RTL
// ==================================================================

${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macros/fakeregfile_32x46.v
rtl/sfd_clock_gate.sv
rtl/sfd_rf_32x46.sv
rtl/fast/sfd_record_queue.sv
tests/unit/sfd_record_queue_tb.sv
