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
