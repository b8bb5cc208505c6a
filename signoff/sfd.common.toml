# ==================================================================
# sfd.common.toml : memories, scan and crossings of both revisions
# ==================================================================

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_pixel_in.write_gray", "u_pixel_in.read_gray"]
reason = "Gray pointers of the pixel FIFO, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pixel_in.accept_core", "u_pixel_in.flush_window"]
reason = "level flags between the FIFO's two sides, held for many cycles"

[[crossing]]
scheme = "qualified"
from   = ["u_pixel_in.g_entry[*].value"]
to     = ["u_pixel_in.head_cfg", "u_pixel_in.head_data"]
reason = "pixel stream words, written on clk_pix and read on clk_core only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_pix_n"]
modes  = ["func"]
reason = "asynchronous reset requests, each taken by two-flop synchronizers in both domains"

[[crossing]]
scheme = "static"
from   = ["rst_core_n", "rst_pix_n"]
modes  = ["shift"]
reason = "the resets are held inactive while the chains shift"
