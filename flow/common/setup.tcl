# ---------------------------------------------------------------------------
# setup.tcl : kit views and level settings for every stage
# ---------------------------------------------------------------------------

set flow(design)     $::env(FLOW_DESIGN)
set flow(block_dir)  $::env(FLOW_BLOCK_DIR)
set flow(results)    $::env(FLOW_RESULTS)
set flow(stage)      $::env(FLOW_STAGE)
set flow(input)      $::env(FLOW_INPUT)
set flow(common)     [file dirname [info script]]
set flow(platform)   $::env(FLOW_PLATFORM)
set flow(sdc)        $::env(FLOW_SDC)
set flow(macro_lef)  $::env(FLOW_MACRO_LEF)
set flow(reports)    $flow(results)/reports

# Library views by corner
set flow(lib,slow)   [list $::env(FLOW_CELL_LIB_SLOW) {*}$::env(FLOW_MACRO_LIB_SLOW)]
set flow(lib,typ)    [list $::env(FLOW_CELL_LIB_TYP)  {*}$::env(FLOW_MACRO_LIB_TYP)]
set flow(lib,fast)   [list $::env(FLOW_CELL_LIB_FAST) {*}$::env(FLOW_MACRO_LIB_FAST)]

# Defaults that a level may change in its own setup
set flow(min_layer)              Metal2
set flow(max_layer)              Metal5
set flow(place_density)          0.70
set flow(place_padding)          1
set flow(place_timing_driven)    1
set flow(scan_chains)            0
set flow(scan_exclude)           {}
set flow(scan_enable)            scan_en
set flow(clock_gate)             sg13g2_slgcp_1
set flow(dont_use)               {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set flow(cts_cluster_size)       8
set flow(cts_buffer_distance)    150
set flow(cts_max_skew)           0.15
set flow(hold_margin)            0.1
set flow(route_allow_congestion) 0
set flow(route_seconds)          0
set flow(route_repair)           1
set flow(setup_margin)           0.0
set flow(spare_pitch)            {400 400}
set flow(fill_cells)             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set flow(layer_adjustment)       {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

source $flow(block_dir)/setup.tcl

set_thread_count $::env(FLOW_THREADS)
file mkdir $flow(reports)

# ---------------------------------------------------------------------------
# Repeated work of the stages
# ---------------------------------------------------------------------------
proc read_views {corners} {
    global flow
    if {[llength $corners] == 1} {
        foreach lib $flow(lib,$corners) {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $flow(lib,$corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# From the clock tree on, port delays follow the registers' mean arrival
proc read_constraints {{tree_built 0}} {
    global flow
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    read_sdc $flow(sdc)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }

    # The scan enable is left free, so that repair also sees the shift paths
    # from each flop to the next one's scan data pin, whose hold binds
    unset_case_analysis [get_ports $flow(scan_enable)]
    source $flow(platform)/setRC.tcl
    restore_cut_resistances
    source $::env(FLOW_ESTIMATE_SETTINGS)
    set_dont_use $flow(dont_use)
}

proc source_hook {name} {
    global flow
    set hook $flow(block_dir)/$name.tcl
    if {[file exists $hook]} {
        puts "hook $hook"
        source $hook
    }
}

proc save_stage {} {
    global flow
    write_db  $flow(results)/$flow(stage).odb
    write_def $flow(results)/$flow(stage).def
}

proc figure {name value} {
    puts [format "FIGURE %-28s %s" $name $value]
}

proc report_stage_timing {} {
    global flow
    set report $flow(reports)/$flow(stage).txt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
    report_checks -path_delay min -group_path_count 5 >> $report
    report_tns >> $report
    report_wns >> $report
    report_worst_slack -max >> $report
    report_worst_slack -min >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    figure setup_wns_ns [format %.3f [sta::worst_slack -max]]
    figure setup_tns_ns [format %.3f [sta::total_negative_slack -max]]
    figure hold_wns_ns  [format %.3f [sta::worst_slack -min]]
}

# Standard cells (buffers apart), macros and the utilization of the free core
proc report_cell_area {prefix} {
    set block [ord::get_db_block]
    set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set cells 0
    set buffers 0
    set cell_area 0.0
    set buffer_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isFiller]} {
            continue
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            incr buffers
            set buffer_area [expr {$buffer_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
    set free_area [expr {$core_area - $macro_area}]
    figure ${prefix}_cells               $cells
    figure ${prefix}_cell_area_um2       [format %.0f $cell_area]
    figure ${prefix}_buffers             $buffers
    figure ${prefix}_buffer_area_um2     [format %.0f $buffer_area]
    figure ${prefix}_macro_area_um2      [format %.0f $macro_area]
    figure ${prefix}_core_area_um2       [format %.0f $core_area]
    figure ${prefix}_utilization_pct     [format %.1f [expr {100 * ($cell_area + $buffer_area) / $free_area}]]
}

# The platform's RC script gives the cut layers its estimates' resistance,
# and that setting reaches the technology that extraction and the estimates
# read (Via1 at 0.002 ohm against 20 in the technology LEF), so both take
# the technology LEF's values again.
proc lef_cut_resistances {lef} {
    set values {}
    set layer ""
    set cut 0
    set file [open $lef]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set values $layer $ohms
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
            set layer ""
            set cut 0
        }
    }
    close $file
    if {[dict size $values] == 0} {
        error "read_extracted: no cut layer resistance in $lef"
    }
    return $values
}

proc restore_cut_resistances {} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [lef_cut_resistances $::env(FLOW_TECH_LEF)] {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# Extracted wires replace the estimates of earlier steps in the session
proc read_extracted {} {
    global flow
    restore_cut_resistances
    extract_parasitics -ext_model_file $flow(platform)/IHP_rcx_patterns.rules
    write_spef $flow(results)/$flow(stage).spef
    read_spef $flow(results)/$flow(stage).spef
}

# Table of a clock tree arc of a block's clk pin, as {slews delays} of its
# rising edge, read from the block's timing model
proc clock_tree_arc {liberty kind} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set templates {}
    foreach {match name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set start [string first {pin("clk")} $text]
    set start [string first "timing_type : $kind;" $text $start]
    if {$start < 0} {
        error "clock_tree_arc: no $kind arc on clk in $liberty"
    }
    regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    list [dict get $templates $template] [split $values ,]
}

proc table_value {table slew} {
    lassign $table slews delays
    set last [expr {[llength $slews] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $slews $i]
    set x1 [lindex $slews [expr {$i + 1}]]
    set y0 [lindex $delays $i]
    set y1 [lindex $delays [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
