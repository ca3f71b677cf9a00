# ---------------------------------------------------------------------------
# lk_tracker.toml : sign-off configuration of the tracker top
# ---------------------------------------------------------------------------
include = "signoff/lk_tracker.limits.toml"
design  = "design.json"

[files]
synth = "build/lk_tracker/1_synth.v"
def   = "build/lk_tracker/6_final.def"
gds   = "build/lk_tracker/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lk_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lk_tracker_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "lk_lane"
lef  = "build/lk_lane/abstract/lk_lane.lef"
gds  = "build/lk_lane/6_final.gds"
lib  = { slow = "build/lk_lane/abstract/lk_lane_slow.lib", typical = "build/lk_lane/abstract/lk_lane_typ.lib", fast = "build/lk_lane/abstract/lk_lane_fast.lib" }

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "lite_rst_n"]
modes  = ["func"]
reason = "outside reset pins, asserted and released through two flops on their own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "lite_rst_n"]
modes  = ["shift"]
reason = "test_mode passes the reset pins straight through, and the tester holds them deasserted in shift"

# ---------------------------------------------------------------------------
# Inserted logic
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
# In func the scan ports keep a 4 ns budget, and the clock, reset and test
# pins get the same driver as the data pins.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# In shift the functional ports keep budgets no easier than the east edge's.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
