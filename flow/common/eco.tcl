# ---------------------------------------------------------------------------
# eco.tcl : change list, incremental route and checks of a metal-only ECO
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_parasitics.tcl]

set flow(eco_route_seconds) 1200

# A net that only a spare tie cell drives
proc spare_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match spare_* [$inst getName]] || ![string match *tie* [[$inst getMaster] getName]]} {
            return 0
        }
    }
    return [expr {[llength [$net getITerms]] > 0 && [llength [$net getBTerms]] == 0}]
}

# Every connection of the change list. A pin leaves its present net first,
# and every net that gains or loses a pin is returned as touched. A pin may
# leave a spare tie net, or the net that its line names after the new one,
# and no other, so that a list written for another database, or one that
# takes a spare that an earlier change used, stops here.
proc apply_change_list {file} {
    set block [ord::get_db_block]
    set touched {}
    set changes 0
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            net {
                if {[llength $words] != 2 || [$block findNet [lindex $words 1]] ne "NULL"} {
                    error "apply_change_list: line $number: '$line' names no new net"
                }
                odb::dbNet_create $block [lindex $words 1]
            }
            connect {
                if {[llength $words] ni {4 5}} {
                    error "apply_change_list: line $number: '$line' is no connection"
                }
                lassign $words - instance pin name named
                set inst [$block findInst $instance]
                if {$inst eq "NULL"} {
                    error "apply_change_list: line $number: no instance $instance"
                }
                set iterm [$inst findITerm $pin]
                set net [$block findNet $name]
                if {$iterm eq "NULL" || $net eq "NULL"} {
                    error "apply_change_list: line $number: no pin $instance/$pin or net $name"
                }
                # Spares and their tie nets are held from the repairs of the
                # flow, and the change list frees those it uses.
                $inst setDoNotTouch 0
                $net setDoNotTouch 0
                set old [$iterm getNet]
                set old_name [expr {$old eq "NULL" ? "" : [string map {\\ {}} [$old getName]]}]
                if {$named ne "" && $named ne $old_name} {
                    error "apply_change_list: line $number: $instance/$pin is on '$old_name', not on $named"
                }
                if {$old ne "NULL" && $named eq "" && ![spare_tie_net $old]} {
                    error "apply_change_list: line $number: $instance/$pin would leave $old_name, which is neither a spare tie net nor named in the line"
                }
                if {$old ne "NULL"} {
                    $old setDoNotTouch 0
                    $iterm disconnect
                    lappend touched [$old getName]
                }
                $iterm connect $net
                lappend touched $name
                incr changes
            }
            default {
                error "apply_change_list: line $number: '$line' is not understood"
            }
        }
    }
    close $channel
    if {$changes == 0} {
        error "apply_change_list: $file holds no connection"
    }
    figure eco_connections $changes
    return [lsort -unique $touched]
}

# Only the touched nets lose their wires. The global route then gives them
# guides, and the detailed route joins them to the wires that stay.
proc route_change {touched} {
    global flow
    set block [ord::get_db_block]
    set congestion [expr {$flow(route_allow_congestion) ? "-allow_congestion" : ""}]
    global_route -start_incremental {*}$congestion
    foreach name $touched {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental {*}$congestion
    figure eco_nets_touched [llength $touched]

    # The router moves the wires of neighbours to make way for the new ones,
    # but treats the wires of special nets as fixed metal. Where a reach is
    # given, every other net is made special for the route, but for those
    # whose wires come within the reach of a touched pin, which the new
    # wires must be able to enter.
    set held {}
    if {[info exists ::env(FLOW_ECO_HOLD_REACH)] && $::env(FLOW_ECO_HOLD_REACH) ne ""} {
        set reach [expr {int($::env(FLOW_ECO_HOLD_REACH) * [$block getDbUnitsPerMicron])}]
        set boxes {}
        foreach name $touched {
            foreach iterm [[$block findNet $name] getITerms] {
                set box [$iterm getBBox]
                lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
        set itr [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        set freed 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getName] in $touched} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set near 0
            $itr begin $wire
            while {!$near && [$itr next $shape]} {
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                        set near 1
                        break
                    }
                }
            }
            if {$near} {
                incr freed
                continue
            }
            $net setSpecial
            lappend held $net
        }
        figure eco_nets_held [llength $held]
        figure eco_nets_free [expr {$freed}]
    }

    # The deadline fits the route into CI and stops one that does not end
    set start [clock seconds]
    set_deadline $flow(eco_route_seconds)
    detailed_route -output_drc $flow(reports)/$flow(stage)_drc.rpt -verbose 1
    set_deadline none
    figure eco_route_seconds [expr {[clock seconds] - $start}]

    # The held nets are plain again, and the whole layout is checked with them
    foreach net $held {
        $net clearSpecial
    }
    if {[llength $held]} {
        detailed_route -check_only -output_drc $flow(reports)/$flow(stage)_drc_held.rpt
    }
}

# The ECO keeps no marker: a router violation, an antenna violation or an
# unrouted net ends the stage, and the change list mends it.
proc check_change {} {
    global flow
    set markers 0
    foreach report [list $flow(reports)/$flow(stage)_drc.rpt $flow(reports)/$flow(stage)_drc_held.rpt] {
        if {![file exists $report]} continue
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $channel
    }
    figure eco_route_markers $markers

    set antennas [check_antennas -report_file $flow(reports)/$flow(stage)_antenna.rpt]
    figure eco_antenna_nets $antennas

    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            puts "unrouted: [$net getName]"
        }
    }
    figure eco_unrouted_nets $unrouted

    if {$markers || $antennas || $unrouted} {
        error "check_change: $markers router markers, $antennas antenna nets and $unrouted unrouted nets"
    }
}

# Setup and hold through the new nets at each corner of the session
proc report_change_timing {nets} {
    global flow
    set report $flow(reports)/$flow(stage)_change_timing.txt
    set pins {}
    foreach name $nets {
        lappend pins {*}[get_pins -quiet -of_objects [get_nets $name]]
    }
    if {![llength $pins]} {
        error "report_change_timing: the new nets reach no pin"
    }
    report_checks -path_delay max -through $pins -group_path_count 8 -fields {slew cap fanout} > $report
    report_checks -path_delay min -through $pins -group_path_count 8 >> $report
    set worst_setup [worst_slack_through $pins max]
    set worst_hold  [worst_slack_through $pins min]
    figure eco_new_setup_ns [format %.3f $worst_setup]
    figure eco_new_hold_ns  [format %.3f $worst_hold]
}

proc worst_slack_through {pins delay} {
    set worst ""
    foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 100] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "worst_slack_through: no $delay path through the new nets"
    }
    return $worst
}

# Worst setup and hold at the endpoints named by a pattern of pins or ports
proc report_endpoint_slack {label pattern} {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        set pins [get_ports -quiet $pattern]
    }
    if {![llength $pins]} {
        error "report_endpoint_slack: no pin or port matches $pattern"
    }
    set setup ""
    set hold ""
    foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
        set setup [sta::time_sta_ui [$path slack]]
    }
    foreach path [find_timing_paths -to $pins -path_delay min -group_path_count 1] {
        set hold [sta::time_sta_ui [$path slack]]
    }
    if {$setup eq "" || $hold eq ""} {
        error "report_endpoint_slack: no timed path ends at $pattern"
    }
    figure ${label}_setup_ns [format %.3f $setup]
    figure ${label}_hold_ns  [format %.3f $hold]
}

