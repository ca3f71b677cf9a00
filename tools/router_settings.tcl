# ---------------------------------------------------------------------------
# router_settings.tcl : laypnr's own settings for the top's layout stages
# ---------------------------------------------------------------------------
# Sourced by the top's placement hook (flow/lk_tracker/place_pre.tcl) on the
# floorplan's database. laypnr keeps these settings in the database, so the
# later stages read them from there.

# laypnr's repairs also buffer nets against crosstalk from their neighbours
# ("noise cures"): resets, inputs of hardened blocks and wires over them,
# even without set_signoff_aim. No limit of the specification asks for it,
# and at the top, where most wires run to the SRAMs and lanes or over the
# banks, it took most of the repair buffers: runs of this session at the
# commit before this setting had 22,852 buffers after placement and 13,574
# after the clock tree; with the cures off, 5,185 and 6,732, and global-route
# overflow fell from 103,288 to 86,059 (both at 8 threads, same netlist and
# floorplan).
set_signoff_parts -noise_cures 0
