# ---------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, scan flops and grid
# ---------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# Netlist and views
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $flow(macro_lef) {
    read_lef $lef
}
read_views slow
read_verilog $flow(input)
link_design $flow(design)
read_constraints

# Outline, tracks, macros and pins of the level
source $flow(block_dir)/floorplan.tcl

# Gate test enables and scan flops before the grid
report_cell_area synth
source $flow(common)/gate_test_enable.tcl
source $flow(common)/scan_swap.tcl
report_cell_area floorplan

source $flow(block_dir)/pdn.tcl

save_stage
