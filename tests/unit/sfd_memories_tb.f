// ==================================================================
// sfd_memories_tb.f : sources of the memory wrapper testbench
// ==================================================================

macros/fakeram_256x64.v
macros/fakeram7_256x32.v
macros/fakeregfile_128x64.v
macros/fakeregfile_32x46.v
rtl/sfd_sram_256x64.sv
rtl/sfd_sram_256x32.sv
rtl/sfd_rf_128x64.sv
rtl/sfd_rf_32x46.sv
tests/unit/sfd_memories_tb.sv
