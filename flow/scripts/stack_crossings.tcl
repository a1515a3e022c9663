# nets across the memory stack
# The stack leaves no vertical track over its width, and the global router will not take a detour round its
# east end of up to 1,400 um on its own, so it overflows instead. A net with pins both under and over the
# stack gets a buffer in the east column beside the stack, which drives the pins on the far side from the
# driver. Each half then has a direct route through the column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

# the stack: memories one on another with no rows between them, from the lowest one up
set spans {}
set stack_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax]]
    set stack_east [expr {max($stack_east, [$box xMax])}]
  }
}
set spans [lsort -integer -index 0 $spans]
lassign [lindex $spans 0] stack_south stack_north
foreach span [lrange $spans 1 end] {
  lassign $span low high
  if {$low - $stack_north < 30 * $dbu} {
    set stack_north [expr {max($stack_north, $high)}]
  }
}
set column_x [expr {$stack_east + 20 * $dbu}]
set column_y [expr {($stack_south + $stack_north) / 2}]

set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set south {}
  set north {}
  set within 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
      set within 0
      break
    }
    if {$x > $stack_east} {
      set within 0
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_north [expr {$y > $stack_north}]
    } elseif {$y > $stack_north} {
      lappend north $iterm
    } elseif {$y < $stack_south} {
      lappend south $iterm
    }
  }
  if {$driver eq "" || !$within} {
    continue
  }
  if {$driver_north} {
    set far $south
  } else {
    set far $north
  }
  if {![llength $far]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "stack_buffer_$added"]
  set far_net [odb::dbNet_create $block "stack_net_$added"]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far_net
  $buffer setLocation $column_x $column_y
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
detailed_placement
puts "nets across the memory stack buffered in the east column: $added"
