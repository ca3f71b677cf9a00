# ---------------------------------------------------------------------------
# route.tcl : global and detailed routing
# ---------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_views {slow fast}
read_db $flow(input)
read_constraints 1
source $flow(common)/route_layers.tcl
source_hook route_pre

set congestion [expr {$flow(route_allow_congestion) ? "-allow_congestion" : ""}]
global_route -congestion_report_file $flow(reports)/$flow(stage)_congestion.rpt -verbose {*}$congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
global_route -end_incremental {*}$congestion

repair_antennas -ratio_margin 30
check_antennas

# A level whose global route still overflows gets a time limit on the
# detailed route, and keeps the violations that are left at the limit.
if {$flow(route_seconds) > 0} {
    set_deadline $flow(route_seconds)
}
detailed_route -output_drc $flow(reports)/$flow(stage)_drc.rpt -verbose 1
set_deadline none

# A route cut short keeps its shorts, which extraction refuses, so its
# database is saved first and its timing read on the global route.
if {$flow(route_repair)} {
    source $flow(common)/repair_routed.tcl
} else {
    file copy -force $flow(reports)/$flow(stage)_drc.rpt $flow(reports)/$flow(stage)_repair_drc.rpt
    save_stage
    if {[catch {read_extracted} message]} {
        puts "extraction refused: $message"
        estimate_parasitics -global_routing
    }
}
source_hook route_post

report_stage_timing
save_stage
