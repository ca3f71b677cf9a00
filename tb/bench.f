// ---------------------------------------------------------------------------
// bench.f : testbench sources in compile order
// ---------------------------------------------------------------------------
tb/lk_tb_pkg.sv
tb/lk_stream_monitor.sv
tb/lk_axil_monitor.sv
tb/lk_front_monitor.sv
tb/lk_tracker_tb.sv
