# ---------------------------------------------------------------------------
# lk_lane_func.sdc : lane constraints in functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------
set period              7.936
set setup_uncertainty   0.24
set hold_uncertainty    0.05

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# Scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# The top's wires from the lane pins to the spine stations carry up to
# 0.23 pF in the routed top, so the lane sizes every output for 0.25 pF.
set_load 0.250 [all_outputs]

# ---------------------------------------------------------------------------
# Lane ports against the spine stations
# ---------------------------------------------------------------------------
# Every port is registered inside the lane. A budget is the time inside the
# lane after the setup uncertainty, counted from the lane's mean clock
# arrival, and the spine has the rest of the period.
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

set port_budget     2.4
set reset_budget    3.0
set valid_budget    1.7
set address_budget  1.0

set port_outside    [expr {$period - $setup_uncertainty - $port_budget}]
set reset_outside   [expr {$period - $setup_uncertainty - $reset_budget}]
set valid_outside   [expr {$period - $setup_uncertainty - $valid_budget}]
set address_outside [expr {$period - $setup_uncertainty - $address_budget}]

# rst_n is the top's registered reset copy, so it is timed as a synchronous input
set lane_inputs [get_ports {
  rst_n test_mode
  disp_* res_gnt
  win_rsp_* tpl_rsp_*
  cfg_*
  scan_in*
}]
set lane_outputs [get_ports {
  res_req res_valid res_data*
  win_req_* tpl_req_*
  scan_out*
}]

set_input_delay  {*}$reference -min 0.0 $lane_inputs
set_output_delay {*}$reference -min 0.0 $lane_outputs

# Reset, settings and scan
# rst_n reaches every register of the lane through its reset tree (up to
# 2.4 ns), while the top drives it from its reset copy register (up to
# 1.8 ns, and 4.5 ns through the test-mode bypass in shift), so the lane
# takes 3.0 ns.
set_input_delay  {*}$reference -max $reset_outside [get_ports rst_n]
set_input_delay  {*}$reference -max $port_outside  [get_ports {test_mode cfg_* scan_in*}]
set_output_delay {*}$reference -max $port_outside  [get_ports scan_out*]

# Dispatch and results
# res_valid gates all 60 data bits into the result bus station (up to 5.4 ns
# after the pin), so it keeps 1.7 ns in the lane.
set_input_delay  {*}$reference -max $port_outside  [get_ports {disp_* res_gnt}]
set_output_delay {*}$reference -max $port_outside  [get_ports {res_req res_data*}]
set_output_delay {*}$reference -max $valid_outside [get_ports res_valid]

# Window requests and returns
# The request station clamps the row, looks up the band slot and adds the
# word offset before its register (up to 6.8 ns after the pin), so the level
# and row leave the lane within 1.0 ns. The top holds its side by a tighter
# bound on these paths in its own constraints. The valid loads every station
# register (up to 5.7 ns), so it keeps 1.7 ns.
set_output_delay {*}$reference -max $port_outside    [get_ports {win_req_slot* win_req_word*}]
set_output_delay {*}$reference -max $valid_outside   [get_ports win_req_valid]
set_output_delay {*}$reference -max $address_outside [get_ports {win_req_level* win_req_row*}]
set_input_delay  {*}$reference -max $port_outside    [get_ports win_rsp_*]

# Template requests and returns
# The same station logic follows the template level, row and column, which
# therefore share the window request's budgets.
set_output_delay {*}$reference -max $port_outside    [get_ports tpl_req_slot*]
set_output_delay {*}$reference -max $valid_outside   [get_ports tpl_req_valid]
set_output_delay {*}$reference -max $address_outside [get_ports {tpl_req_level* tpl_req_row* tpl_req_col*}]
set_input_delay  {*}$reference -max $port_outside    [get_ports tpl_rsp_*]
