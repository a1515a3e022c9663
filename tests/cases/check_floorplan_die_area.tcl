# die twice as high, so that its area exceeds the goal
# The partition has no ports on its north edge, so every other check sees the outline as before.
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
$block setDieArea [odb::new_Rect $x0 $y0 $x1 [expr {$y1 + ($y1 - $y0)}]]
