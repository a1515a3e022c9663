# a wire of another net 0.25 um beside a trunk Metal4 segment, clear of the trunk's pins
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal4]
set rule [$block findNonDefaultRule clock_trunk]
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set target {}
set dbu [$block getDbUnitsPerMicron]

# a trunk net under either definition: the rule, no port and only buffers or inverters as loads
proc buffers_only {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return 0
    }
  }
  return 1
}

foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule || [$net getWire] eq "NULL" || ![buffers_only $net]} {
    continue
  }
  $iterator begin [$net getWire]
  while {![llength $target] && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [$shape getTechLayer] eq $layer && [$shape getDY] > 20 * $dbu && [$shape getDX] < [$shape getDY]} {
        set target [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
      }
    }
  }
  if {[llength $target]} {
    break
  }
}
if {![llength $target]} {
  error "no vertical trunk segment of 20 um on Metal4"
}
lassign $target trunk x0 y0 x1 y1

# The wire runs about 4 um along the middle of the segment, 0.25 um east of its edge, which the default spacing
# allows and the rule's does not.
set width [$layer getWidth]
set x [expr {$x1 + round(0.25 * $dbu) + $width / 2}]
set y [expr {($y0 + $y1) / 2}]
set probe [odb::dbNet_create $block clearance_probe]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $probe]
$encoder newPath $layer ROUTED
$encoder addPoint $x [expr {$y - 2 * $dbu}]
$encoder addPoint $x [expr {$y + 2 * $dbu}]
$encoder end
puts "clearance_probe on Metal4 at x [expr {$x / 1000.0}] um beside trunk net $trunk"
