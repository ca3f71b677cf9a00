# ---------------------------------------------------------------------------
# pdn.tcl : lane grid on Metal1, Metal5 and TopMetal1
# ---------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------
# TopMetal1 stripes are the lane's supply pins, which the top joins from
# TopMetal2. They reach the Metal1 rails by stacked vias at each crossing.
# Metal5 stays off the cell rows, where its stripes, parallel to the rails,
# would stop those stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 50.40 -offset 10.00 -spacing 4.00

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------------------
# Slot memory
# ---------------------------------------------------------------------------
# Its VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so closer Metal5
# stripes cross both the VDD! and the VDDARRAY! segments of each pin.
set memories [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getMaster] getName
}]]

define_pdn_grid -name memory -macro -cells $memories -halo {2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 2.00 -pitch 15.12 -offset 4.00 -spacing 2.00
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
