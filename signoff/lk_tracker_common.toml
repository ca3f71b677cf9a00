# ---------------------------------------------------------------------------
# lk_tracker_common.toml : top settings of the base and of its ECO
# ---------------------------------------------------------------------------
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
lib  = { slow = "build/lk_lane/abstract/lk_lane_func_slow.lib", typical = "build/lk_lane/abstract/lk_lane_func_typ.lib", fast = "build/lk_lane/abstract/lk_lane_func_fast.lib" }

# ---------------------------------------------------------------------------
# Ports the design leaves unread or constant, as LK Tracker Interface gives them
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32-bit words: address bits [1:0] are ignored (LK Tracker Interface, AXI4-Lite)"

[[allow]]
what   = "unread_input"
names  = ["s_feat_tdata[10]", "s_feat_tdata[11]", "s_feat_tdata[12]", "s_feat_tdata[13]", "s_feat_tdata[14]", "s_feat_tdata[15]", "s_feat_tdata[25]", "s_feat_tdata[26]", "s_feat_tdata[27]", "s_feat_tdata[28]", "s_feat_tdata[29]", "s_feat_tdata[30]", "s_feat_tdata[31]", "s_feat_tdata[33]", "s_feat_tdata[34]", "s_feat_tdata[35]", "s_feat_tdata[36]", "s_feat_tdata[37]", "s_feat_tdata[38]", "s_feat_tdata[39]", "s_feat_tdata[40]", "s_feat_tdata[41]", "s_feat_tdata[42]", "s_feat_tdata[43]", "s_feat_tdata[44]", "s_feat_tdata[45]", "s_feat_tdata[46]", "s_feat_tdata[47]", "s_feat_tdata[60]", "s_feat_tdata[61]", "s_feat_tdata[62]", "s_feat_tdata[63]"]
reason = "s_feat_tdata carries x in [9:0], y in [24:16], the pair parity in [32] and the tag in [59:48]; the other bits are ignored (LK Tracker Interface, feature stream)"

