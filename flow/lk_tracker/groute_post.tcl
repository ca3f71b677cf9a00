# ---------------------------------------------------------------------------
# groute_post.tcl : wires and tracks at the spine's mid-height cut
# ---------------------------------------------------------------------------

# The cut runs across the spine and both bank columns at the core's mid
# height. A net counts once on each upright layer whose route guide crosses
# the cut, in the spine or over the banks.
set block [ord::get_db_block]
set tech  [$block getTech]
set core  [$block getCoreArea]
set cut_y [expr {([$core yMin] + [$core yMax]) / 2}]

set spine_x0 0
set banks_x0 [$core xMax]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "lk_lane"} {
        set spine_x0 [expr {max($spine_x0, [[$inst getBBox] xMax])}]
    } elseif {[string match RM_IHPSG13_1P_512x64* $master]} {
        set banks_x0 [expr {min($banks_x0, [[$inst getBBox] xMin])}]
    }
}
set cut_x1 [$core xMax]

# ---------------------------------------------------------------------------
# Wires crossing the cut
# ---------------------------------------------------------------------------
set crossing {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set seen {}
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getDirection] ne "VERTICAL"} continue
        set box [$guide getBox]
        if {[$box yMin] > $cut_y || [$box yMax] < $cut_y} continue
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$middle < $spine_x0 || $middle > $cut_x1} continue
        set region [expr {$middle < $banks_x0 ? "spine" : "banks"}]
        set key "[$layer getName]_$region"
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        dict incr crossing $key
    }
}

# ---------------------------------------------------------------------------
# Tracks at the cut
# ---------------------------------------------------------------------------
# Tracks under a supply stripe of the layer are taken off, and a track
# counts only where a wire of the layer's width and spacing fits beside the
# last one counted.
proc free_tracks {layer x0 x1 y} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { return 0 }
    set stripes {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
                if {[$shape yMin] > $y || [$shape yMax] < $y} continue
                lappend stripes [list [$shape xMin] [$shape xMax]]
            }
        }
    }
    set spacing [$layer getSpacing]
    set pitch [expr {[$layer getWidth] + $spacing}]
    set count 0
    set last ""
    foreach x [lsort -integer [$grid getGridX]] {
        if {$x < $x0 || $x > $x1} continue
        set free 1
        foreach stripe $stripes {
            if {$x > [lindex $stripe 0] - $spacing && $x < [lindex $stripe 1] + $spacing} { set free 0 }
        }
        if {$free && ($last eq "" || $x - $last >= $pitch)} {
            incr count
            set last $x
        }
    }
    return $count
}

set wires  0
set tracks 0
foreach layer_name {Metal2 Metal4 TopMetal1} {
    set layer [$tech findLayer $layer_name]
    set regions [expr {$layer_name eq "TopMetal1" ? {spine banks} : {spine}}]
    foreach region {spine banks} {
        set count [expr {[dict exists $crossing ${layer_name}_$region] ? [dict get $crossing ${layer_name}_$region] : 0}]
        incr wires $count
        set free 0
        if {$region in $regions} {
            set x0 [expr {$region eq "spine" ? $spine_x0 : $banks_x0}]
            set x1 [expr {$region eq "spine" ? $banks_x0 : $cut_x1}]
            set free [free_tracks $layer $x0 $x1 $cut_y]
        }
        incr tracks $free
        figure cut_${layer_name}_${region}_wires  $count
        figure cut_${layer_name}_${region}_tracks $free
    }
}
figure cut_y_um   [format %.2f [expr {$cut_y / double([$block getDbUnitsPerMicron])}]]
figure cut_wires  $wires
figure cut_tracks $tracks
