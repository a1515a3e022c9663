# supply pins of cells, memories and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps feed the rails in the hub and the channel, at the partitions' pitch of 67.83 um and at an
# offset that puts them in line with the partitions' own straps (the first strap of u_engine0 lies
# 1,593.72 um east of the core origin, 23 pitches plus 33.63 um). TopMetal2 straps run across the
# whole outline and carry the top's supply pins. The first pair lies in the south channel, whose short
# TopMetal1 straps would be cut off from the rest by the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 29.915 -pitch 67.83 -offset 33.63
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 4.0 -pitch 90.72 -offset 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memory grid
# Metal5 straps every 12 um cross the memories' upright Metal4 supply stripes and join TopMetal1 above.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 1.8 -spacing 4.2 -pitch 12.0 -offset 3.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# partitions
# Their supply pins are TopMetal1 straps, which the TopMetal2 straps above join by vias alone.
define_pdn_grid -name partition -macro -cells {pcc_engine} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
