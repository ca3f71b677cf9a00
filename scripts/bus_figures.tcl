# ---------------------------------------------------------------------------
# bus_figures.tcl : widths, wires, stations and slack of top buses
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Buses
# ---------------------------------------------------------------------------
# Each entry is one chain of a bus, from its source to its sink, as groups
# of a role (source, station or sink), a kind (lane pins, top ports or
# cells) and a pattern of names. Cells are registers and macros, matched by
# the instance names that synthesis keeps. A bus may have several chains.
set bus_chains {
    window_requests {
        {source   lane  {^win_req_}}
        {station  cell  {^u_read_sched\.g_lane\[\d\]\.u_station\.win_}}
    }
    template_requests {
        {source   lane  {^tpl_req_}}
        {station  cell  {^u_read_sched\.g_lane\[\d\]\.u_station\.tpl_}}
    }
    bank_reads {
        {source   cell  {^u_read_sched\.(rd_en|rd_addr_even|rd_addr_odd|win_tag|tpl_tag)\[}}
        {sink     cell  {^(u_bank_(cur|prev)_p\d\.(u_(even|odd)\.u_mem$|read_done)|u_return\.g_tier\[\d\]\.u_tier\.(win|tpl)_(tag|valid)_macro)}}
    }
    window_returns {
        {source   cell  {^(u_bank_cur_p\d\.rd_data_(even|odd)\[|u_return\.g_tier\[\d\]\.u_tier\.win_(tag|valid)_out)}}
        {station  cell  {^u_return\.g_tier\[\d\]\.u_tier\.(rsp_data|rsp_row|rsp_slot|win_rsp_valid)}}
        {sink     lane  {^win_rsp_}}
    }
    template_returns {
        {source   cell  {^(u_bank_prev_p\d\.rd_data_(even|odd)\[|u_return\.g_tier\[\d\]\.u_tier\.tpl_(tag|valid)_out)}}
        {station  cell  {^u_return\.g_tier\[\d\]\.u_tier\.(rsp_data|rsp_row|rsp_slot|tpl_rsp_valid)}}
        {sink     lane  {^tpl_rsp_}}
    }
    row_stream {
        {source   port  {^s_rows_t(valid|data|user|last)}}
        {station  cell  {^u_row_in\.(station|skid)_}}
        {station  cell  {^u_row_writer\.u_channel\.out_}}
        {station  cell  {^u_row_writer\.(wr_data_even|wr_data_odd|wr_addr|wr_sel|wr_even|wr_odd)}}
        {sink     cell  {^u_bank_(cur|prev)_p\d\.u_(even|odd)\.u_mem$}}
    }
    row_stream {
        {source   cell  {^u_row_in\.ready_q}}
        {sink     port  {^s_rows_tready$}}
    }
    dispatch {
        {source   cell  {^u_scheduler\.disp_(valid|seq|x|y|tag)}}
        {station  cell  {^u_bus_station\d\.disp_}}
        {sink     lane  {^disp_}}
    }
    results {
        {source   lane  {^res_(req|valid|data)}}
        {station  cell  {^u_bus_station\d\.(result_data|bus_res_req|bus_res_valid)}}
        {sink     cell  {^u_reorder\.(result_in_data|result_in_valid|request_in)}}
    }
    results {
        {source   cell  {^u_reorder\.res_gnt\[}}
        {station  cell  {^u_bus_station\d\.res_gnt}}
        {sink     lane  {^res_gnt$}}
    }
    settings {
        {source   cell  {^u_regs\.cfg_(iter_limit|stop_thr|min_det|lim_h|lim_v|lim_v2)\[}}
        {sink     lane  {^cfg_}}
    }
}

set bus_names {}
foreach {bus chain} $bus_chains {
    if {$bus ni $bus_names} {
        lappend bus_names $bus
    }
}

# Register, clock and test pins that are no data inputs of a bus
set control_pins {CLK A_CLK SCD SCE RESET_B SET_B GATE}

# Figures that a stage can't give print as missing and are listed at the end
set missing {}

proc bus_figure {name value} {
    if {$value eq "missing"} {
        lappend ::missing $name
    }
    puts [format "FIGURE %-40s %s" $name $value]
}

proc plain_name {name} {
    string map {\\ {}} $name
}

# Readable form of a name pattern
proc pattern_label {pattern} {
    string map {^ {} $ {} {\.} . {\[\d\]} {[*]} {\d} * {\[} {[}} $pattern
}

# ---------------------------------------------------------------------------
# Slack of each bus in a flat timing session
# ---------------------------------------------------------------------------
if {[info exists ::session] && [info exists ::lanes]} {
    set top_cells {}
    foreach cell [get_cells *] {
        if {[get_property $cell is_sequential] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
            lappend top_cells [list [plain_name [get_full_name $cell]] $cell]
        }
    }

    # Source outputs, station inputs and outputs, sink inputs and lane pins,
    # with the count of objects matched. A macro's inputs are shared by
    # several buses (the bank address serves reads and writes), so the
    # registers that drive them stand for the bus there.
    proc timing_pins {role kind pattern} {
        set pins    {}
        set matched 0
        switch $kind {
            lane {
                foreach pin [get_pins -of_objects $::lanes] {
                    if {[regexp $pattern [lindex [split [get_full_name $pin] /] end]]} {
                        lappend pins $pin
                        incr matched
                    }
                }
            }
            port {
                foreach port [get_ports *] {
                    if {[regexp $pattern [get_full_name $port]]} {
                        lappend pins $port
                        incr matched
                    }
                }
            }
            cell {
                foreach entry $::top_cells {
                    lassign $entry name cell
                    if {![regexp $pattern $name]} continue
                    incr matched
                    if {$role ne "sink"} {
                        lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
                    }
                    if {$role eq "source" || [get_property $cell is_macro] || [get_property $cell is_memory]} continue
                    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                        if {[get_property $pin lib_pin_name] ni $::control_pins} {
                            lappend pins $pin
                        }
                    }
                }
            }
        }
        return [list $matched $pins]
    }

    foreach bus $bus_names {
        set through  {}
        set complete 1
        foreach {name chain} $bus_chains {
            if {$name ne $bus} continue
            foreach group $chain {
                lassign [timing_pins {*}$group] matched pins
                if {!$matched} {
                    puts "BUS ERROR no register, pin or port matches $bus [pattern_label [lindex $group 2]]"
                    set complete 0
                }
                lappend through {*}$pins
            }
        }
        if {!$complete} {
            set through {}
        }
        foreach check $checks {
            if {![llength $through]} {
                bus_figure bus_${bus}_${corner}_${check}_wns_ns missing
                continue
            }
            set side  [expr {$check eq "setup" ? "max" : "min"}]
            set paths [find_timing_paths -path_delay $side -through $through -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                bus_figure bus_${bus}_${corner}_${check}_wns_ns missing
                continue
            }
            set path_end [lindex $paths 0]
            bus_figure bus_${bus}_${corner}_${check}_wns_ns [format %.3f [get_property $path_end slack]]
            puts "  worst $check path of $bus: [get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
        }
    }
    return
}

# ---------------------------------------------------------------------------
# Layout database
# ---------------------------------------------------------------------------
read_db $::env(BUS_DATABASE)
set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

set lane_boxes {}
set cur_x0     [$core xMax]
set prev_x0    [$core xMax]
set sequential {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "lk_lane"} {
        dict set lane_boxes [plain_name [$inst getName]] [$inst getBBox]
    }
    if {[string match RM_IHPSG13_1P_512x64* [$master getName]]} {
        set box [$inst getBBox]
        if {[string match u_bank_cur_* [$inst getName]]} {
            set cur_x0 [expr {min($cur_x0, [$box xMin])}]
        } else {
            set prev_x0 [expr {min($prev_x0, [$box xMin])}]
        }
    }
    if {[$master isSequential] || [$master isBlock]} {
        lappend sequential [list [plain_name [$inst getName]] $inst]
    }
}
if {[dict size $lane_boxes] == 0} {
    puts "BUS ERROR no lk_lane instance in $::env(BUS_DATABASE)"
    exit 1
}

# Drawn wires where the database has them, else the global route guides
set route_source none
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set route_source wires
        break
    }
    if {$route_source eq "none" && [llength [$net getGuides]]} {
        set route_source guides
    }
}
puts "BUS database $::env(BUS_DATABASE), lengths from $route_source"

# ---------------------------------------------------------------------------
# Routed segments
# ---------------------------------------------------------------------------
# Each segment is {layer xMin yMin xMax yMax}. A wire or guide runs along
# its longer side, so its length is the difference of its sides.
proc net_segments {net} {
    global route_source segment_cache
    if {[info exists segment_cache($net)]} {
        return $segment_cache($net)
    }
    set segments {}
    if {$route_source eq "wires"} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            set shape  [odb::dbShape]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} continue
                lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    } elseif {$route_source eq "guides"} {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend segments [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set segment_cache($net) $segments
    return $segments
}

proc segment_length {segment} {
    lassign $segment layer x0 y0 x1 y1
    expr {abs(($x1 - $x0) - ($y1 - $y0))}
}

# ---------------------------------------------------------------------------
# Bus groups and the logic between them
# ---------------------------------------------------------------------------
# Terms of a group on the side that drives the bus (out) or loads it (in)
proc group_terms {kind pattern side} {
    global block lane_boxes sequential control_pins
    set terms {}
    switch $kind {
        lane {
            foreach name [dict keys $lane_boxes] {
                foreach iterm [[$block findInst $name] getITerms] {
                    set io [[$iterm getMTerm] getIoType]
                    if {($side eq "out") != ($io eq "OUTPUT")} continue
                    if {[regexp $pattern [plain_name [[$iterm getMTerm] getName]]] && [$iterm getNet] ne "NULL"} {
                        lappend terms $iterm
                    }
                }
            }
        }
        port {
            foreach bterm [$block getBTerms] {
                set io [$bterm getIoType]
                if {($side eq "out") != ($io eq "INPUT")} continue
                if {[regexp $pattern [plain_name [$bterm getName]]] && [$bterm getNet] ne "NULL"} {
                    lappend terms $bterm
                }
            }
        }
        cell {
            foreach entry $sequential {
                lassign $entry name inst
                if {![regexp $pattern $name]} continue
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                    set io [[$iterm getMTerm] getIoType]
                    if {$side eq "out" && $io eq "OUTPUT"} {
                        lappend terms $iterm
                    } elseif {$side eq "in" && $io eq "INPUT" && [[$iterm getMTerm] getName] ni $control_pins} {
                        lappend terms $iterm
                    }
                }
            }
        }
    }
    return $terms
}

proc group_cells {pattern} {
    set count 0
    foreach entry $::sequential {
        if {[regexp $pattern [lindex $entry 0]] && ![[[lindex $entry 1] getMaster] isBlock]} {
            incr count
        }
    }
    return $count
}

proc term_nets {terms} {
    set nets {}
    foreach term $terms {
        dict set nets [$term getNet] 1
    }
    return $nets
}

# Nets reached through logic from the start nets, forward to the loads or
# back to the drivers, up to the next register, macro, lane or port
proc cone {start direction} {
    set reached $start
    set queue   [dict keys $start]
    while {[llength $queue]} {
        set next {}
        foreach net $queue {
            foreach iterm [$net getITerms] {
                set io [[$iterm getMTerm] getIoType]
                if {($direction eq "forward") != ($io eq "INPUT")} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock]} continue
                foreach other [$inst getITerms] {
                    set other_io [[$other getMTerm] getIoType]
                    if {($direction eq "forward") != ($other_io eq "OUTPUT")} continue
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [dict exists $reached $other_net]} continue
                    if {[$other_net getSigType] ni {SIGNAL}} continue
                    dict set reached $other_net 1
                    lappend next $other_net
                }
            }
        }
        set queue $next
    }
    return $reached
}

