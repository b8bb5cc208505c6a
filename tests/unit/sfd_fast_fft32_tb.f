// ==================================================================
// sfd_fast_fft32_tb.f : transform core testbench on the 1.20 GHz grade
// ==================================================================

rtl/fast/sfd_pkg.sv
rtl/sfd_fft_butterfly.sv
rtl/fast/sfd_fft_twiddle.sv
rtl/fast/sfd_fft_rotator.sv
rtl/fast/sfd_fft32.sv
tests/unit/sfd_fft32_tb.sv
