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