# Cells between two groups: repeaters, hold delay cells and logic
proc hop_cells {nets} {
    set cells {}
    dict for {net flag} $nets {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getIoType] eq "OUTPUT" && [dict exists $nets [$other getNet]]} {
                    dict set cells $inst [[$inst getMaster] getName]
                }
            }
        }
    }
    return $cells
}

# ---------------------------------------------------------------------------
# Slack from the flat sessions
# ---------------------------------------------------------------------------
set slack {}
if {[info exists ::env(BUS_SLACK)]} {
    foreach log $::env(BUS_SLACK) {
        if {![file readable $log]} continue
        set channel [open $log]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^FIGURE\s+bus_(\w+)_(slow|fast)_(setup|hold)_wns_ns\s+(\S+)} $line -> bus corner check value]} {
                if {$value ne "missing"} {
                    dict lappend slack $bus,$check $value
                }
            }
        }
        close $channel
    }
}

# ---------------------------------------------------------------------------
# Figures of each bus
# ---------------------------------------------------------------------------
proc um {value} {
    format %.1f [expr {$value / $::dbu}]
}

# A lane's pins lie on its edge, so a wire or guide reaching them overlaps
# the outline by up to a pin's depth or a global routing cell.
set lane_margin 1.0
if {$route_source eq "guides"} {
    set cells_x [[$block getGCellGrid] getGridX]
    set lane_margin [expr {([lindex $cells_x 1] - [lindex $cells_x 0]) / $dbu}]
}
set negative  {}
set unmatched {}
set summary   {}

