# supply pins of cells, memories and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pitch and offset of the partitions' TopMetal1 straps
# The top's TopMetal1 straps stand in line with those of the partitions, at their width. The pitch is the
# distance between the first two power pin shapes of u_engine0 on TopMetal1, and the offset the centre of its
# first supply pin shape, counted from the core origin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engine0 [$block findInst u_engine0]
set supply_centres {}
set strap_width 0.0
set power_centres {}
foreach mterm [[$engine0 getMaster] getMTerms] {
  set type [$mterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set strap_width [expr {max($strap_width, ([$box xMax] - [$box xMin]) / double($dbu))}]
      lappend supply_centres $centre
      if {$type eq "POWER"} {
        lappend power_centres $centre
      }
    }
  }
}
set power_centres [lsort -integer -unique $power_centres]
if {[llength $power_centres] < 2} {
  error "u_engine0 has fewer than two power pin shapes on TopMetal1"
}
set strap_pitch [expr {([lindex $power_centres 1] - [lindex $power_centres 0]) / double($dbu)}]
set first_strap [lindex [lsort -integer $supply_centres] 0]
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]
set strap_x [expr {([lindex [$engine0 getLocation] 0] + $first_strap - [[$block getCoreArea] xMin]) / double($dbu)}]
set strap_offset [expr {fmod($strap_x, $strap_pitch)}]
puts [format "TopMetal1 straps: pitch %.3f um, first of u_engine0 at %.2f um from the core origin, offset %.3f um" \
  $strap_pitch $strap_x $strap_offset]

# core grid
# TopMetal1 straps feed the rails in the hub and the channel, at the partitions' pitch. TopMetal2
# straps run across the whole outline and carry the top's supply pins. The first pair lies in the south
# channel, whose short TopMetal1 straps would be cut off from the rest by the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset

# the column east of u_engine3 falls between two straps of that pitch, so it gets a pair of its own beyond
# the partition's halo
set engine3_east [expr {([[[$block findInst u_engine3] getBBox] xMax] - [[$block getCoreArea] xMin]) / double($dbu)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -spacing 1.72 -pitch 7.44 -offset [expr {$engine3_east + 12.0}] \
  -number_of_straps 2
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
