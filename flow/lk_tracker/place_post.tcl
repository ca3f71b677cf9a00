# ---------------------------------------------------------------------------
# place_post.tcl : diodes beside the lanes' inputs
# ---------------------------------------------------------------------------

# The lane's abstract holds its inputs' gate area but not the wire inside
# the lane, so the router's antenna repair cannot count what a top net adds
# to it, and sign-off found lane inputs over the ratio (run C2:
# u_lane1/cfg_stop_thr[4] at 368 against 200). Each lane input gets a diode
# in the row beside its pin before routing.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "lk_lane"} continue
    set lane_box [$lane getBBox]
    foreach iterm [$lane getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set diode [odb::dbInst_create $block $diode_master "lane_diode_[$net getId]_[$iterm getId]"]
        [$diode findITerm A] connect $net
        $diode setLocation [expr {[$lane_box xMax] + 4000}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
if {$diodes == 0} {
    error "place_post: no lane input for a diode"
}
global_connect
detailed_placement
check_placement -verbose
figure lane_input_diodes $diodes