foreach bus $bus_names {
    set nets          {}
    set stations      0
    set station_flops 0
    set station_names {}
    set bits          0
    foreach {name chain} $bus_chains {
        if {$name ne $bus} continue

        # Groups that match nothing leave the bus unmeasured
        foreach group $chain {
            lassign $group role kind pattern
            set side [expr {$role eq "sink" ? "in" : "out"}]
            if {![llength [group_terms $kind $pattern $side]]} {
                lappend unmatched "$bus [pattern_label $pattern]"
            }
        }

        for {set index 0} {$index < [llength $chain] - 1} {incr index} {
            lassign [lindex $chain $index] role kind pattern
            lassign [lindex $chain [expr {$index + 1}]] next_role next_kind next_pattern
            set ahead  [cone [term_nets [group_terms $kind $pattern out]] forward]
            set behind [cone [term_nets [group_terms $next_kind $next_pattern in]] backward]
            dict for {net flag} $ahead {
                if {[dict exists $behind $net]} {
                    dict set nets $net 1
                }
            }
        }

        # Width at a lane, or at the source where no lane takes part
        set width [llength [group_terms {*}[lrange [lindex $chain 0] 1 2] out]]
        foreach group $chain {
            lassign $group role kind pattern
            if {$kind eq "lane"} {
                set side  [expr {$role eq "source" ? "out" : "in"}]
                set width [expr {[llength [group_terms lane $pattern $side]] / [dict size $lane_boxes]}]
            }
        }
        incr bits $width

        # Register stages along the chain; chains of one bus run side by side
        set stages 0
        foreach group $chain {
            lassign $group role kind pattern
            if {$role ne "station"} continue
            set flops [group_cells $pattern]
            if {$flops > 0} {
                incr stages
                incr station_flops $flops
                lappend station_names "[pattern_label $pattern] $flops"
            }
        }
        set stations [expr {max($stations, $stages)}]
    }

    # Lengths, layers and lane crossings
    set lengths      {}
    set layer_length {}
    set over_lanes   0
    set over_names   {}
    set margin       [expr {round($lane_margin * $dbu)}]
    dict for {net flag} $nets {
        set segments [net_segments $net]
        if {![llength $segments]} continue
        set length  0
        set crossed {}
        foreach segment $segments {
            set piece  [segment_length $segment]
            set length [expr {$length + $piece}]
            dict incr layer_length [lindex $segment 0] $piece
            lassign $segment layer x0 y0 x1 y1
            dict for {lane box} $lane_boxes {
                set ix0 [expr {max($x0, [$box xMin] + $margin)}]
                set iy0 [expr {max($y0, [$box yMin] + $margin)}]
                set ix1 [expr {min($x1, [$box xMax] - $margin)}]
                set iy1 [expr {min($y1, [$box yMax] - $margin)}]
                if {$ix0 >= $ix1 || $iy0 >= $iy1} continue
                set over_lanes [expr {$over_lanes + max($ix1 - $ix0, $iy1 - $iy0)}]
                set depth [expr {min($ix1 - [$box xMin], [$box xMax] - $ix0, $iy1 - [$box yMin], [$box yMax] - $iy0)}]
                if {![dict exists $crossed "$lane $layer"] || [dict get $crossed "$lane $layer"] < $depth} {
                    dict set crossed "$lane $layer" $depth
                }
            }
        }
        lappend lengths $length
        if {[dict size $crossed]} {
            lappend over_names "[$net getName] ([join [lmap {key depth} $crossed { format "%s %s um deep" $key [um $depth] }] {, }])"
        }
    }

    # Repeaters, hold delay cells and logic between the groups
    set repeaters   0
    set hold_cells  0
    set logic_cells 0
    dict for {inst master} [hop_cells $nets] {
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            incr repeaters
        } elseif {[regexp {^sg13g2_dlygate} $master]} {
            incr hold_cells
        } else {
            incr logic_cells
        }
    }

    set longest     missing
    set mean        missing
    set wire        missing
    set layers      missing
    set feedthrough missing
    set over_um     missing
    if {[llength $lengths]} {
        set total       [tcl::mathop::+ {*}$lengths]
        set longest     [um [tcl::mathfunc::max {*}$lengths]]
        set mean        [um [expr {$total / double([llength $lengths])}]]
        set wire        [um $total]
        set feedthrough [llength $over_names]
        set over_um     [um $over_lanes]
        set shares {}
        foreach layer [$tech getLayers] {
            set name [$layer getName]
            if {$total > 0 && [dict exists $layer_length $name] && [dict get $layer_length $name] >= 0.005 * $total} {
                lappend shares [format "%s:%.0f%%" $name [expr {100.0 * [dict get $layer_length $name] / $total}]]
            }
        }
        set layers [join $shares ,]
    }

    set setup missing
    set hold  missing
    if {[dict exists $slack $bus,setup]} {
        set setup [format %.3f [tcl::mathfunc::min {*}[dict get $slack $bus,setup]]]
    }
    if {[dict exists $slack $bus,hold]} {
        set hold [format %.3f [tcl::mathfunc::min {*}[dict get $slack $bus,hold]]]
    }
    foreach value [list $setup $hold] check {setup hold} {
        if {$value ne "missing" && $value < 0} {
            lappend negative $bus
            puts [format "MISS bus_%s %s %.3f" $check $bus $value]
        }
    }

    if {[lsearch -glob $unmatched "$bus *"] >= 0} {
        foreach variable {bits longest mean wire layers stations station_flops repeaters hold_cells logic_cells feedthrough over_um} {
            set $variable missing
        }
    }

    bus_figure bus_${bus}_bits               $bits
    bus_figure bus_${bus}_nets               [dict size $nets]
    bus_figure bus_${bus}_longest_net_um     $longest
    bus_figure bus_${bus}_mean_net_um        $mean
    bus_figure bus_${bus}_wire_um            $wire
    bus_figure bus_${bus}_layers             $layers
    bus_figure bus_${bus}_stations           $stations
    bus_figure bus_${bus}_station_flops      $station_flops
    bus_figure bus_${bus}_repeaters          $repeaters
    bus_figure bus_${bus}_hold_cells         $hold_cells
    bus_figure bus_${bus}_logic_cells        $logic_cells
    bus_figure bus_${bus}_feedthrough_nets   $feedthrough
    bus_figure bus_${bus}_feedthrough_um     $over_um
    bus_figure bus_${bus}_setup_wns_ns       $setup
    bus_figure bus_${bus}_hold_wns_ns        $hold
    puts "  stations of $bus: [expr {[llength $station_names] ? [join $station_names {, }] : {none}}]"
    foreach name [lrange $over_names 0 9] {
        puts "  over a lane, $bus: $name"
    }
    lappend summary [list $bus $bits [dict size $nets] $longest $mean $stations $repeaters $feedthrough $setup $hold $layers]
}

