# ---------------------------------------------------------------------------
# lk_tracker_eco2.toml : sign-off configuration of the top's release 1.2 ECO
# ---------------------------------------------------------------------------
include = ["signoff/lk_tracker.limits.toml", "signoff/lk_tracker_common.toml"]
name    = "lk_tracker_eco2"
design  = "build/eco/design.json"

# Release 1.2 changes timing only, so the patched RTL of release 1.1 and its
# synthesis stay the reference, and the layout is the second ECO's, routed
# on release 1.1's ECO'd top.
[files]
synth = "build/eco/lk_tracker/1_synth.v"
def   = "build/lk_tracker/8_eco.def"
gds   = "build/lk_tracker/8_eco.gds"

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------
# The hand-off views are release 1.2's. make views builds them and make
# views-update copies them into views/.
[[rebuilt]]
committed = "views/lk_tracker.lef"
built     = "build/views/lk_tracker.lef"

[[rebuilt]]
committed = "views/lk_tracker_*.lib"
built     = "build/views/lk_tracker_*.lib"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------
# A metal-only change on release 1.1's ECO'd top with fill: pins, outline,
# cells and places stay, the wires and vias of TopVia2 and TopMetal2 stay,
# and the logic stays but for the spare buffers and the cloned buffer that
# the change list puts in.
[frozen]
start  = "build/lk_tracker/7_eco.def"
keep   = ["pins", "pin_order", "outline", "placement", "base_layers", "logic"]
layers = ["TopVia2", "TopMetal2"]

# ---------------------------------------------------------------------------
# Goals of the ECO
# ---------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The change list touches 12 nets. Release 1.1's route detoured 43
# neighbours for 45 touched nets, about one each, so the bound allows two
# detours for each touched net. It was set before the list was routed.
[[goal]]
figure = "nets_rerouted"
max    = 36

# ---------------------------------------------------------------------------
# Faults in release 1.1's logic
# ---------------------------------------------------------------------------
# Each is planted in the patched copy, and the bench must fail on it.
[[fault]]
patch = "tests/faults/flag_clear_drops_event.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/id_old_revision.patch"
fails = "bench"
