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
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Lane ports against the spine stations
# ---------------------------------------------------------------------------
# Every port is registered inside the lane and keeps 2.4 ns after the setup
# uncertainty; the spine station on the other side has the rest.
set lane_budget  2.4
set outside      [expr {$period - $setup_uncertainty - $lane_budget}]

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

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

set_input_delay  {*}$reference -max $outside $lane_inputs
set_input_delay  {*}$reference -min 0.0      $lane_inputs
set_output_delay {*}$reference -max $outside $lane_outputs
set_output_delay {*}$reference -min 0.0      $lane_outputs
