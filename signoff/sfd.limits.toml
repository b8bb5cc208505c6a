# ==================================================================
# sfd.limits.toml : specification limits of the SFD channel
# ==================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3.0              # static, per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.943           # crossings and asynchronous inputs

[power]
corner = "SS"                  # the targets stand at SS, 0.63 V, 100 C

[power.macro_mw]
fakeram_256x64     = 3.0
fakeram7_256x32    = 2.0
fakeregfile_128x64 = 2.0
fakeregfile_32x46  = 2.0

# ------------------------------------------------------------------
# Clocks, by mode
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.943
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

# Defect stream and capture bus, clk_core. This entry stays last and
# without modes, so that a revision can tighten these ports in its own
# configuration.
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

# Outline at 52% starting utilization of the cells with scan and the
# memories, 2:1, long edges north and south: 34,721 um2 at RTL freeze,
# bounded here between 53% and 51%
[[goal]]
figure = "die_area_um2"
min    = 34100
max    = 35400
