# ---------------------------------------------------------------------------
# floorplan.tcl : lk_tracker outline, macro columns and pins
# ---------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    lindex $found 0
}

proc master_size {inst_name} {
    set master [[[ord::get_db_block] findInst $inst_name] getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc snap {value} {
    expr {round($value * 100.0) / 100.0}
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# West to east the core holds the lane column, the spine and the two bank
# columns, so its width follows the lane abstract, the spine and the banks.
# The lanes hang from the core's north edge, abutted but for the row-stream
# channel between u_lane1 and u_lane2, and the bank columns stand beside
# them from the same edge. A spine of 321.8 um and a die height of 2156 um
# give the 3:2 outline at 62% starting utilization for the netlists of
# commit 1aaa051 (2,508,967 um2 of cells); the spine holds the 112.80 um by
# which the lane narrowed from 1,420.80 um, for its upright wires. The rows left under u_lane3 and the taller
# south strip take the rest of the height.
set die_height      2156.0
set side_margin     17.0
set stream_channel  40.0
set spine_width     321.8

set lanes [instances_of lk_lane]
if {[llength $lanes] != 4} {
    error "floorplan: expected four lk_lane instances, found [llength $lanes]"
}
lassign [master_size [lindex $lanes 0]] lane_width lane_height
lassign [master_size [find_macro u_bank_cur_p0*u_even*]] bank_width bank_height

# The core's corners fall on the site grid.
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

set core_height [expr {floor(($die_height - 2 * $side_margin) / $row_height) * $row_height}]
set core_bottom [expr {floor(($die_height - $core_height) / 2.0 / $row_height) * $row_height}]
set core_left   [expr {ceil($side_margin / $site_width) * $site_width}]
set core_width  [expr {$lane_width + $spine_width + 2 * $bank_width}]
set core_right  [expr {ceil(($core_left + $core_width) / $site_width - 1e-6) * $site_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_width   [snap [expr {$core_right + $core_left}]]

set lane_column [expr {4 * $lane_height + $stream_channel}]
if {$lane_column > $core_height} {
    error "floorplan: the lane column of [format %.2f $lane_column] um does not fit the core"
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site      CoreSite

source $flow(common)/tracks.tcl

# The top routes signals on TopMetal1, whose width and spacing of 1.64 um
# allow a track at every 3.28 um, the layer's pitch; the common grid of
# 2.28 um leaves only every other track usable.
set tm1 [[$block getTech] findLayer TopMetal1]
odb::dbTrackGrid_destroy [$block findTrackGrid $tm1]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ---------------------------------------------------------------------------
# Lane column
# ---------------------------------------------------------------------------
# u_lane0 stands at the north edge and u_lane3 at the south edge, all in R0
# with their ports on the east edge facing the spine.
set lane_bottoms {}
for {set k 0} {$k < 4} {incr k} {
    set bottom [expr {$core_top - ($k + 1) * $lane_height - ($k >= 2 ? $stream_channel : 0.0)}]
    lappend lane_bottoms $bottom
    place_macro -macro_name [lindex $lanes $k] -location [list $core_left [snap $bottom]] -orientation R0 -exact
}
set stream_bottom [expr {[lindex $lane_bottoms 2] + $lane_height}]
set stream_top    [lindex $lane_bottoms 1]
set spine_left    [expr {$core_left + $lane_width}]

# ---------------------------------------------------------------------------
# Bank columns
# ---------------------------------------------------------------------------
# Pair j stands level with u_lane j. Its even bank sits above the pair's pin
# channel in R0 and its odd bank below it in MX, so both banks' pin edges
# face the channel that holds their output registers and drivers.
set pin_channel 80.0

set pair_height [expr {2 * $bank_height + $pin_channel}]
set column_left [dict create \
    prev [snap [expr {$core_right - $bank_width}]] \
    cur  [snap [expr {$core_right - 2 * $bank_width}]]]

dict for {frame left} $column_left {
    for {set j 0} {$j < 4} {incr j} {
        set pair_top [expr {$core_top - $j * $pair_height}]
        place_macro -macro_name [find_macro u_bank_${frame}_p${j}*u_even*] \
            -location [list $left [snap [expr {$pair_top - $bank_height}]]] -orientation R0 -exact
        place_macro -macro_name [find_macro u_bank_${frame}_p${j}*u_odd*] \
            -location [list $left [snap [expr {$pair_top - $pair_height}]]] -orientation MX -exact
    }
}
set spine_right [dict get $column_left cur]
set strip_top   [expr {$core_top - 4 * $pair_height}]

# ---------------------------------------------------------------------------
# South strip
# ---------------------------------------------------------------------------
# The feature queue and the two reorder halves stand on the core's south
# edge in MX, pins up towards the scheduler and reorder logic above them.
# The reorder halves sit east, next to the result pins.
set strip_gap 60.0

set left [expr {$spine_right + $strip_gap}]
foreach pattern {u_scheduler*u_feat_queue* u_reorder*u_rob_lo* u_reorder*u_rob_hi*} {
    set name [find_macro $pattern]
    place_macro -macro_name $name -location [list [snap $left] $core_bottom] -orientation MX -exact
    set left [expr {$left + [lindex [master_size $name] 0] + $strip_gap}]
}

# Macros keep their place through every later step.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ---------------------------------------------------------------------------
# Rows and keep-outs
# ---------------------------------------------------------------------------
# Rows end 3 um short of every macro, which keeps cell rails clear of the
# macros' Metal1 and lets the outermost rail reach the TopMetal1 stripes
# beside a lane. At 2 um a cell's NWell at a row end stood closer than
# 1.8 um to the SRAM's own (NW.b1). No row is left over a lane.
set halo_x 3.0
set halo_y 3.0

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Every interface enters where its logic sits: the row stream at the channel
# between u_lane1 and u_lane2, the feature and result streams at the south
# strip, AXI4-Lite at the spine's north end beside lk_regs, and the core
# clock, resets and scan pairs at the spine's south end.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set pin_inset 2.0

set_io_pin_constraint -region left:[expr {$stream_bottom + $pin_inset}]-[expr {$stream_top - $pin_inset}] \
    -pin_names [port_names {s_rows_*}]
set_io_pin_constraint -region right:[expr {$core_bottom + $pin_inset}]-[expr {$strip_top - $pin_inset}] \
    -pin_names [port_names {s_feat_* m_res_*}]
set_io_pin_constraint -region top:[expr {$spine_left + $pin_inset}]-[expr {$spine_right + 80.0}] \
    -pin_names [port_names {s_axil_* lite_clk lite_rst_n}]
set_io_pin_constraint -region bottom:[expr {$spine_left + $pin_inset}]-[expr {$spine_right + 80.0}] \
    -pin_names [port_names {clk rst_n scan_en test_mode scan_in* scan_out*}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -min_distance_in_tracks
