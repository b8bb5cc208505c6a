# ==================================================================
# sfd_fast.limits.toml : limits of the SFD channel's 1.20 GHz speed grade
# ==================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling, twice the planned 50,000

# The 1.20 GHz speed grade of the base revision: the same function, pins,
# outline, port budgets in ps and targets as the 1.06 GHz grade, with
# clk_core at 0.833 ns. Its starting utilization is what its netlist gives
# in that outline. The memories' power for the drop analysis scales
# with the clock (x 0.943 / 0.833).

[limits]
ir_drop_pct = 3.0              # static, per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.833           # crossings and asynchronous inputs

[power]
corner = "SS"                  # the targets stand at SS, 0.63 V, 100 C

[power.macro_mw]
fakeram_256x64     = 3.40
fakeram7_256x32    = 2.26
fakeregfile_128x64 = 2.26
fakeregfile_32x46  = 2.26

# ------------------------------------------------------------------
# Clocks, by mode
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_pix"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_pix"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Scan shift, every port, 30% of the 10 ns period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Pixel and configuration stream, clk_pix, both revisions
[[timing.port]]
name      = "pixel_*"
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

# Defect stream and capture bus, clk_core, as in the 1.06 GHz grade: the
# top's share of these paths is wire and logic that does not get faster
# with the block's clock. This entry stays last and without modes.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# One tile per 2,048 cycles in the sustained workload
[[goal]]
figure = "bench_cycles_per_tile"
max    = 2048

# Exactly the outline of the 1.06 GHz grade (263.52 x 131.76 um), so that
# the faster channel drops into the same slot of the top's floorplan
[[goal]]
figure = "die_area_um2"
min    = 34721
max    = 34722