[[allow]]
what   = "constant_output"
names  = ["m_res_tdata[60]", "m_res_tdata[61]", "m_res_tdata[62]", "m_res_tdata[63]", "s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "m_res_tdata[63:60] are 0 and every AXI4-Lite response is OKAY (LK Tracker Interface)"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "lite_rst_n"]
modes  = ["func"]
reason = "outside reset pins, asserted and released through two flops on their own clock"

# In shift the reset pins reach no register across a clock: test_mode passes
# them straight through, and the first whole run found no crossing of theirs
# in that mode, so they need no entry there.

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

# ---------------------------------------------------------------------------
# Supply feed
# ---------------------------------------------------------------------------
# The chip's grid feeds the block at both ends of each TopMetal2 stripe on
# the west and east edges, 35 stripes a net at a 60 um pitch.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal2", 1.0, 55.12], ["TopMetal2", 3232.76, 55.12], ["TopMetal2", 1.0, 115.12], ["TopMetal2", 3232.76, 115.12],
    ["TopMetal2", 1.0, 175.12], ["TopMetal2", 3232.76, 175.12], ["TopMetal2", 1.0, 235.12], ["TopMetal2", 3232.76, 235.12],
    ["TopMetal2", 1.0, 295.12], ["TopMetal2", 3232.76, 295.12], ["TopMetal2", 1.0, 355.12], ["TopMetal2", 3232.76, 355.12],
    ["TopMetal2", 1.0, 415.12], ["TopMetal2", 3232.76, 415.12], ["TopMetal2", 1.0, 475.12], ["TopMetal2", 3232.76, 475.12],
    ["TopMetal2", 1.0, 535.12], ["TopMetal2", 3232.76, 535.12], ["TopMetal2", 1.0, 595.12], ["TopMetal2", 3232.76, 595.12],
    ["TopMetal2", 1.0, 655.12], ["TopMetal2", 3232.76, 655.12], ["TopMetal2", 1.0, 715.12], ["TopMetal2", 3232.76, 715.12],
    ["TopMetal2", 1.0, 775.12], ["TopMetal2", 3232.76, 775.12], ["TopMetal2", 1.0, 835.12], ["TopMetal2", 3232.76, 835.12],
    ["TopMetal2", 1.0, 895.12], ["TopMetal2", 3232.76, 895.12], ["TopMetal2", 1.0, 955.12], ["TopMetal2", 3232.76, 955.12],
    ["TopMetal2", 1.0, 1015.12], ["TopMetal2", 3232.76, 1015.12], ["TopMetal2", 1.0, 1075.12], ["TopMetal2", 3232.76, 1075.12],
    ["TopMetal2", 1.0, 1135.12], ["TopMetal2", 3232.76, 1135.12], ["TopMetal2", 1.0, 1195.12], ["TopMetal2", 3232.76, 1195.12],
    ["TopMetal2", 1.0, 1255.12], ["TopMetal2", 3232.76, 1255.12], ["TopMetal2", 1.0, 1315.12], ["TopMetal2", 3232.76, 1315.12],
    ["TopMetal2", 1.0, 1375.12], ["TopMetal2", 3232.76, 1375.12], ["TopMetal2", 1.0, 1435.12], ["TopMetal2", 3232.76, 1435.12],
    ["TopMetal2", 1.0, 1495.12], ["TopMetal2", 3232.76, 1495.12], ["TopMetal2", 1.0, 1555.12], ["TopMetal2", 3232.76, 1555.12],
    ["TopMetal2", 1.0, 1615.12], ["TopMetal2", 3232.76, 1615.12], ["TopMetal2", 1.0, 1675.12], ["TopMetal2", 3232.76, 1675.12],
    ["TopMetal2", 1.0, 1735.12], ["TopMetal2", 3232.76, 1735.12], ["TopMetal2", 1.0, 1795.12], ["TopMetal2", 3232.76, 1795.12],
    ["TopMetal2", 1.0, 1855.12], ["TopMetal2", 3232.76, 1855.12], ["TopMetal2", 1.0, 1915.12], ["TopMetal2", 3232.76, 1915.12],
    ["TopMetal2", 1.0, 1975.12], ["TopMetal2", 3232.76, 1975.12], ["TopMetal2", 1.0, 2035.12], ["TopMetal2", 3232.76, 2035.12],
    ["TopMetal2", 1.0, 2095.12], ["TopMetal2", 3232.76, 2095.12],
]
sources.VSS = [
    ["TopMetal2", 1.0, 25.12], ["TopMetal2", 3232.76, 25.12], ["TopMetal2", 1.0, 85.12], ["TopMetal2", 3232.76, 85.12],
    ["TopMetal2", 1.0, 145.12], ["TopMetal2", 3232.76, 145.12], ["TopMetal2", 1.0, 205.12], ["TopMetal2", 3232.76, 205.12],
    ["TopMetal2", 1.0, 265.12], ["TopMetal2", 3232.76, 265.12], ["TopMetal2", 1.0, 325.12], ["TopMetal2", 3232.76, 325.12],
    ["TopMetal2", 1.0, 385.12], ["TopMetal2", 3232.76, 385.12], ["TopMetal2", 1.0, 445.12], ["TopMetal2", 3232.76, 445.12],
    ["TopMetal2", 1.0, 505.12], ["TopMetal2", 3232.76, 505.12], ["TopMetal2", 1.0, 565.12], ["TopMetal2", 3232.76, 565.12],
    ["TopMetal2", 1.0, 625.12], ["TopMetal2", 3232.76, 625.12], ["TopMetal2", 1.0, 685.12], ["TopMetal2", 3232.76, 685.12],
    ["TopMetal2", 1.0, 745.12], ["TopMetal2", 3232.76, 745.12], ["TopMetal2", 1.0, 805.12], ["TopMetal2", 3232.76, 805.12],
    ["TopMetal2", 1.0, 865.12], ["TopMetal2", 3232.76, 865.12], ["TopMetal2", 1.0, 925.12], ["TopMetal2", 3232.76, 925.12],
    ["TopMetal2", 1.0, 985.12], ["TopMetal2", 3232.76, 985.12], ["TopMetal2", 1.0, 1045.12], ["TopMetal2", 3232.76, 1045.12],
    ["TopMetal2", 1.0, 1105.12], ["TopMetal2", 3232.76, 1105.12], ["TopMetal2", 1.0, 1165.12], ["TopMetal2", 3232.76, 1165.12],
    ["TopMetal2", 1.0, 1225.12], ["TopMetal2", 3232.76, 1225.12], ["TopMetal2", 1.0, 1285.12], ["TopMetal2", 3232.76, 1285.12],
    ["TopMetal2", 1.0, 1345.12], ["TopMetal2", 3232.76, 1345.12], ["TopMetal2", 1.0, 1405.12], ["TopMetal2", 3232.76, 1405.12],
    ["TopMetal2", 1.0, 1465.12], ["TopMetal2", 3232.76, 1465.12], ["TopMetal2", 1.0, 1525.12], ["TopMetal2", 3232.76, 1525.12],
    ["TopMetal2", 1.0, 1585.12], ["TopMetal2", 3232.76, 1585.12], ["TopMetal2", 1.0, 1645.12], ["TopMetal2", 3232.76, 1645.12],
    ["TopMetal2", 1.0, 1705.12], ["TopMetal2", 3232.76, 1705.12], ["TopMetal2", 1.0, 1765.12], ["TopMetal2", 3232.76, 1765.12],
    ["TopMetal2", 1.0, 1825.12], ["TopMetal2", 3232.76, 1825.12], ["TopMetal2", 1.0, 1885.12], ["TopMetal2", 3232.76, 1885.12],
    ["TopMetal2", 1.0, 1945.12], ["TopMetal2", 3232.76, 1945.12], ["TopMetal2", 1.0, 2005.12], ["TopMetal2", 3232.76, 2005.12],
    ["TopMetal2", 1.0, 2065.12], ["TopMetal2", 3232.76, 2065.12], ["TopMetal2", 1.0, 2125.12], ["TopMetal2", 3232.76, 2125.12],
]
