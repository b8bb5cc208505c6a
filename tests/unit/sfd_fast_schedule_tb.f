// ==================================================================
// sfd_fast_schedule_tb.f : sources of the period schedule testbench
// ==================================================================

${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macros/fakeregfile_128x64.v
rtl/fast/sfd_pkg.sv
rtl/sfd_clock_gate.sv
rtl/sfd_rf_128x64.sv
rtl/sfd_fft_butterfly.sv
rtl/fast/sfd_fft_twiddle.sv
rtl/fast/sfd_fft_rotator.sv
rtl/fast/sfd_fft32.sv
rtl/sfd_transpose.sv
rtl/sfd_row_engine.sv
rtl/fast/sfd_column_engine.sv
tests/unit/sfd_fast_schedule_tb.sv
