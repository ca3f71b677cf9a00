# ---------------------------------------------------------------------------
# lk_tracker_shift.sdc : tracker constraints in scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Shift clocks
# ---------------------------------------------------------------------------
set period              40.0
set setup_uncertainty   0.24
set hold_uncertainty    0.05
set pin_skew            0.15

# The tester drives both clock pins at the shift rate and in phase, so the
# two clocks stay one timing domain.
create_clock -name clk      -period $period [get_ports clk]
create_clock -name lite_clk -period $period [get_ports lite_clk]

set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks {clk lite_clk}]

# The pin skew of the two clocks is added between them, as in functional mode.
foreach {launch capture} {clk lite_clk lite_clk clk} {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold  [expr {$hold_uncertainty + $pin_skew}]  -from [get_clocks $launch] -to [get_clocks $capture]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The tester holds scan enable and test mode high during shift, which opens
# every clock gate and makes each reset synchronizer pass its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester also holds both resets deasserted, so no shifted value and no
# reset pin can clear a domain while the chains move.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports lite_rst_n]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set lite_reference [at_mean_arrival lite_clk]

# ---------------------------------------------------------------------------
# Scan ports at the tester, south edge
# ---------------------------------------------------------------------------
# Top chain 3 holds the lite_clk registers, so its pair is timed on lite_clk.
# The other top chains and the lane chains run on clk.
set scan_budget  10.0
set lite_chain   3

for {set chain 0} {$chain < 20} {incr chain} {
    set reference [expr {$chain == $lite_chain ? $lite_reference : $core_reference}]
    set_input_delay  {*}$reference -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$reference -min 0.0          [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0.0          [get_ports "scan_out\[$chain\]"]
}

# ---------------------------------------------------------------------------
# Functional ports during shift
# ---------------------------------------------------------------------------
# The functional ports keep their functional budgets against the shift
# clocks, so that every port stays timed in both modes.
set row_inputs   [get_ports {s_rows_tvalid s_rows_tdata* s_rows_tuser* s_rows_tlast}]
set east_inputs  [get_ports {s_feat_tvalid s_feat_tdata* m_res_tready}]
set east_outputs [get_ports {s_feat_tready m_res_tvalid m_res_tdata*}]
set lite_inputs  [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]

set_input_delay  {*}$core_reference -max 5.2 $row_inputs
set_input_delay  {*}$core_reference -min 0.0 $row_inputs
set_output_delay {*}$core_reference -max 5.2 [get_ports s_rows_tready]
set_output_delay {*}$core_reference -min 0.0 [get_ports s_rows_tready]

set_input_delay  {*}$core_reference -max 3.6 $east_inputs
set_input_delay  {*}$core_reference -min 0.0 $east_inputs
set_output_delay {*}$core_reference -max 4.0 $east_outputs
set_output_delay {*}$core_reference -min 0.0 $east_outputs

set_input_delay  {*}$lite_reference -max 7.1 $lite_inputs
set_input_delay  {*}$lite_reference -min 0.0 $lite_inputs
set_output_delay {*}$lite_reference -max 7.1 $lite_outputs
set_output_delay {*}$lite_reference -min 0.0 $lite_outputs
