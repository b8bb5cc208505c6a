# ==================================================================
# sfd.toml : sign-off configuration of the SFD channel
# ==================================================================

# From release 1.4 the 1.06 GHz base is the tapeout revision, built in
# release 1.0's outline and on its pins
include = ["signoff/sfd.limits.toml", "signoff/sfd.tapeout.limits.toml", "signoff/sfd.common.toml"]
design  = "design.json"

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
