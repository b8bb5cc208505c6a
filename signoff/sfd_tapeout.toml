# ==================================================================
# sfd_tapeout.toml : sign-off of the 1.06 GHz tapeout revision
# ==================================================================

include = ["signoff/sfd.limits.toml", "signoff/sfd.tapeout.limits.toml", "signoff/sfd.common.toml"]
name    = "sfd_tapeout"
design  = "design_tapeout.json"

[files]
synth = "build/sfd_tapeout/synth.v"
def   = "build/sfd_tapeout/final.def"
gds   = "build/sfd_tapeout/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_tapeout.sdc"]
