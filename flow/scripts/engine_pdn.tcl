# supply pins of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 straps are the partition's supply pins. Their pitch of 62.76 um divides the 1,255.20 um step of
# the partitions in the top's row (outline plus the 14.88 um gap) 20 times, so the partitions and the top's own
# TopMetal1 straps form one regular grid under the top's TopMetal2. The Metal1 rails join TopMetal1 by via stacks. Metal5 runs parallel
# to the rails and cannot join them, so pdngen rejects Metal5 straps between rails and TopMetal1 (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 27.38 -pitch 62.76 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memory grid
# The memories' supplies are upright Metal4 stripes (VDD! in the periphery, VDDARRAY! over the array, VSS!
# throughout). Metal5 straps every 12 um cross all of them and join the TopMetal1 straps above, so each memory
# is fed over its whole height.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 1.8 -spacing 4.2 -pitch 12.0 -offset 3.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
