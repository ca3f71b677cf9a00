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

# Each lane's reset pin is driven by the bypass mux of its reset copy, and
# the lane's own reset tree behind the pin loads it with about 0.2 pF. At
# the smallest mux that took 1.07 ns with a 1.36 ns slew, and the lane's
# recovery budget missed by 0.012 ns on the hand-off SPEF, so the drivers
# take the stronger mux. A lane pin that repair has already given a buffer
# keeps it.
set resized 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "lk_lane"} continue
    set net [[$lane findITerm rst_n] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] eq "sg13g2_mux2_1"} {
            replace_cell [$driver getName] sg13g2_mux2_2
            incr resized
        }
    }
}
if {$resized == 0} {
    error "place_post: no lane reset pin is driven by a small mux"
}
figure lane_reset_drivers_resized $resized
