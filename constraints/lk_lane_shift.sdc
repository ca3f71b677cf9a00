# ---------------------------------------------------------------------------
# lk_lane_shift.sdc : lane constraints in scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Shift clock
# ---------------------------------------------------------------------------
set period              40.0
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

# Tester holds the scan enable during shift
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# ---------------------------------------------------------------------------
# Scan ports at the tester
# ---------------------------------------------------------------------------
set scan_budget 10.0

set_input_delay  {*}$reference -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$reference -min 0.0          [get_ports scan_in*]
set_output_delay {*}$reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$reference -min 0.0          [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Functional ports during shift
# ---------------------------------------------------------------------------
# The spine stations are scan flops that shift with the lane, so the
# functional ports keep their functional outside delay against the shift clock.
set outside [expr {7.936 - $setup_uncertainty - 2.4}]

set lane_inputs [get_ports {
  rst_n test_mode
  disp_* res_gnt
  win_rsp_* tpl_rsp_*
  cfg_*
}]
set lane_outputs [get_ports {
  res_req res_valid res_data*
  win_req_* tpl_req_*
}]

set_input_delay  {*}$reference -max $outside $lane_inputs
set_input_delay  {*}$reference -min 0.0      $lane_inputs
set_output_delay {*}$reference -max $outside $lane_outputs
set_output_delay {*}$reference -min 0.0      $lane_outputs
