# ---------------------------------------------------------------------------
# route.tcl : global and detailed routing
# ---------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_views {slow fast}
read_db $flow(input)
read_constraints 1
source $flow(common)/route_layers.tcl
source_hook route_pre

global_route -congestion_report_file $flow(reports)/$flow(stage)_congestion.rpt -verbose
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
global_route -end_incremental

repair_antennas -ratio_margin 30
check_antennas

detailed_route -output_drc $flow(reports)/$flow(stage)_drc.rpt -verbose 1

source $flow(common)/repair_routed.tcl
source_hook route_post

report_stage_timing
save_stage
