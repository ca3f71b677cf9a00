# ---------------------------------------------------------------------------
# cts.tcl : clock tree, setup and hold repair
# ---------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_views {slow fast}
read_db $flow(input)
read_constraints
source_hook cts_pre

source $flow(block_dir)/clock.tcl

# The port delays count from the tree's mean arrival once it is built, so
# the constraints are read again before the repair.
read_constraints 1
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
check_placement -verbose

source_hook cts_post

estimate_parasitics -placement
report_clock_skew >  $flow(reports)/$flow(stage)_skew.txt
report_stage_timing
report_cell_area cts
save_stage
