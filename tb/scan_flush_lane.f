// ---------------------------------------------------------------------------
// scan_flush_lane.f : lane scan flush bench sources
// ---------------------------------------------------------------------------
tb/scan_flush_checker.sv
tb/scan_flush_lane_tb.sv
