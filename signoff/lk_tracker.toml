# ---------------------------------------------------------------------------
# lk_tracker.toml : sign-off configuration of the tracker top
# ---------------------------------------------------------------------------
include = ["signoff/lk_tracker.limits.toml", "signoff/lk_tracker_common.toml"]
design  = "design.json"

[files]
synth = "build/lk_tracker/1_synth.v"
def   = "build/lk_tracker/6_final.def"
gds   = "build/lk_tracker/6_final.gds"
