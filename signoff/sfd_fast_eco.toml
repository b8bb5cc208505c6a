# ==================================================================
# sfd_fast_eco.toml : sign-off of the grade's metal-only revision
# ==================================================================

include = ["signoff/sfd_fast.limits.toml", "signoff/sfd.common.toml"]
name    = "sfd_fast_eco"
design  = "build/sfd_fast_eco/source/design_fast.json"

# The synthesized patched RTL serves equivalence and gate simulation
# and is never laid out
[files]
synth = "build/sfd_fast_eco/synth.v"
def   = "build/sfd_fast_eco/final.def"
gds   = "build/sfd_fast_eco/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_fast.sdc"]

# ------------------------------------------------------------------
# Frozen against release 1.2
# ------------------------------------------------------------------

# A metal-only change: every cell stays where it is, and the clock
# tree, pins and outline with it. The changed nets are routed on M2 to
# M6 and the wires that they had before are removed, so those layers and
# the vias between them change. M7, whose wires are the supply straps,
# and every layer above stay as they are.
[frozen]
start  = "build/sfd_fast/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the clamp flags are wired from spare cells on the metal and via layers alone"
