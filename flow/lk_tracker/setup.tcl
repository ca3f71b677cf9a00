# ---------------------------------------------------------------------------
# setup.tcl : lk_tracker flow settings
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------
set ::flow(design)     lk_tracker
set ::flow(sdc)        constraints/lk_tracker_func.sdc
set ::flow(sdc_modes)  {func constraints/lk_tracker_func.sdc shift constraints/lk_tracker_shift.sdc}

# ---------------------------------------------------------------------------
# Placement and routing
# ---------------------------------------------------------------------------
# The top's regions start near 40%. A bin may fill to 50%: with the wider
# spine, spreading the cells that far gave the least global-route overflow
# of 0.48 to 0.75 (runs/top_congestion.rst).
set ::flow(place_density)  0.50

# Repair buffers add about half the netlist's area again, which the regions'
# rows hold only without cell padding.
set ::flow(place_padding)  0

# Timed placement buffers the long write and return nets for slew as it
# goes, and left the top with 27,600 buffers and -0.69 ns; the plain one
# left 24,500 buffers and -0.13 ns, which the repair after it closes.
set ::flow(place_timing_driven)  0

set ::flow(min_layer)      Metal2
set ::flow(max_layer)      TopMetal1

# A cluster in each 400 um square tile that holds registers, 1.6% of the
# cell area
set ::flow(spare_pitch)    {400 400}

# The global route still overflows at the mouths of the p1 and p2 pin
# channels, which the detailed route clears; it keeps a limit of 45 minutes
# against a route that does not converge. A repair round on the extracted
# wires follows, as at the lane.
set ::flow(route_allow_congestion)  1
set ::flow(route_seconds)           2700
set ::flow(route_repair)            1

# The spine's upright wires need Metal2 and Metal4 and the pin channels'
# Metal3, so these keep more of their tracks than the common shares, which
# aim at a quick detailed route in crowded rows. TopMetal1's tracks stand
# at its pitch (floorplan.tcl), so all of them are usable.
set ::flow(layer_adjustment)  {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.15 TopMetal1 0.1}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The reset synchronizers and the lanes' reset copies must pass the reset pin
# through in shift, so their flops stay out of the chains.
set ::flow(scan_chains)   4
set ::flow(scan_exclude)  {u_rst_sync* u_lite_rst_sync* u_lane_rst* u_rst_copy_*}
set ::flow(scan_domains)  {clk {0 1 2} lite_clk {3}}

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
set ::flow(cts_cluster_size)  8
set ::flow(hold_margin)       0.1

# Sign-off read the routed top's setup 0.23 ns worse than the flow's own
# extraction (run T6: -0.323 against -0.093 ns), so the repairs aim that
# far past zero.
set ::flow(setup_margin)      0.25

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The chip's grid feeds the TopMetal2 stripes at the west and east edges,
# so the abstract must show the supply pins there.
set ::flow(supply_pin_layer)  TopMetal2
set ::flow(supply_pin_edges)  {west east}

# Global-route capacity along the bank SRAMs' pin edges, where pin access
# takes part of the tracks of the given layers
proc bank_pin_edge_adjustment {share layers depth} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set edges 0
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set pin [[$inst findITerm A_DOUT[0]] getBBox]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
            set y0 [expr {[$box yMin] - round($depth * $dbu)}]
            set y1 [$box yMin]
        } else {
            set y0 [$box yMax]
            set y1 [expr {[$box yMax] + round($depth * $dbu)}]
        }
        foreach layer $layers {
            set_global_routing_region_adjustment \
                [list [expr {[$box xMin] / double($dbu)}] [expr {$y0 / double($dbu)}] \
                      [expr {[$box xMax] / double($dbu)}] [expr {$y1 / double($dbu)}]] \
                -layer $layer -adjustment $share
        }
        incr edges
    }
    if {$edges == 0} {
        error "bank_pin_edge_adjustment: no bank SRAM found"
    }
    figure bank_pin_edges $edges
}
