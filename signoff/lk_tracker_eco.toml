# ---------------------------------------------------------------------------
# lk_tracker_eco.toml : sign-off configuration of the top's release 1.1 ECO
# ---------------------------------------------------------------------------
include = ["signoff/lk_tracker.limits.toml", "signoff/lk_tracker_common.toml"]
name    = "lk_tracker_eco"
design  = "build/eco/design.json"

# The patched RTL's synthesis is the reference of equivalence, and the
# layout is the ECO's, routed on the frozen top.
[files]
synth = "build/eco/lk_tracker/1_synth.v"
def   = "build/lk_tracker/7_eco.def"
gds   = "build/lk_tracker/7_eco.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------
# A metal-only change: the final top with fill keeps its pins, outline,
# cells and places (base_layers), and the wires and vias of the layers
# listed, TopVia2 and TopMetal2, stay as they were. Only the wires and vias
# from Metal1 to TopMetal1 may differ.
[frozen]
start  = "build/lk_tracker/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "base_layers"]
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

# The change list touches 45 nets, and the detailed route detours 43
# neighbours of their new wires. The route repeats exactly at eight threads
# (ECO record, section 3).
[[goal]]
figure = "nets_rerouted"
max    = 88

# ---------------------------------------------------------------------------
# Faults in the new logic
# ---------------------------------------------------------------------------
# Each is planted in the patched copy, and the bench must fail on it.
[[fault]]
patch = "tests/faults/flag_clear_drops_event.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/id_old_revision.patch"
fails = "bench"
