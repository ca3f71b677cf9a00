# lk_lane: one tracking lane, a hardened partition placed four times in lk_tracker.
kind = "block"
kit = "ihp-sg13g2"
cells = 48000                  # twice the estimate of 24,000 cells a lane

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% static drop; the top has 2.0

[routing]
top_layer = "Metal5"           # lane signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # lane grid on Metal5 and TopMetal1

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.936              # 126 MHz core clock
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.24]

# Lane outline fixed at RTL freeze with the top's floorplan: 1,308.00 x 506.52 um
[[goal]]
figure = "die_area_um2"
min = 662000
max = 663000
