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

# The settings that only the router understands live with the tools
# (FLOW_ROUTER_SETTINGS, given by the Makefile); the database keeps them
# for the later stages.
source $::env(FLOW_ROUTER_SETTINGS)
