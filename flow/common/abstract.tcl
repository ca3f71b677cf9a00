# ---------------------------------------------------------------------------
# abstract.tcl : block LEF and one corner's timing view
# ---------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set corner $::env(FLOW_CORNER)
set views  $::env(FLOW_VIEWS)
file mkdir $views

read_views $corner
read_db $flow(input)

# The views leave the port drivers to the level that places the block, since
# a driving cell on the clock port would enter every arc.
set source_sdc [open $flow(sdc)]
set views_sdc  [open $views/$flow(design)_views.sdc w]
foreach line [split [read $source_sdc] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} continue
    puts $views_sdc $line
}
close $source_sdc
close $views_sdc

# From the clock tree stage on the clock is propagated, and routed stages are
# extracted
regexp {^(\d+)_} [file tail $flow(input)] -> source_stage
if {$source_stage >= 4} {
    set ::clock_tree_built 1
}
read_sdc $views/$flow(design)_views.sdc
source $flow(platform)/setRC.tcl
if {$source_stage >= 4} {
    set_propagated_clock [all_clocks]
}
if {$source_stage >= 5} {
    read_extracted
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name $flow(design)_$corner -cell_name $flow(design) \
    $views/$flow(design)_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$flow(design).lef
}
