# ==================================================================
# sfd.tapeout.limits.toml : 1.06 GHz channel's goals from release 1.4
# ==================================================================

# Both 1.06 GHz configurations include this file from release 1.4 on,
# beside signoff/sfd.limits.toml.

kind = "block"
kit  = "asap7"

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Power at SS on the sustained workload, with the memories' assumed
# power added to their instances. Release 1.0 drew 161.34 mW in the base
# revision and 161.77 mW in the ECO revision.
[[goal]]
figure = "power_mw"
max    = 158.0

# Exactly release 1.0's outline (263.52 x 131.76 um), so that the new
# views drop into the top's slot with every pin where it was
[[goal]]
figure = "die_area_um2"
min    = 34721
max    = 34722
