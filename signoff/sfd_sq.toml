# ==================================================================
# sfd_sq.toml : sign-off configuration of the square derivative
# ==================================================================

# The tapeout revision's 1.06 GHz base in a square outline, from the
# same description and constraints
include = ["signoff/sfd_sq.limits.toml", "signoff/sfd.common.toml"]
design  = "design.json"

[files]
synth = "build/sfd_sq/synth.v"
def   = "build/sfd_sq/final.def"
gds   = "build/sfd_sq/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_tapeout.sdc"]

# ------------------------------------------------------------------
# Ports in shift
# ------------------------------------------------------------------

# The shift constraints drive every input from a BUFx2 and load every
# output with 10 fF, as in the tapeout base, whose limits give both for
# every mode. The derivative's limits give them in func alone, so these
# entries name them for shift, within the 3 ns budgets.
[[timing.port]]
name      = "cap_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "defect_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "pixel_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rst_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "clk_*"
modes     = ["shift"]
driver    = "BUFx2_ASAP7_75t_R"
