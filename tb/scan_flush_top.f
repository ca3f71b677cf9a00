// ---------------------------------------------------------------------------
// scan_flush_top.f : top scan flush bench sources
// ---------------------------------------------------------------------------
tb/scan_flush_checker.sv
tb/scan_flush_reset_watch.sv
tb/scan_flush_top_tb.sv
