# ---------------------------------------------------------------------------
# clock.tcl : lk_tracker clock trees
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# clk is built from its south pin up the spine and lite_clk from its north
# pin. Each lane's clk pin is a sink that brings the insertion delay of its
# timing view, which the builder counts, so the lanes' registers land at the
# top's mean. The kit's fanout limit of 8 binds the leaves. An inferred clock
# gate holds eight registers at most and drives them with no tree of its own,
# beside them. The bank pairs' wrapper gates keep a subtree each.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

clock_tree_synthesis \
    -root_buf                     sg13g2_buf_16 \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $flow(cts_cluster_size) \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers     $flow(cts_buffer_distance) \
    -max_skew                     $flow(cts_max_skew) \
    -balance_levels

set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Lane clock landing
# ---------------------------------------------------------------------------
# The builder balances the lanes' clk pins with the placement estimate,
# which reads the top's tree about 14% short of the extracted wires (run C4:
# register mean 2.127 ns estimated, 2.420 ns extracted). The lane's own
# insertion comes from its timing model and does not grow, so the lanes
# landed 0.10 to 0.17 ns before the top's registers. Each lane's pin is
# therefore delayed by buffers, each sized and kept only where it brings
# the lane nearer, by the estimate, to landing that share of its own
# insertion after the top's mean.
set lane_growth  0.14
set lane_buffers_by_strength {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

estimate_parasitics -placement
set block [ord::get_db_block]

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc top_register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    expr {$sum / $count}
}

set lane_liberty [lsearch -inline -glob $flow(lib,slow) *lk_lane_*.lib]
set earliest [clock_tree_arc $lane_liberty min_clock_tree_path]
set latest   [clock_tree_arc $lane_liberty max_clock_tree_path]
set top_mean [top_register_mean]
set lane_buffers 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "lk_lane"} continue
    set clock_pin [$lane findITerm clk]
    for {set step 0} {$step < 4} {incr step} {
        set pin     [get_pins [$lane getName]/clk]
        set slew    [get_property $pin slew_max_rise]
        set inside  [expr {([table_value $earliest $slew] + [table_value $latest $slew]) / 2.0}]
        set target  [expr {$lane_growth / (1.0 + $lane_growth) * $inside}]
        set landing [expr {[get_property $pin arrival_max_rise] + $inside - $top_mean}]
        if {$landing >= $target - 0.02} break

        # Each buffer is sized to land the lane nearest its target
        set net    [$clock_pin getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $lane_buffers_by_strength 0]] "lane_clock_delay_[$lane getId]_$step"]
        set delayed [odb::dbNet_create $block "lane_clock_delay_net_[$lane getId]_$step"]
        $delayed setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $delayed
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $delayed
        set pin_box [$clock_pin getBBox]
        $buffer setLocation [expr {[[$lane getBBox] xMax] + round(6 * [$block getDbUnitsPerMicron])}] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        set best_master {}
        set best_miss [expr {abs($landing - $target)}]
        foreach master $lane_buffers_by_strength {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set trial [expr {[get_property [get_pins [$lane getName]/clk] arrival_max_rise] + $inside - $top_mean}]
            if {abs($trial - $target) < $best_miss} {
                set best_miss [expr {abs($trial - $target)}]
                set best_master $master
            }
        }
        if {$best_master eq ""} {
            $clock_pin disconnect
            $clock_pin connect $net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delayed
            estimate_parasitics -placement
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_master]
        estimate_parasitics -placement
        incr lane_buffers
    }
    set landing [expr {[get_property [get_pins [$lane getName]/clk] arrival_max_rise] + $inside - $top_mean}]
    figure [$lane getName]_landing_ns [format %.3f $landing]
}
global_connect
figure lane_clock_delay_buffers $lane_buffers

# ---------------------------------------------------------------------------
# Bank SRAM clock lead
# ---------------------------------------------------------------------------
# A 512 x 64 read spends 6.4 to 6.6 ns of the period in the SRAM, so its
# clock leads the output registers by a planned 0.25 ns (0.5 ns at most).
# The tree lands the SRAM pins level with the registers. Each pair's SRAM
# leaf buffer is therefore hung one or more levels higher on its own branch,
# the level whose arrival comes nearest the planned lead. The branch above
# keeps the kit's fanout limit of 8.
set sram_lead_target 0.25
set sram_lead_limit  0.45
set sram_fanout_max  8

estimate_parasitics -placement
set leaf_buffers {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_512x64*"] {
    set name [get_full_name $sram]
    regexp {^(.*)[./]u_(even|odd)[./]} $name -> pair side
    set registers [get_pins -quiet ${pair}.rd_data_${side}*/CLK]
    if {![llength $registers]} {
        error "clock: no output register found for $name"
    }
    set register_arrival [tcl::mathfunc::min {*}[lmap pin $registers { get_property $pin arrival_max_rise }]]
    set leaf [clock_driver [[[$block findInst $name] findITerm A_CLK] getNet]]
    set leaf_inst [$leaf getInst]
    if {![dict exists $leaf_buffers [$leaf_inst getName]]} {
        dict set leaf_buffers [$leaf_inst getName] [list $leaf $register_arrival]
    } else {
        set earlier [lindex [dict get $leaf_buffers [$leaf_inst getName]] 1]
        dict set leaf_buffers [$leaf_inst getName] [list $leaf [expr {min($earlier, $register_arrival)}]]
    }
}

set moved 0
set shared_leaves 0
set leads {}
dict for {leaf_name entry} $leaf_buffers {
    lassign $entry leaf register_arrival
    set leaf_inst  [$leaf getInst]
    set leaf_input [$leaf_inst findITerm A]
    set shared 0
    foreach iterm [[$leaf getNet] getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            set shared 1
        }
    }
    if {$shared} {
        incr shared_leaves
        continue
    }

    # Candidate branches up the tree, with the SRAM arrival each would give
    set own_delay [expr {[pin_arrival $leaf] - [pin_arrival [clock_driver [$leaf_input getNet]]]}]
    set lead      [expr {$register_arrival - [pin_arrival $leaf]}]
    set best_net  NULL
    set best_lead $lead
    set net [$leaf_input getNet]
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq "NULL" || [$driver getInst] eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        set upper [clock_driver $net]
        if {$upper eq "NULL"} break
        set candidate [expr {$register_arrival - [pin_arrival $upper] - $own_delay}]
        if {$candidate > $sram_lead_limit} break
        if {[llength [$net getITerms]] - 1 >= $sram_fanout_max} continue
        if {abs($candidate - $sram_lead_target) < abs($best_lead - $sram_lead_target)} {
            set best_net  $net
            set best_lead $candidate
        }
    }
    if {$best_net ne "NULL"} {
        $leaf_input disconnect
        $leaf_input connect $best_net
        incr moved
    }
    lappend leads [format %.3f $best_lead]
}
if {$moved == 0} {
    error "clock: no SRAM leaf buffer could be hung higher"
}
figure sram_leaf_buffers_moved $moved
figure sram_leaf_buffers_shared $shared_leaves
figure sram_planned_leads      [join [lsort -real $leads] ,]
