# ---------------------------------------------------------------------------
# floorplan.tcl : lane outline, slot memory and east-edge pins
# ---------------------------------------------------------------------------

initialize_floorplan -site CoreSite -die_area $flow(die) -core_area $flow(core)
source $flow(common)/tracks.tcl

# ---------------------------------------------------------------------------
# Slot memory
# ---------------------------------------------------------------------------
# The template and window rows arrive at the east edge, so the memory sits at
# the north-east corner with its bottom-edge pins facing the logic, set back
# from the edge by a channel for the port registers.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $flow(core) core_x0 core_y0 core_x1 core_y1

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue

    set width  [expr {[$master getWidth]  / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {floor(($core_x1 - $flow(macro_east_gap) - $width) / 0.48) * 0.48}]
    set y [expr {$core_y0 + floor(($core_y1 - $height - $core_y0) / 3.78) * 3.78}]

    place_inst -name [$inst getName] -origin [list $x $y] -orient R0 -status FIRM
    puts "macro [$inst getName] at $x $y R0"
}

# Keep-out: no rows within the halo, which is taller to leave the memory's
# bottom-edge pins a routing channel
cut_rows -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_pin_halo)

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Every port faces the spine on the east edge, grouped by interface from
# north to south so that the top's stations line up with them.
set pin_groups {
    template {tpl_req_* tpl_rsp_*}
    window   {win_req_* win_rsp_*}
    control  {clk rst_n scan_en test_mode scan_in* scan_out*}
    dispatch {disp_* res_*}
    settings {cfg_*}
}

set edge_low  $core_y0
set edge_high $core_y1
set total 0
foreach {group patterns} $pin_groups {
    set names($group) [lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]]
    incr total [llength $names($group)]
}

set top $edge_high
foreach {group patterns} $pin_groups {
    set span [expr {($edge_high - $edge_low) * [llength $names($group)] / double($total)}]
    set bottom [expr {$top - $span}]
    set_io_pin_constraint -region right:[format %.2f $bottom]-[format %.2f $top] \
        -group -order -pin_names $names($group)
    set top $bottom
}

place_pins -hor_layers $flow(pin_layer) -ver_layers Metal2 -min_distance $flow(pin_spacing) \
    -exclude left:* -exclude top:* -exclude bottom:*
