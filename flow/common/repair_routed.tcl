# ---------------------------------------------------------------------------
# repair_routed.tcl : timing repair round on extracted wires
# ---------------------------------------------------------------------------

# The placement estimate reads the memory's hold several tenths of a
# nanosecond short of the extracted wires, so one more round follows the
# detailed route. Nets whose pins change or move lose their wires and are
# routed again.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }]
}

read_extracted
set block [ord::get_db_block]
array unset routed_pins
foreach net [$block getNets] {
    set routed_pins([$net getName]) [net_pins $net]
}

global_route -start_incremental
source_hook repair_routed_pre
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement

set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists routed_pins($name)] && $routed_pins($name) eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
figure rerouted_nets $rerouted
global_route -end_incremental
detailed_route -output_drc $flow(reports)/$flow(stage)_repair_drc.rpt -verbose 1

read_extracted
