# ---------------------------------------------------------------------------
# spares.tcl : spare-cell clusters for metal-only changes
# ---------------------------------------------------------------------------

# Cluster mix
# Two of each gate, so that a change of a few equations finds its gates in
# one or two clusters. The reset scan flops can join a chain by metal, and
# the diodes mend a rerouted net's antenna ratio.
set spare_mix {
    sg13g2_inv_1     4
    sg13g2_buf_2     2
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_and2_1    2
    sg13g2_or2_1     2
    sg13g2_a21oi_1   2
    sg13g2_o21ai_1   2
    sg13g2_xor2_1    1
    sg13g2_mux2_1    2
    sg13g2_sdfrbpq_1 2
    sg13g2_antennanp 2
}
set spare_tie_cell   sg13g2_tielo
set spare_tie_loads  6

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set pitch_x [expr {round([lindex $flow(spare_pitch) 0] * $dbu)}]
set pitch_y [expr {round([lindex $flow(spare_pitch) 1] * $dbu)}]

# Registers by tile
set tiles [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sg13g2_*df* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {($x - [$core xMin]) / $pitch_x}]
    set row    [expr {($y - [$core yMin]) / $pitch_y}]
    dict lappend tiles [format %03d.%03d $row $column] [list $x $y]
}
if {[dict size $tiles] == 0} {
    error "spares.tcl: no register found"
}

# Each tile that holds registers gets a cluster at the register nearest to
# their centroid, which stands in a row among the logic that it may serve.
set anchors {}
foreach tile [lsort [dict keys $tiles]] {
    set points [dict get $tiles $tile]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set mean_x [expr {$sum_x / [llength $points]}]
    set mean_y [expr {$sum_y / [llength $points]}]
    set best ""
    set best_distance 0
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    lappend anchors $best
}

# Cells, tied inputs and open outputs
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set cluster 0
set spare_cells 0
set spare_area 0.0
foreach anchor $anchors {
    set prefix [format spare_%02d $cluster]
    set inputs {}
    set counts [dict create]
    foreach {cell count} $spare_mix {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "spares.tcl: no master $cell"
        }
        set kind [string range $cell 7 end]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            $inst setLocation [lindex $anchor 0] [lindex $anchor 1]
            $inst setPlacementStatus PLACED
            incr spare_cells
            set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
            # A diode has no gate to hold, so it stays off every net until an
            # ECO joins it to the net that needs it.
            if {$cell eq "sg13g2_antennanp"} continue
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                lappend inputs [list $inst [$mterm getName]]
            }
        }
    }

    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
        $tie setLocation [lindex $anchor 0] [lindex $anchor 1]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${prefix}_tied_$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach input [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
            [[lindex $input 0] findITerm [lindex $input 1]] connect $net
        }
        incr spare_cells
        set spare_area [expr {$spare_area + [$tie_master getWidth] * double([$tie_master getHeight]) / $dbu / $dbu}]
        incr tie_index
    }
    incr cluster
}
global_connect

# Repairs must leave the gates and their tie nets alone. The flops stay
# free, since a flop that may not be touched stops the clock tree builder.
set spare_gates {}
foreach {cell count} $spare_mix {
    if {$cell ne "sg13g2_sdfrbpq_1"} {
        lappend spare_gates spare_*_[string range $cell 7 end]_*
    }
}
set_dont_touch [get_cells [list spare_*_tie_* {*}$spare_gates]]
set_dont_touch [get_nets spare_*_tied_*]

figure spare_clusters  $cluster
figure spare_cells     $spare_cells
figure spare_area_um2  [format %.0f $spare_area]
