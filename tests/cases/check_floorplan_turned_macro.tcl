# u_coef_even turned to R0, so its pins face away from the MAC band
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*u_coef_even[./]u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# dist_out_valid 5 um above dist_in_valid
set pin [lindex [[[ord::get_db_block] findBTerm dist_out_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set x0 [$box xMin]
set y0 [expr {[$box yMin] + $shift}]
set x1 [$box xMax]
set y1 [expr {[$box yMax] + $shift}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
