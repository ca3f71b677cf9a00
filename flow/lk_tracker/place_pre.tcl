# ---------------------------------------------------------------------------
# place_pre.tcl : lane stations held at the lanes' pins
# ---------------------------------------------------------------------------

# Every top station that meets a lane port lies within 100 um of that
# lane's pins (LK Tracker Interface, section 7, Lane Ports). Left free, the
# global placer draws these registers towards the scheduler and the
# arbiter, so that the lanes' request, return and result buses run along
# the spine and the pin channels. Each register that meets a lane pin
# directly is put level with its pin at the spine's west edge and held
# there through the global placement; its gates follow it.
# place_global_post.tcl frees them again before repair and legalization.
# With the spine of 209 um this raised the overflow; with 321.8 um it
# lowers it (runs/top_congestion.rst).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    return [string match *df* [$master getName]]
}

# Registers on the nets of each lane pin, with the pin's height
set anchors {}
set spine_x0 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lk_lane"} continue
    set spine_x0 [expr {max($spine_x0, [[$inst getBBox] xMax])}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 8} continue
        set pin_box [$iterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        foreach pin $pins {
            set other [$pin getInst]
            if {$other eq $inst || ![is_register $other]} continue
            if {[dict exists $anchors [$other getId]]} continue
            dict set anchors [$other getId] $pin_y
        }
    }
}
if {[dict size $anchors] == 0} {
    error "place_pre: no register meets a lane pin"
}

# Rows level with the pins, from the spine's west edge eastwards
set row_fill {}
set ::lk_anchored {}
dict for {id pin_y} $anchors {
    set inst [odb::dbInst_getInst $block $id]
    set row [expr {int(round(double($pin_y - [$core yMin]) / $row_height))}]
    if {![dict exists $row_fill $row]} {
        dict set row_fill $row [expr {$spine_x0 + 4 * $site_width}]
    }
    set x [dict get $row_fill $row]
    set width [[$inst getMaster] getWidth]
    dict set row_fill $row [expr {$x + $width + $site_width}]
    set y [expr {[$core yMin] + $row * $row_height}]
    $inst setOrient [expr {$row % 2 ? "R0" : "MX"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::lk_anchored $inst
}
figure anchored_registers [llength $::lk_anchored]
set widest 0
dict for {row x} $row_fill {
    set widest [expr {max($widest, $x - $spine_x0)}]
}
figure anchored_row_um [format %.1f [expr {$widest / double($dbu)}]]

# ---------------------------------------------------------------------------
# SRAM output registers
# ---------------------------------------------------------------------------
# A read spends 6.8 ns of the 7.94 ns cycle inside the SRAM at the slow
# corner, so its output register must stand at the data pin. Left free, the
# placer drew the banks' registers 200 to 880 um away into the spine, where
# sign-off missed setup on these paths (run W1). Each register is put in
# the nearest row beside its pin's edge, under or over the pin, and held
# there through the global placement like the stations.
proc rows_beside {box x edge_y below} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {$x < [$row_box xMin] || $x > [$row_box xMax]} continue
        if {$below && [$row_box yMax] <= $edge_y} {
            lappend rows [list [expr {$edge_y - [$row_box yMax]}] $row]
        } elseif {!$below && [$row_box yMin] >= $edge_y} {
            lappend rows [list [expr {[$row_box yMin] - $edge_y}] $row]
        }
    }
    return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}

set output_registers 0
set output_unplaced 0
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
    set macro_box [$macro getBBox]
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach pin [$net getITerms] {
            set other [$pin getInst]
            if {[[$pin getMTerm] getName] ne "D" || ![is_register $other]} continue
            set pin_box [$iterm getBBox]
            lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
                [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $other]
        }
    }
    set row_next {}
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry pin_x pin_y inst
        set below [expr {$pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2}]
        set edge_y [expr {$below ? [$macro_box yMin] : [$macro_box yMax]}]
        set width [[$inst getMaster] getWidth]
        set placed 0
        foreach row [lrange [rows_beside $macro_box $pin_x $edge_y $below] 0 3] {
            set row_box [$row getBBox]
            set x [expr {[$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
            set x [expr {max($x, [$row_box xMin])}]
            if {[dict exists $row_next $row] && $x < [dict get $row_next $row]} continue
            if {$x + $width > [$row_box xMax]} continue
            dict set row_next $row [expr {$x + $width}]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$row_box yMin]
            $inst setPlacementStatus FIRM
            lappend ::lk_anchored $inst
            incr output_registers
            set placed 1
            break
        }
        if {!$placed} {
            incr output_unplaced
        }
    }
}
if {$output_registers == 0} {
    error "place_pre: no register meets an SRAM data output"
}
figure sram_output_registers $output_registers
figure sram_output_unplaced $output_unplaced

# ---------------------------------------------------------------------------
# Row stream stations
# ---------------------------------------------------------------------------
# Left free, the placer drew the row station and the writer towards the
# scheduler in the south strip, and the row stream's longest net ran
# 3,634.8 um (run C4). The station takes the stream where the channel
# between u_lane1 and u_lane2 meets the spine, and the writer's registers
# stand at the bank columns' west edge, level with the pair rows that they
# serve. Both are held there through the global placement like the lane
# stations.
# Registers go round the rows, each row filled from x_start away from it,
# east (direction 1) or west (-1), no further than span.
proc place_in_rows {insts rows x_start direction gap span site_width} {
    set row_next {}
    set placed 0
    set turn 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        for {set k 0} {$k < [llength $rows]} {incr k} {
            set row [lindex $rows [expr {($turn + $k) % [llength $rows]}]]
            set row_box [$row getBBox]
            if {![dict exists $row_next $row]} {
                dict set row_next $row [expr {$direction < 0 ? min($x_start, [$row_box xMax]) : max($x_start, [$row_box xMin])}]
            }
            set x [dict get $row_next $row]
            if {$direction < 0} {
                set x [expr {$x - $width}]
            }
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
            if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
            if {abs($x + ($direction < 0 ? 0 : $width) - $x_start) > $span} continue
            dict set row_next $row [expr {$direction < 0 ? $x - $gap : $x + $width + $gap}]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$row_box yMin]
            $inst setPlacementStatus FIRM
            lappend ::lk_anchored $inst
            incr placed
            set turn [expr {($turn + $k + 1) % [llength $rows]}]
            break
        }
    }
    return $placed
}

