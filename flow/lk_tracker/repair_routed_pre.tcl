# ---------------------------------------------------------------------------
# repair_routed_pre.tcl : slew and load repair on the extracted top
# ---------------------------------------------------------------------------

# On extracted wires a few long nets to the SRAMs broke their slew and load
# limits after the repairs on estimated ones (run T6: A_ADDR[0] of
# u_bank_cur_p3's even bank at 0.83 ns against 0.60 ns), so the round after
# the detailed route repairs them first. The slow corner is signed off at
# maximum RC, with 12% more wire capacitance than the extraction rules give,
# and the antenna repair after this round adds diodes and reroutes nets, so
# the repair keeps a margin (run C2 at 20% and 10%: one slew 0.6% and one
# load 11% over at sign-off).
repair_design -slew_margin 25 -cap_margin 20

# The repairs below read the extraction as sign-off does, at maximum RC at
# the slow corner and minimum at the fast one. Read at nominal RC, the
# first gated top ended at +0.066 ns of setup in the flow and at -0.206 ns
# on the hand-off views.
source $flow(common)/handoff_parasitics.tcl
read_handoff_scaled $flow(results)/$flow(stage).spef

# A lane's input hold budget leaves the top a share of the pin's hold, which
# the lane's timing model does not show. Hold at the lanes' clock pins is
# repaired 0.08 ns past the clock's own uncertainty, so that those shares
# hold (the first gated top missed them by up to 0.053 ns at u_lane2).
set_clock_uncertainty -hold 0.13 [get_pins u_lane*/clk]

