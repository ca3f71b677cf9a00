# ---------------------------------------------------------------------------
# route_post.tcl : second repair round and antenna repair
# ---------------------------------------------------------------------------

# The nets that the first round changed are routed anew, and some come out
# longer than their estimate: in run B1 a path repaired to +0.25 ns read
# -0.20 ns once routed. A second round repairs on those wires.
source $flow(common)/repair_routed.tcl

# The repair round after the detailed route reroutes nets whose pins moved,
# and sign-off found such nets over the antenna ratio (run T7, 229 against
# 200 on Metal5). Diodes go on the routed wires, and their nets are routed
# again, until a round adds none.
for {set round 1} {$round <= 3} {incr round} {
    set diodes [repair_antennas -ratio_margin 30]
    figure antenna_diodes_round_$round $diodes
    if {$diodes == 0} break
    detailed_route -output_drc $flow(reports)/$flow(stage)_antenna_drc.rpt -verbose 1
}
figure antenna_violations [check_antennas]
read_extracted
