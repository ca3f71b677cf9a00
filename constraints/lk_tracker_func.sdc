# ---------------------------------------------------------------------------
# lk_tracker_func.sdc : tracker constraints in functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set period              7.936
set setup_uncertainty   0.24
set hold_uncertainty    0.05
set pin_skew            0.15

create_clock -name clk -period $period [get_ports clk]

# lite_clk is made outside by dividing clk by two and enters on its own pin,
# so it is declared as a generated clock of clk and timed as one domain.
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 [get_ports lite_clk]

set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks {clk lite_clk}]

# The two clock pins may be skewed by up to 150 ps at the boundary, which is
# added to the uncertainty of every path between the clocks.
foreach {launch capture} {clk lite_clk lite_clk clk} {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold  [expr {$hold_uncertainty + $pin_skew}]  -from [get_clocks $launch] -to [get_clocks $capture]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# Scan enable and test mode are held low in functional mode, which closes
# the scan muxes and puts every reset synchronizer in its normal path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set lite_reference [at_mean_arrival lite_clk]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# rst_n and lite_rst_n change at any time and reach only the first stage of
# their reset synchronizers.
set reset_bound 7.936

# Each reset pin wire is bounded to one period without clock latency
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}]
# Hold has no meaning on a reset pin that no clock times
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]

# ---------------------------------------------------------------------------
# Row stream, west edge (clk)
# ---------------------------------------------------------------------------
set row_budget 5.2

set row_inputs [get_ports {s_rows_tvalid s_rows_tdata* s_rows_tuser* s_rows_tlast}]

set_input_delay  {*}$core_reference -max $row_budget $row_inputs
set_input_delay  {*}$core_reference -min 0.0         $row_inputs
set_output_delay {*}$core_reference -max $row_budget [get_ports s_rows_tready]
set_output_delay {*}$core_reference -min 0.0         [get_ports s_rows_tready]

# ---------------------------------------------------------------------------
# Feature input and results, east edge (clk)
# ---------------------------------------------------------------------------
set east_input_budget   3.6
set east_output_budget  4.0

set east_inputs  [get_ports {s_feat_tvalid s_feat_tdata* m_res_tready}]
set east_outputs [get_ports {s_feat_tready m_res_tvalid m_res_tdata*}]

set_input_delay  {*}$core_reference -max $east_input_budget  $east_inputs
set_input_delay  {*}$core_reference -min 0.0                 $east_inputs
set_output_delay {*}$core_reference -max $east_output_budget $east_outputs
set_output_delay {*}$core_reference -min 0.0                 $east_outputs

# ---------------------------------------------------------------------------
# AXI4-Lite, north edge (lite_clk)
# ---------------------------------------------------------------------------
set lite_budget 7.1

set lite_inputs [get_ports {
  s_axil_awvalid s_axil_awaddr*
  s_axil_wvalid s_axil_wdata* s_axil_wstrb*
  s_axil_bready
  s_axil_arvalid s_axil_araddr*
  s_axil_rready
}]
set lite_outputs [get_ports {
  s_axil_awready
  s_axil_wready
  s_axil_bvalid s_axil_bresp*
  s_axil_arready
  s_axil_rvalid s_axil_rdata* s_axil_rresp*
}]

set_input_delay  {*}$lite_reference -max $lite_budget $lite_inputs
set_input_delay  {*}$lite_reference -min 0.0          $lite_inputs
set_output_delay {*}$lite_reference -max $lite_budget $lite_outputs
set_output_delay {*}$lite_reference -min 0.0          $lite_outputs

# ---------------------------------------------------------------------------
# Lane requests at the spine stations (clk)
# ---------------------------------------------------------------------------
set request_bound [expr {$period - 0.35}]

# The lanes' constraints leave the spine 6.696 ns after each lane's mean
# clock for the request level, row and column, which the request station
# decodes before its register. The lanes drive them 0.75 to 0.85 ns after
# that mean, so these paths are bounded 0.35 ns inside the period to keep
# the station within its share.
set_max_delay $request_bound -through [get_pins {
  u_lane*/win_req_level* u_lane*/win_req_row*
  u_lane*/tpl_req_level* u_lane*/tpl_req_row* u_lane*/tpl_req_col*
}]

# ---------------------------------------------------------------------------
# Scan ports, south edge
# ---------------------------------------------------------------------------
# The scan ports carry no data in functional mode. They keep the east
# edge's output budget each way, so that every port stays timed in both
# modes.
set scan_budget 4.0

set_input_delay  {*}$core_reference -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_reference -min 0.0          [get_ports scan_in*]
set_output_delay {*}$core_reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.0          [get_ports scan_out*]
