set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MAC_BAND_HALO)

# MAC and update band
# The lanes multiply coefficients from the two memories above and below the band with samples from the window
# unit under u_window. Left to itself, global placement splits each lane's multipliers across the memory stack,
# and their nets then cross it where the memories leave no vertical track. The lanes, the coefficient unit, the
# accumulator, delay tracking, the window unit's lane sample registers and the ties of the coefficient memories'
# unused pins are held in the band for global placement, so that only register-to-register stretches travel,
# through the east column. The fence is removed again before repair and legalisation.
set core [$block getCoreArea]
set coef_even ""
set coef_odd ""
foreach inst [$block getInsts] {
  if {[string match {*u_coef_even[./]u_macro} [$inst getName]]} {
    set coef_even $inst
  }
  if {[string match {*u_coef_odd[./]u_macro} [$inst getName]]} {
    set coef_odd $inst
  }
}
if {$coef_even eq "" || $coef_odd eq ""} {
  error "coefficient memories not found"
}
set band_lly [expr {[[$coef_even getBBox] yMax] + $halo * $dbu}]
set band_ury [expr {[[$coef_odd getBBox] yMin] - $halo * $dbu}]

set region [odb::dbRegion_create $block mac_band]
$region setRegionType EXCLUSIVE
# One box only. Global placement spreads a region's cells over the bounding box of its boxes and sees no memory
# inside it, so with the corner east of u_coef_odd in the band it put up to 12,000 um2 of lane 1 over that
# memory, which legalisation then packed under its pins (build r20).
odb::dbBox_create $region [$core xMin] $band_lly [$core xMax] $band_ury
set group [odb::dbGroup_create $region mac_band]

set members 0
set area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach pattern $::env(MAC_BAND_MODULES) {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      break
    }
  }
}
set band_area [expr {([$core xMax] - [$core xMin]) * double($band_ury - $band_lly) / $dbu / $dbu}]
puts [format "mac band: %d cells, %.0f um2 in %.0f um2 (%.1f%%)" $members $area $band_area \
  [expr {100.0 * $area / $band_area}]]
