# die twice as high, about 2.5:1
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
set shift [expr {$y1 - $y0}]
$block setDieArea [odb::new_Rect $x0 $y0 $x1 [expr {$y1 + $shift}]]

# residual ports on the new north edge
foreach bterm [$block getBTerms] {
  if {![string match res_* [$bterm getName]]} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer {*}$corners
    }
  }
}
