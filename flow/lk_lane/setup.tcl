# ---------------------------------------------------------------------------
# setup.tcl : lane settings by stage
# ---------------------------------------------------------------------------

# Floorplan
# The height is 134 rows, so four lanes and the row-stream channel fit the
# lane column. The width gives the full-size netlist 78% starting utilization
# after scan insertion (72% at 1,420.80 um before): the top's spine takes the
# 112.80 um that this frees, since its upright wires bind the top's route
# (runs/top_congestion.rst), and the lane still routes with no violation.
set flow(die)              {0 0 1308.00 506.52}
set flow(core)             {2.88 3.78 1305.12 502.74}
set flow(macro_halo)       10.0
set flow(macro_pin_halo)   20.0
set flow(macro_east_gap)   60.0
set flow(pin_layer)        Metal3
set flow(pin_spacing)      0.84

# Scan
set flow(scan_chains)      4
set flow(scan_exclude)     {}

# Placement
set flow(place_density)    0.78

# Spares
# Ten columns of two clusters, 1.7% of the cell area
set flow(spare_pitch)      {130 250}

# Repair
# The lane's timing view, written at the slow corner with 12% more wire
# capacitance than the flow's extraction, gives the top the lane's
# minimum period. With the spares in place the repairs left the worst
# internal path 0.002 ns clear there, and the top then read a period
# 0.0014 ns short, so they aim 0.1 ns past zero.
set flow(setup_margin)     0.1

# Routing
set flow(min_layer)        Metal2
set flow(max_layer)        Metal5