# ---------------------------------------------------------------------------
# Wires and tracks across a cut
# ---------------------------------------------------------------------------
# Tracks under a supply stripe of the layer are taken off, and a track
# counts only where a wire of the layer's width and spacing fits beside the
# last one counted, so a grid finer than the layer's pitch counts less.
proc free_tracks {layer low high at} {
    global block
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return 0
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set stripes {}
    foreach name {VDD VSS} {
        set supply [$block findNet $name]
        if {$supply eq "NULL"} continue
        foreach swire [$supply getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
                if {$vertical && ([$shape yMin] > $at || [$shape yMax] < $at)} continue
                if {!$vertical && ([$shape xMin] > $at || [$shape xMax] < $at)} continue
                lappend stripes [expr {$vertical ? [list [$shape xMin] [$shape xMax]] : [list [$shape yMin] [$shape yMax]]}]
            }
        }
    }
    set spacing [$layer getSpacing]
    set pitch [expr {[$layer getWidth] + $spacing}]
    set count 0
    set last ""
    foreach position [lsort -integer [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]] {
        if {$position < $low || $position > $high} continue
        set free 1
        foreach stripe $stripes {
            if {$position > [lindex $stripe 0] - $spacing && $position < [lindex $stripe 1] + $spacing} {
                set free 0
            }
        }
        if {$free && ($last eq "" || $position - $last >= $pitch)} {
            incr count
            set last $position
        }
    }
    return $count
}

