# lk_tracker: the tracker top, with four lk_lane partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 38000                  # twice the estimate of 19,000 cells at the top

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop; each lane has 1.0

[routing]
top_layer = "TopMetal1"        # top signals up to TopMetal1
top_supply_layer = "TopMetal2" # TopMetal2 carries power only

[timing]
max_delay_ns = 7.936           # bound on the asynchronous reset inputs

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.936              # 126 MHz core clock
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 15.872             # 63 MHz AXI4-Lite clock, clk divided by two
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.24]

# West edge: row stream, 65% of the period outside the block each way
[[timing.port]]
name = "s_rows_*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 20

# East edge: previous positions in
[[timing.port]]
name = "s_feat_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# East edge: results out
[[timing.port]]
name = "m_res_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# North edge: AXI4-Lite on lite_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 7.1]
driver = "sg13g2_buf_4"
load_ff = 20
optional = true

# Scan ports at the tester's 25 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Outline fixed at RTL freeze: 3,233.76 x 2,156.00 um (3:2), 62% starting utilization, within 7 mm2
[[goal]]
figure = "die_area_um2"
min = 6971000
max = 6973000

# Throughput from the workload, scaled to four pixels a cycle; latencies from every run that prints them
[[goal]]
figure = "track_cycles_at_4_pixels"
value = "bench_track_cycles * bench_pixels_per_cycle / 4"
max = 16000

[[goal]]
figure = "iteration_cycles_at_4_pixels"
value = "bench_iteration_cycles * bench_pixels_per_cycle / 4"
max = 16

[[goal]]
figure = "bench_max_window_latency_cycles"
max = 8

[[goal]]
figure = "bench_max_row_write_latency_cycles"
max = 4
