# ---------------------------------------------------------------------------
# eco.tcl : timing repair round on the finished lane
# ---------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl

read_views {slow fast}
read_db $flow(input)
read_constraints 1
source $flow(common)/route_layers.tcl

# Filler makes room for the repair and is put back after it
remove_fillers
source $flow(common)/repair_routed.tcl
filler_placement $flow(fill_cells)
global_connect

report_stage_timing
report_cell_area eco
save_stage
