# ---------------------------------------------------------------------------
# lk_tracker_synthesis.sdc : functional constraints as synthesis reads them
# ---------------------------------------------------------------------------
source constraints/lk_tracker_func.sdc

# test_mode selects every reset copy's output, and synthesis keeps the
# enable multiplexer of any register whose clear it takes for untimed. With
# the scan inputs' budget on scan_en and test_mode, those clears count as
# timed and the registers behind them can be gated. Layout and sign-off hold
# both pins by case analysis and never read this file.
set_input_delay {*}$core_reference -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0.0          [get_ports {scan_en test_mode}]
