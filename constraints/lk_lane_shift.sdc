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
# The top's wires from the lane pins to the spine stations carry up to
# 0.23 pF in the routed top, so the lane sizes every output for 0.25 pF.
set_load 0.250 [all_outputs]

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# ---------------------------------------------------------------------------
# Scan ports against the top's scan ports
# ---------------------------------------------------------------------------
# The tester takes 10 ns at the top's scan ports, and the rest of the shift
# period is shared between the top's wiring to the lane pins and the lane.
# The lane keeps 10 ns, so the top has 19.76 ns beyond the tester's time.
set scan_budget  10.0
set scan_outside [expr {$period - $setup_uncertainty - $scan_budget}]

set_input_delay  {*}$reference -max $scan_outside [get_ports scan_in*]
set_input_delay  {*}$reference -min 0.0           [get_ports scan_in*]
set_output_delay {*}$reference -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$reference -min 0.0           [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Functional ports during shift
# ---------------------------------------------------------------------------
# The spine stations are scan flops that shift with the lane, so the
# functional ports keep their functional outside delays against the shift
# clock, group by group as in functional mode.
#
# The reset pin is the exception. In shift the top drives each lane's rst_n
# through its reset copy's bypass from the second flop of the core reset
# synchronizer, which is out of the chains and follows the held rst_n port:
# the pin rises on the second clk edge after the tester releases rst_n, is
# steady from then on, and shift starts no earlier (LK Tracker
# Specification, section on modes and resets). That edge is a shift clock
# edge, so the path from the flop to the lane's reset pins is timed against
# the shift period, and the lane keeps its 3.0 ns of it.
set port_outside    [expr {7.936 - $setup_uncertainty - 2.4}]
set reset_outside   [expr {$period - $setup_uncertainty - 3.0}]
set valid_outside   [expr {7.936 - $setup_uncertainty - 1.7}]
set address_outside [expr {7.936 - $setup_uncertainty - 1.0}]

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

set_input_delay  {*}$reference -min 0.0 $lane_inputs
set_output_delay {*}$reference -min 0.0 $lane_outputs

set_input_delay  {*}$reference -max $reset_outside   [get_ports rst_n]
set_input_delay  {*}$reference -max $port_outside    [get_ports {test_mode disp_* res_gnt win_rsp_* tpl_rsp_* cfg_*}]
set_output_delay {*}$reference -max $port_outside    [get_ports {res_req res_data* win_req_slot* win_req_word* tpl_req_slot*}]
set_output_delay {*}$reference -max $valid_outside   [get_ports {res_valid win_req_valid tpl_req_valid}]
set_output_delay {*}$reference -max $address_outside [get_ports {win_req_level* win_req_row* tpl_req_level* tpl_req_row* tpl_req_col*}]