proc rows_between {y_low y_high x} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= $y_low && [$row_box yMax] <= $y_high && [$row_box xMin] <= $x && [$row_box xMax] >= $x} {
            lappend rows [list [$row_box yMin] $row]
        }
    }
    return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}

proc insts_matching {pattern} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && [is_register $inst]} {
            lappend insts $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc macro_box_of {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "place_pre: no macro matches $pattern"
}

# The channel is only 40 um tall between two lanes, so the station stands in
# the spine rows level with it, east of the lane stations.
set lane_north [[$block findInst u_lane1] getBBox]
set lane_south [[$block findInst u_lane2] getBBox]
set channel_mid [expr {([$lane_south yMax] + [$lane_north yMin]) / 2}]
set station_x [expr {$spine_x0 + round(100 * $dbu)}]
set station_rows [rows_between [expr {$channel_mid - round(45 * $dbu)}] [expr {$channel_mid + round(45 * $dbu)}] $station_x]
set station [insts_matching {^u_row_in\.(station_|skid_|ready_q)}]
if {![llength $station_rows] || ![llength $station]} {
    error "place_pre: no rows at the row channel or no row station registers"
}
set station_placed [place_in_rows $station $station_rows $station_x 1 [expr {4 * $site_width}] \
                        [expr {round(200 * $dbu)}] $site_width]
figure row_station_registers $station_placed
figure row_station_unplaced  [expr {[llength $station] - $station_placed}]

# Channel y of each pair row, between its odd and even SRAMs
set spine_x1 [[macro_box_of u_bank_cur_p0*u_even*] xMin]
for {set j 0} {$j < 4} {incr j} {
    set channel_y($j) [expr {([[macro_box_of u_bank_cur_p${j}*u_odd*] yMax] + [[macro_box_of u_bank_cur_p${j}*u_even*] yMin]) / 2}]
}

# Data, address and strobes serve all four pair rows and stand midway
set writer [insts_matching {^u_row_writer\.(wr_data_even|wr_data_odd|wr_addr|wr_even|wr_odd)}]
set writer_mid [expr {($channel_y(1) + $channel_y(2)) / 2}]
set writer_rows [rows_between [expr {$writer_mid - round(60 * $dbu)}] [expr {$writer_mid + round(60 * $dbu)}] \
                     [expr {$spine_x1 - round(10 * $dbu)}]]
set writer_placed [place_in_rows $writer $writer_rows $spine_x1 -1 [expr {4 * $site_width}] \
                       [expr {round(110 * $dbu)}] $site_width]

# Each bank pair's write enable stands at its pair row, in the rows
# nearest the pin channel
foreach inst [insts_matching {^u_row_writer\.wr_sel}] {
    regexp {wr_sel\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank
    dict lappend enables [expr {$bank % 4}] $inst
}
dict for {pair insts} $enables {
    set y $channel_y($pair)
    set rows {}
    foreach row [rows_between [expr {$y - round(40 * $dbu)}] [expr {$y + round(40 * $dbu)}] [expr {$spine_x1 - round(10 * $dbu)}]] {
        lappend rows [list [expr {abs([[$row getBBox] yMin] - $y)}] $row]
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
    incr writer_placed [place_in_rows $insts $rows $spine_x1 -1 $site_width [expr {round(120 * $dbu)}] $site_width]
}
figure row_writer_registers $writer_placed
figure row_writer_unplaced  [expr {[llength $writer] + 8 - $writer_placed}]

# ---------------------------------------------------------------------------
# Bank pin channels
# ---------------------------------------------------------------------------
# The return tiers' select logic drifts into the pin channels between a
# pair's SRAMs, beside the output registers that it reads, and the channels'
# horizontal tracks then overflow. The middle of each channel, between the
# anchored register rows, is kept free of logic in global placement.
set channel_keep [expr {round(16 * $dbu)}]
set channel_blockages 0
foreach lower [$block getInsts] {
    if {![string match RM_IHPSG13_1P_512x64* [[$lower getMaster] getName]]} continue
    if {[$lower getOrient] ne "MX"} continue
    set lower_box [$lower getBBox]
    foreach upper [$block getInsts] {
        if {![string match RM_IHPSG13_1P_512x64* [[$upper getMaster] getName]]} continue
        set upper_box [$upper getBBox]
        if {[$upper_box xMin] != [$lower_box xMin]} continue
        set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
        if {$gap <= 2 * $channel_keep || $gap > round(120 * $dbu)} continue
        set blockage [odb::dbBlockage_create $block [$lower_box xMin] [expr {[$lower_box yMax] + $channel_keep}] \
                          [$lower_box xMax] [expr {[$upper_box yMin] - $channel_keep}]]
        $blockage setSoft
        incr channel_blockages
    }
}
figure channel_blockages $channel_blockages

# The settings that only the router understands live with the tools
# (FLOW_ROUTER_SETTINGS, given by the Makefile); the database keeps them
# for the later stages.
source $::env(FLOW_ROUTER_SETTINGS)
