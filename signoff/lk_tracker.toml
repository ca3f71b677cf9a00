# ---------------------------------------------------------------------------
# lk_tracker.toml : sign-off configuration of the tracker top
# ---------------------------------------------------------------------------
include = ["signoff/lk_tracker.limits.toml", "signoff/lk_tracker_common.toml"]
design  = "design.json"

[files]
synth = "build/lk_tracker/1_synth.v"
def   = "build/lk_tracker/6_final.def"
gds   = "build/lk_tracker/6_final.gds"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# Workload power of the block at the typical corner, each lane counted at
# its own run's power, a third below release 1.2's 110.8 mW (LK Tracker
# Specification, power)
[[goal]]
figure = "power_mw"
max    = 75

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------
# make views builds the hand-off views and make views-update copies them
# into views/.
[[rebuilt]]
committed = "views/lk_tracker.lef"
built     = "build/views/lk_tracker.lef"

[[rebuilt]]
committed = "views/lk_tracker_*.lib"
built     = "build/views/lk_tracker_*.lib"

# ---------------------------------------------------------------------------
# Faults in the status and identification logic
# ---------------------------------------------------------------------------
# Each is planted in the RTL, and the bench must fail on it.
[[fault]]
patch = "tests/faults/flag_clear_drops_event.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/id_old_revision.patch"
fails = "bench"
