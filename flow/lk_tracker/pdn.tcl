# ---------------------------------------------------------------------------
# pdn.tcl : lk_tracker power grid over cells, banks and lanes
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
# The SRAMs' periphery and array supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Metal1 rails in the cell rows, TopMetal1 stripes up the die and TopMetal2
# stripes across it. The TopMetal2 stripes run out to the west and east die
# edges, where the chip's grid feeds them. TopMetal1 stays at a wide pitch
# because its tracks over the bank columns carry the return trunks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0  -pitch 100.0 -spacing 47.0 -offset 50.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0  -spacing 20.0 -offset 10.0 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The SRAMs bring VDD!, VDDARRAY! and VSS! upright on Metal4. Metal5 stripes
# across each macro cross all three and reach the TopMetal1 stripes above.
# At a pitch of 24 um every orientation has a VDD stripe over the 39 um
# periphery supply at the pin edge.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -spacing 10.0 -offset 5.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# Lane grid
# ---------------------------------------------------------------------------
# A lane's supply pins are its own TopMetal1 stripes. The core grid's
# TopMetal2 stripes cross them, and only the vias are added here.
define_pdn_grid -name lane -macro -voltage_domains CORE -cells lk_lane -grid_over_boundary

add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen
