# ---------------------------------------------------------------------------
# lk_lane.toml : sign-off configuration of the lane partition
# ---------------------------------------------------------------------------
include = "signoff/lk_lane.limits.toml"
design  = "designs/lk_lane.json"

[files]
synth = "build/lk_lane/1_synth.v"
def   = "build/lk_lane/6_final.def"
gds   = "build/lk_lane/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lk_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lk_lane_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# One set for all four placements, the time outside the lane as the lane's
# constraints give it: 2.4 ns inside the lane at the registered ports, 3.0 ns
# on the reset, 1.7 ns on the request and result valids and 1.0 ns on the
# request level, row and column. The spine stations shift with the lane, so
# shift keeps the functional budgets against its own clock, the reset keeps
# 3.0 ns of the shift period, and the scan ports keep 10 ns in the lane.
#
# The first entry that names a port binds it, so every named group stands
# ahead of the catch-all, which binds only the driver and load.

# Reset
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 4.696]

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 36.76]

# Registered inputs
[[timing.port]]
name      = "test_mode"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.296]

[[timing.port]]
name      = "cfg_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.296]

[[timing.port]]
name      = "disp_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.296]

[[timing.port]]
name      = "res_gnt"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.296]

[[timing.port]]
name      = "win_rsp_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.296]

[[timing.port]]
name      = "tpl_rsp_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.296]

# Registered outputs
[[timing.port]]
name      = "res_req"
modes     = ["func", "shift"]
output_ns = [0.0, 5.296]

[[timing.port]]
name      = "res_data*"
modes     = ["func", "shift"]
output_ns = [0.0, 5.296]

[[timing.port]]
name      = "win_req_slot*"
modes     = ["func", "shift"]
output_ns = [0.0, 5.296]

[[timing.port]]
name      = "win_req_word*"
modes     = ["func", "shift"]
output_ns = [0.0, 5.296]

[[timing.port]]
name      = "tpl_req_slot*"
modes     = ["func", "shift"]
output_ns = [0.0, 5.296]

# Valids
[[timing.port]]
name      = "res_valid"
modes     = ["func", "shift"]
output_ns = [0.0, 5.996]

[[timing.port]]
name      = "win_req_valid"
modes     = ["func", "shift"]
output_ns = [0.0, 5.996]

[[timing.port]]
name      = "tpl_req_valid"
modes     = ["func", "shift"]
output_ns = [0.0, 5.996]

# Request level, row and column
[[timing.port]]
name      = "win_req_level*"
modes     = ["func", "shift"]
output_ns = [0.0, 6.696]

[[timing.port]]
name      = "win_req_row*"
modes     = ["func", "shift"]
output_ns = [0.0, 6.696]

[[timing.port]]
name      = "tpl_req_level*"
modes     = ["func", "shift"]
output_ns = [0.0, 6.696]

[[timing.port]]
name      = "tpl_req_row*"
modes     = ["func", "shift"]
output_ns = [0.0, 6.696]

[[timing.port]]
name      = "tpl_req_col*"
modes     = ["func", "shift"]
output_ns = [0.0, 6.696]

# Scan ports
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 5.296]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 5.296]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 29.76]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 29.76]

# Catch-all
[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.696]
output_ns = [0.0, 5.296]
driver    = "sg13g2_buf_4"
load_ff   = 250

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------
# make views builds them and make views-update copies them into views/
[[rebuilt]]
committed = "views/lk_lane.lef"
built     = "build/views/lk_lane.lef"

[[rebuilt]]
committed = "views/lk_lane_*.lib"
built     = "build/views/lk_lane_*.lib"

# ---------------------------------------------------------------------------
# Macros and inserted logic
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The lane is tested where it stands, in the top's bench, which needs the banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# Workload power of one lane at the typical corner, a third below release
# 1.2's 15.86 mW (LK Tracker Specification, power)
[[goal]]
figure = "power_mw"
max    = 10.5
