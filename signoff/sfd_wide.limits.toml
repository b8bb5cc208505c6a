# ==================================================================
# sfd_wide.limits.toml : limits of the wide strip memory derivative
# ==================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling, twice the planned 50,000

# The tapeout revision's 1.06 GHz base with its strip buffer in four
# 256x128 memories instead of eight 256x64, in the same slot: the same
# function, die, pins, port budgets and targets.

[limits]
ir_drop_pct = 3.0              # static, per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.943           # crossings and asynchronous inputs

[power]
corner = "SS"                  # the targets stand at SS, 0.63 V, 100 C

# Each 256x128 takes the 3 mW of each of the two 256x64 that it
# replaces, so the memories' assumed power stays 48 mW.
[power.macro_mw]
fakeram_256x128    = 6.0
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
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Pixel and configuration stream, clk_pix
[[timing.port]]
name      = "pixel_*"
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

# Defect stream and capture bus, clk_core
[[timing.port]]
name      = "*"
modes     = ["func"]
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

# Power at SS on the sustained workload. The tapeout base draws
# 156.3 mW, 23.8 mW of it in the eight strip memories' views, which
# charge each clock edge whatever the width, so four memories should
# take about 11 mW less.
[[goal]]
figure = "power_mw"
max    = 150.0

# Exactly release 1.0's outline (263.52 x 131.76 um), so that the views
# drop into the same slot with every pin where it was
[[goal]]
figure = "die_area_um2"
min    = 34721
max    = 34722
