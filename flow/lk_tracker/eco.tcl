# ---------------------------------------------------------------------------
# eco.tcl : metal-only change of the routed top
# ---------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow(common)/eco.tcl

read_views {slow fast}
read_db $flow(input)
read_constraints 1
source $flow(common)/route_layers.tcl
source_hook route_pre

# Margins that the change must keep, on the base's own extraction: the
# read data, the lanes' grant, and the endpoints that came within 0.1 ns of
# zero on the hand-off views of release 1.1
set watched {
    read_path     u_regs.s_axil_rdata*/D
    lane_grant    u_lane*/res_gnt*
    settings      u_regs.cfg_*/D
    return_tiers  u_return.g_tier*.u_tier.rsp_data*/D
    result_data   m_res_tdata*
    lite_sync     u_lite_rst_sync.stage_second*/D
}
proc report_watched {label} {
    global flow watched
    set report $flow(reports)/$flow(stage)_watched_$label.txt
    file delete $report
    figure ${label}_setup_wns_ns [format %.3f [worst_slack -max]]
    figure ${label}_hold_wns_ns  [format %.3f [worst_slack -min]]
    report_checks -path_delay max -slack_max 0.1 -group_path_count 200 -endpoint_path_count 1 \
        -format end > $flow(reports)/$flow(stage)_near_$label.txt
    report_checks -path_delay min -slack_max 0.1 -group_path_count 200 -endpoint_path_count 1 \
        -format end >> $flow(reports)/$flow(stage)_near_$label.txt
    foreach {name pattern} $watched {
        report_endpoint_slack ${label}_$name $pattern
        set ends [get_pins -quiet $pattern]
        if {![llength $ends]} {
            set ends [get_ports $pattern]
        }
        report_checks -path_delay max -to $ends -group_path_count 3 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 3 >> $report
        report_checks -path_delay min -to $ends -group_path_count 3 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 3 >> $report
    }
}

# The base's hand-off reading is its own stage's last. Read here, it would
# leave other parasitics in the session, and the route would come out
# otherwise.
read_spef [file rootname $flow(input)].spef
report_watched base

# The change moves pins onto spare cells, off spare tie nets or the nets
# that its lines name. No repair, placement or filler command runs, so every
# cell keeps its place and size.
set touched [apply_change_list $::env(FLOW_CHANGES)]
route_change $touched
check_change

read_extracted
report_stage_timing
report_change_timing [lsearch -all -inline $touched eco*]
report_watched eco
read_handoff_scaled $flow(results)/$flow(stage).spef
report_watched eco_handoff
report_cell_area eco
write_verilog $flow(results)/$flow(stage).v
save_stage
