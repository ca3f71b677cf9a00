# ---------------------------------------------------------------------------
# groute_pre.tcl : earlier congestion report removed
# ---------------------------------------------------------------------------

# A global route without overflow writes no congestion report, so the
# report of an earlier run is removed before this one, and the congestion
# map reads only this run's records.
file delete -force $flow(reports)/$flow(stage)_congestion.rpt
