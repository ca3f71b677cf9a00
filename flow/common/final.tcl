# ---------------------------------------------------------------------------
# final.tcl : filler, final checks and netlist
# ---------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_views slow
read_db $flow(input)
read_constraints 1
source_hook final_pre

filler_placement $flow(fill_cells)
global_connect
check_placement -verbose

source_hook final_post

read_extracted
report_stage_timing
report_cell_area final
write_verilog $flow(results)/$flow(stage).v
save_stage
