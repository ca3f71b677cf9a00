# ---------------------------------------------------------------------------
# estimates.tcl : laypnr's wire estimates from the extraction rules
# ---------------------------------------------------------------------------
# Sourced by read_constraints (flow/common/setup.tcl) after the platform's RC
# script. laypnr's estimates then foretell extraction from the rules that
# the routed stages extract with, instead of the platform's fitted values,
# whose vias have a tenth of the technology LEF's resistance. With the
# fitted values, a top placed and repaired to +0.32 ns at the global route
# read -0.41 ns once routed and extracted, and the repair after the route
# then added 761 buffers and 823 hold buffers, whose reroute did not
# converge (run C1, first attempt). -flow keeps the rules in force when the
# platform's script sets its values again.
set_extraction_rules_file -flow $::env(FLOW_PLATFORM)/IHP_rcx_patterns.rules
