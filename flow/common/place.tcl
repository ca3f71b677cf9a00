# ---------------------------------------------------------------------------
# place.tcl : placement, scan stitching and repair
# ---------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_views slow
read_db $flow(input)
read_constraints
source_hook place_pre

# First placement, then chains by location
set placement_mode [expr {$flow(place_timing_driven) ? "-timing_driven" : ""}]
global_placement {*}$placement_mode -density $flow(place_density) -pad_left $flow(place_padding) -pad_right $flow(place_padding)
source $flow(common)/scan_stitch.tcl
global_placement -incremental {*}$placement_mode -density $flow(place_density) -pad_left $flow(place_padding) -pad_right $flow(place_padding)
# A level's own changes between the global placement and the repairs
source_hook place_global_post

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Setup repair at the placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(setup_margin)
detailed_placement
check_placement -verbose

# Spare clusters among the placed logic, ahead of the clock tree
source $flow(common)/spares.tcl
detailed_placement
check_placement -verbose

source_hook place_post

estimate_parasitics -placement
report_stage_timing
report_cell_area place
save_stage
