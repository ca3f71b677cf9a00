# ---------------------------------------------------------------------------
# check_routed.tcl : routed database against the flow's exit rules
# ---------------------------------------------------------------------------

source flow/common/setup.tcl

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc    $::env(CHECK_SDC)
set spef   $::env(CHECK_SPEF)

read_views $corner
read_db $flow(input)

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $flow(platform)/setRC.tcl

if {![file exists $spef]} {
    puts "CHECK missing parasitics $spef"
    exit 1
}
read_spef $spef

proc item {name value} {
    puts [format "ITEM %-32s %s" $name $value]
}

# ---------------------------------------------------------------------------
# Timing in this mode and corner
# ---------------------------------------------------------------------------
set report $flow(reports)/check_routed_${mode}_${corner}.txt
check_setup -verbose -unconstrained_endpoints > $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report

if {$corner eq "slow"} {
    item setup_${mode}_${corner}_wns_ns [format %.3f [sta::worst_slack -max]]
    item setup_${mode}_${corner}_tns_ns [format %.3f [sta::total_negative_slack -max]]
}
item hold_${mode}_${corner}_wns_ns [format %.3f [sta::worst_slack -min]]

# The annotation count shows a parasitics file that missed its nets. A
# driver whose net has no load (an unused SRAM output) has no wire to
# annotate, so it is counted apart and passes.
set annotation_report $flow(reports)/check_routed_${mode}_${corner}_unannotated.txt
report_parasitic_annotation -report_unannotated > $annotation_report
set annotation_lines [split [read [set annotation_file [open $annotation_report]]] "\n"]
close $annotation_file
set reported -1
set loaded 0
set unloaded 0
set listing 0
foreach line $annotation_lines {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> reported]} {
        set listing 1
        continue
    }
    if {[regexp {^Found \d+ partially} $line]} {
        puts $line
        set listing 0
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "check_routed: unannotated driver $name is no pin"
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $loads] + [llength $ports] > 0} {
        incr loaded
        puts "unannotated driver with loads: $name"
    } else {
        incr unloaded
    }
}
if {$reported < 0 || $loaded + $unloaded != $reported} {
    error "check_routed: the annotation report was not read in full"
}
puts "Found $loaded unannotated drivers with loads"
puts "Found $unloaded unannotated drivers without loads"

# ---------------------------------------------------------------------------
# Layout checks, once
# ---------------------------------------------------------------------------
if {$mode ne "func" || $corner ne "slow"} {
    exit 0
}

set block [ord::get_db_block]
set die   [$block getDieArea]

# Nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "CHECK unrouted [$net getName]"
    }
}
item unrouted_nets $unrouted

# Supply pins of every instance on a net with special wires
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
            incr unconnected
            if {$unconnected <= 20} {
                puts "CHECK supply [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
item unconnected_supply_pins $unconnected

# Macros placed, fixed, inside the die, unrotated and apart
set grid    [[$block getTech] getManufacturingGrid]
set illegal 0
set macros  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend problems "orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend problems "outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "overlaps $other_name"
        }
    }
    lappend macros [list $name $box]
    if {[llength $problems]} {
        incr illegal
        puts "CHECK macro $name: [join $problems {, }]"
    }
}
item macros [llength $macros]
item illegal_macros $illegal

# Router violations left by the last detailed route
set drc_report $::env(CHECK_DRC_REPORT)
if {![file exists $drc_report]} {
    puts "CHECK missing router report $drc_report"
    exit 1
}
set handle [open $drc_report]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
item route_drc $violations
