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

# Margins that the change must keep, on the base's own extraction
set watched {read_path u_regs.s_axil_rdata*/D lane_grant u_lane*/res_gnt*}
read_spef [file rootname $flow(input)].spef
foreach {label pattern} $watched {
    report_endpoint_slack base_$label $pattern
}

# The change moves pins onto spare cells and off tie nets only. No repair,
# placement or filler command runs, so every cell keeps its place and size.
set touched [apply_change_list $::env(FLOW_CHANGES)]
route_change $touched
check_change

read_extracted
report_stage_timing
report_change_timing [lsearch -all -inline $touched eco_*]
foreach {label pattern} $watched {
    report_endpoint_slack eco_$label $pattern
}
report_cell_area eco
write_verilog $flow(results)/$flow(stage).v
save_stage
