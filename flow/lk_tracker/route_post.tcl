# ---------------------------------------------------------------------------
# route_post.tcl : second repair round, electrical and antenna repair
# ---------------------------------------------------------------------------

# The nets that the first round changed are routed anew, and some come out
# longer than their estimate: in run B1 a path repaired to +0.25 ns read
# -0.20 ns once routed. A second round repairs on those wires.
source $flow(common)/repair_routed.tcl

# The second round's setup repair adds buffers whose wires are estimated
# until they are routed, and one of them then broke the load limit (run C3:
# rebuffer15541/X at 379 fF against 300). A slew and load repair on the
# routed wires follows, and the nets it changes are routed again.
array unset routed_pins
foreach net [$block getNets] {
    set routed_pins([$net getName]) [net_pins $net]
}
global_route -start_incremental
source_hook repair_routed_pre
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
figure electrical_rerouted_nets $rerouted
global_route -end_incremental
detailed_route -output_drc $flow(reports)/$flow(stage)_electrical_drc.rpt -verbose 1
read_extracted

# Rerouted nets can break the antenna rules again, and the router's bridges
# left 12 nets over the ratio at sign-off (run C2), so diodes are added on
# the routed wires and their nets routed again. The first round always
# runs, since its margin takes nets that the check passes narrowly; later
# rounds run while the check still fails.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    figure antenna_violations_round_$round $violations
    if {$round > 1 && $violations == 0} break
    set diodes [repair_antennas -diode_only -ratio_margin 30]
    figure antenna_diodes_round_$round $diodes
    if {$diodes == 0} break
    detailed_route -output_drc $flow(reports)/$flow(stage)_antenna_drc.rpt -verbose 1
}

# Where the repair finds no place for a diode (run D3:
# u_read_sched.tpl_tag[27] at 251 against 200, no diode added), one is put
# beside each gate that the report marks, the row legalized, and the net
# routed again.
set report $flow(reports)/$flow(stage)_antenna.rpt
if {[check_antennas -report_file $report] > 0} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set channel [open $report]
    set marked {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} continue
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} continue
        if {[string match *VIOLATED* $line]} {
            dict set marked $inst_name/$pin_name $net_name
        }
    }
    close $channel
    if {![dict size $marked]} {
        error "route_post: antenna report $report names no violated pin"
    }
    array unset routed_pins
    foreach net [$block getNets] {
        set routed_pins([$net getName]) [net_pins $net]
    }
    dict for {pin net_name} $marked {
        set inst [$block findInst [file dirname $pin]]
        set net  [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            error "route_post: antenna report names $pin on $net_name, not in the design"
        }
        set diode [odb::dbInst_create $block $diode_master "antenna_diode_[$net getId]_[$inst getId]"]
        [$diode findITerm A] connect $net
        lassign [$inst getLocation] x y
        $diode setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $diode setPlacementStatus PLACED
    }
    global_connect
    global_route -start_incremental
    detailed_placement
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[info exists routed_pins($name)] && $routed_pins($name) eq [net_pins $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $flow(reports)/$flow(stage)_antenna_drc.rpt -verbose 1
    figure antenna_diodes_by_pin [dict size $marked]
}
figure antenna_violations [check_antennas]
read_extracted
