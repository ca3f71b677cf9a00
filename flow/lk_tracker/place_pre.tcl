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

# The settings that only the router understands live with the tools
# (FLOW_ROUTER_SETTINGS, given by the Makefile); the database keeps them
# for the later stages.
source $::env(FLOW_ROUTER_SETTINGS)
