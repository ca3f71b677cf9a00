# ---------------------------------------------------------------------------
# lk_lane_eco_trial.toml : frozen check of the lane's one-gate ECO trial
# ---------------------------------------------------------------------------
# The trial runs the lane's ECO file on a copy of the lane base. Its change
# keeps the logic, and only the frozen check is run on it.
include = "signoff/lk_lane.limits.toml"
name    = "lk_lane_eco_trial"
design  = "designs/lk_lane.json"

[files]
synth = "build/lk_lane/1_synth.v"
def   = "build/lane_eco_trial/7_eco.def"
gds   = "build/lane_eco_trial/7_eco.gds"

[frozen]
start  = "build/lk_lane/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 10

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