# Nets with a segment of the layer across the line, counted once a net and
# region; regions are {name low high} ranges along the line
proc crossing_wires {layers axis at regions} {
    global block
    set counts {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set seen {}
        foreach segment [net_segments $net] {
            lassign $segment layer x0 y0 x1 y1
            if {$layer ni $layers} continue
            if {$axis eq "y" && ($y0 > $at || $y1 < $at)} continue
            if {$axis eq "x" && ($x0 > $at || $x1 < $at)} continue
            set middle [expr {$axis eq "y" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
            foreach region $regions {
                lassign $region name low high
                if {$middle < $low || $middle >= $high} continue
                if {![dict exists $seen $layer,$name]} {
                    dict set seen $layer,$name 1
                    dict incr counts $layer,$name
                }
            }
        }
    }
    return $counts
}

proc count_of {counts key} {
    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

# Mid-height cut between u_lane1 and u_lane2
set upper [dict get $lane_boxes u_lane1]
set lower [dict get $lane_boxes u_lane2]
set cut_y [expr {([$upper yMin] + [$lower yMax]) / 2}]
set spine_x0 0
dict for {lane box} $lane_boxes {
    set spine_x0 [expr {max($spine_x0, [$box xMax])}]
}
set cut_regions [list [list spine $spine_x0 $cur_x0] [list banks $cur_x0 [$core xMax]]]
bus_figure cut_y_um [um $cut_y]

if {$route_source eq "none"} {
    bus_figure cut_wires  missing
    bus_figure cut_tracks missing
} else {
    set vertical_layers {Metal2 Metal4 TopMetal1}
    set counts [crossing_wires $vertical_layers y $cut_y $cut_regions]
    set wires  0
    set tracks 0
    foreach layer_name $vertical_layers {
        set layer [$tech findLayer $layer_name]
        foreach region $cut_regions {
            lassign $region name low high
            set count [count_of $counts $layer_name,$name]
            # Metal2 and Metal4 are blocked over the banks
            set free  0
            if {$name eq "spine" || $layer_name eq "TopMetal1"} {
                set free [free_tracks $layer $low $high $cut_y]
            }
            incr wires  $count
            incr tracks $free
            bus_figure cut_${layer_name}_${name}_wires  $count
            bus_figure cut_${layer_name}_${name}_tracks $free
        }
    }
    bus_figure cut_wires  $wires
    bus_figure cut_tracks $tracks
}

# ---------------------------------------------------------------------------
# Bank pin channels
# ---------------------------------------------------------------------------
# Each pair's channel lies between its even and odd banks and runs across
# both columns. It is cut upright at the spine's edge and between the two
# columns, and the horizontal wires and tracks across each cut are counted.
set horizontal_layers {Metal3 Metal5}
for {set pair 0} {$pair < 4} {incr pair} {
    set even [[$block findInst "u_bank_cur_p$pair.u_even.u_mem"] getBBox]
    set odd  [[$block findInst "u_bank_cur_p$pair.u_odd.u_mem"] getBBox]
    set low  [expr {min([$even yMax], [$odd yMax])}]
    set high [expr {max([$even yMin], [$odd yMin])}]
    bus_figure channel_p${pair}_height_um [um [expr {$high - $low}]]
    foreach {cut x} [list spine $cur_x0 columns $prev_x0] {
        if {$route_source eq "none"} {
            bus_figure channel_p${pair}_${cut}_wires missing
            continue
        }
        set counts [crossing_wires $horizontal_layers x $x [list [list channel $low $high]]]
        foreach layer_name $horizontal_layers {
            bus_figure channel_p${pair}_${cut}_${layer_name}_wires  [count_of $counts $layer_name,channel]
            bus_figure channel_p${pair}_${cut}_${layer_name}_tracks [free_tracks [$tech findLayer $layer_name] $low $high $x]
        }
    }
}

# ---------------------------------------------------------------------------
# Bus plan table
# ---------------------------------------------------------------------------
puts ""
puts [format "%-18s %5s %6s %9s %8s %8s %9s %11s %8s %8s  %s" \
          Bus Bits Nets Longest Mean Stations Repeaters Feedthrough Setup Hold Layers]
foreach row $summary {
    lassign $row bus bits count longest mean stations repeaters over setup hold layers
    puts [format "%-18s %5s %6s %9s %8s %8s %9s %11s %8s %8s  %s" \
              $bus $bits $count $longest $mean $stations $repeaters $over $setup $hold $layers]
}

foreach entry $unmatched {
    puts "BUS ERROR no register, pin or port matches $entry"
}
if {[llength $negative]} {
    puts "BUS FAIL negative flat slack on [join [lsort -unique $negative] {, }]"
}
if {[llength $missing]} {
    puts "BUS INCOMPLETE [llength $missing] figures missing: [join $missing {, }]"
}
if {[llength $negative] || [llength $unmatched] || [llength $missing]} {
    puts "BUS VERDICT FAIL"
    exit 1
}
puts "BUS VERDICT PASS"
