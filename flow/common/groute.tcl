# ---------------------------------------------------------------------------
# groute.tcl : global route of the placement
# ---------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_views slow
read_db $flow(input)
read_constraints
source $flow(common)/route_layers.tcl
source_hook groute_pre

global_route -congestion_report_file $flow(reports)/$flow(stage)_congestion.rpt -allow_congestion -verbose
source_hook groute_post

estimate_parasitics -global_routing
report_stage_timing
save_stage
