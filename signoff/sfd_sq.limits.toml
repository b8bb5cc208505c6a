# ==================================================================
# sfd_sq.limits.toml : limits of the SFD channel's square derivative
# ==================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling, twice the planned 50,000

# The tapeout revision's 1.06 GHz base in a square outline for another
# chip's slot: the same function, netlist, pins by interface, port
# budgets and targets, with the die at 52% starting utilization in a 1:1
# outline.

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

# Power at SS on the sustained workload, the tapeout revision's goal
[[goal]]
figure = "power_mw"
max    = 158.0

# Square outline at 52% starting utilization of the core by the cells
# with scan and the memories (17,502 um2 in the tapeout base, so a die of
# about 34,410 um2), bounded here at about 53% and 51% of the core
[[goal]]
figure = "die_area_um2"
min    = 33850
max    = 35180
