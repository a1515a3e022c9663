# Trunk halves evened out by one buffer size
# The four partitions spread equally from their own clock pins, so the flat clock spread is the partition's own
# spread plus the range of the arrivals at their clk pins. Build r25's trunk reached engines 0 and 1 about 28 ps
# ahead of engines 2 and 3, which took the flat spread at slow to 0.606 ns. Each repeater that both pins of the
# early half share is tried one size down, in timing with sign-off's parasitics of the base variant, and the one
# that leaves the smallest range of pin arrivals is kept. The smaller cell goes where its output pin takes the
# output net's via stack as it stands, and the input net's via stack moves along its own top-layer segment onto
# the new input pin, so no other wire changes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# timing as the ECO round reads it
foreach name $::env(CORNERS) {
  set spef [glob -nocomplain $::env(ECO_PARASITICS_DIR)/${name}_*.spef]
  if {[llength $spef] != 1} {
    error "eco_trunk_balance: no parasitics of corner $name in $::env(ECO_PARASITICS_DIR)"
  }
  read_spef -corner $name [lindex $spef 0]
}
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/derate.tcl
set_propagated_clock [all_clocks]

# latest arrival at each partition clock pin, over every corner
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    set arrival [$path arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "eco_trunk_balance: no clock arrival at $name"
  }
  return [sta::time_sta_ui $latest]
}

proc pin_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [pin_arrival $pin]
  }
  return $arrivals
}

proc format_arrivals {arrivals} {
  return [join [lmap arrival $arrivals {format %.3f $arrival}] " "]
}

proc arrival_range {arrivals} {
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# buffers from the clock port down to a pin, root first
proc trunk_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

set clock_pins {}
set chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcc_engine"} {
    set iterm [$inst findITerm clk]
    lappend clock_pins [$inst getName]/clk
    lappend chains [trunk_chain $iterm]
  }
}
if {[llength $clock_pins] != 4} {
  error "eco_trunk_balance: [llength $clock_pins] partition clock pins, not 4"
}

# the two halves under the root, and the early one
set arrivals [pin_arrivals $clock_pins]
set halves [dict create]
foreach pin $clock_pins chain $chains arrival $arrivals {
  dict lappend halves [[lindex $chain 1] getName] [list $pin $chain $arrival]
}
if {[dict size $halves] != 2} {
  error "eco_trunk_balance: the trunk root does not split into two halves"
}
set early ""
dict for {head members} $halves {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 2]}]
  }
  set mean [expr {$sum / [llength $members]}]
  puts [format "eco_trunk_balance: half under %s, mean arrival %.3f ns" $head $mean]
  if {$early eq "" || $mean < $early_mean} {
    set early $head
    set early_mean $mean
  }
}
set before [arrival_range $arrivals]
puts [format "eco_trunk_balance: pin arrivals %s ns, range %.3f ns" [format_arrivals $arrivals] $before]

# repeaters that both pins of the early half share, below the root
lassign [dict get $halves $early] first second
set shared {}
foreach inst [lrange [lindex $first 1] 1 end] other [lrange [lindex $second 1] 1 end] {
  if {$inst ne $other} {
    break
  }
  lappend shared $inst
}

proc one_size_down {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size] || $size < 2} {
    return ""
  }
  return $stem[expr {$size / 2}]
}

# The trunk's cells and nets are dont_touch, which bars a change of master, so the mark is lifted meanwhile.
foreach inst $shared {
  $inst setDoNotTouch 0
}
set best ""
set best_range $before
foreach inst $shared {
  set master [[$inst getMaster] getName]
  set smaller [one_size_down $master]
  if {$smaller eq ""} {
    continue
  }
  replace_cell [$inst getName] $smaller
  set range [arrival_range [pin_arrivals $clock_pins]]
  replace_cell [$inst getName] $master
  puts [format "eco_trunk_balance: %s as %s gives a range of %.3f ns" [$inst getName] $smaller $range]
  if {$range < $best_range} {
    set best $inst
    set best_master $smaller
    set best_range $range
  }
}
foreach inst $shared {
  $inst setDoNotTouch 1
}
if {$best eq "" || $best_range > $before - 0.005} {
  puts "eco_trunk_balance: no change narrows the range by 5 ps or more"
  return
}
set inst $best
set old_master [$inst getMaster]
set new_master [[ord::get_db] findMaster $best_master]
puts "eco_trunk_balance: [$inst getName] from [$old_master getName] to $best_master"

# wires as lists of steps
# Each step is one of: path LAYER TYPE RULE, point X Y EXT, via VIA, rect DX0 DY0 DX1 DY1. The Tcl binding
# cannot read a rectangle from the decoder, so the rectangles are read in order from the wire's encoding, as in
# trunk_patches (trunk_hold.tcl).
proc wire_rects {wire} {
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) == 14} {
      set offsets {}
      for {set word 0} {$word <= 3} {incr word} {
        lappend offsets [$wire getData [expr {$index + $word}]]
      }
      lappend rects $offsets
      incr index 3
    }
  }
  return $rects
}

proc wire_steps {wire} {
  set rects [wire_rects $wire]
  set steps {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $odb::dbWireDecoder_END_DECODE {
        break
      } \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule NULL
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend steps [list path $layer $type $rule]
      } \
      $odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$decoder getPoint] ""]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list via [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_RECT {
        if {![llength $rects]} {
          error "eco_trunk_balance: more rectangles decoded than encoded in [[$wire getNet] getName]"
        }
        lappend steps [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      } \
      default {
        error "eco_trunk_balance: [[$wire getNet] getName] holds wire step $opcode, which this script does not copy"
      }
  }
  if {[llength $rects]} {
    error "eco_trunk_balance: rectangles of [[$wire getNet] getName] left undecoded"
  }
  return $steps
}

proc write_steps {net steps} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    switch -- [lindex $step 0] {
      path {
        lassign $step - layer type rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      point {
        lassign $step - x y ext
        if {$ext eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $ext
        }
      }
      via {
        $encoder addTechVia [lindex $step 1]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
    }
  }
  $encoder end
}

# the Metal1 landing of a net's wire inside a box: point and the via's Metal1 box there
proc landings {steps box} {
  lassign $box x0 y0 x1 y1
  set found {}
  set x ""
  set y ""
  foreach step $steps {
    switch -- [lindex $step 0] {
      point {
        set x [lindex $step 1]
        set y [lindex $step 2]
      }
      via {
        set via [lindex $step 1]
        if {[[$via getBottomLayer] getName] ne "Metal1" || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
          continue
        }
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getName] eq "Metal1"} {
            lappend found [list $x $y [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        }
      }
    }
  }
  return $found
}

# a pin's Metal1 rectangles for a master placed at a location in an orientation
proc pin_rects {master pin x y orient} {
  set width [$master getWidth]
  set height [$master getHeight]
  set rects {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set bx0 [$box xMin]
      set bx1 [$box xMax]
      set by0 [$box yMin]
      set by1 [$box yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $bx1}] [expr {$width - $bx0}]] bx0 bx1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1
      }
      lappend rects [list [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
    }
  }
  return $rects
}

proc inside {box rects} {
  lassign $box x0 y0 x1 y1
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    if {$x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1} {
      return 1
    }
  }
  return 0
}

set input_net [[$inst findITerm A] getNet]
set output_net [[$inst findITerm X] getNet]
set input_steps [wire_steps [$input_net getWire]]
set output_steps [wire_steps [$output_net getWire]]
set cell_box [$inst getBBox]
set cell [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
set input_landings [landings $input_steps $cell]
set output_landings [landings $output_steps $cell]
if {[llength $input_landings] != 1 || [llength $output_landings] != 1} {
  error "eco_trunk_balance: [$inst getName] has [llength $input_landings] input and [llength $output_landings]\
    output landings, not one each"
}
lassign [lindex $input_landings 0] input_x input_y
set input_pad [lrange [lindex $input_landings 0] 2 5]
set output_pad [lrange [lindex $output_landings 0] 2 5]

# a site for the smaller cell whose output pin holds the output landing
# Fillers go first, so any cell left on a candidate site is a real one.
remove_fillers
set row_y [$cell_box yMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set orient [$inst getOrient]
set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
set new_width [$new_master getWidth]
set new_height [$new_master getHeight]
set chosen ""
for {set step 0} {$step <= 40} {incr step} {
  foreach sign {1 -1} {
    set x [expr {[$cell_box xMin] + $sign * $step * $site_width}]
    foreach candidate [list $orient $flipped] {
      if {![inside $output_pad [pin_rects $new_master X $x $row_y $candidate]]} {
        continue
      }
      set free 1
      foreach other [$block getInsts] {
        if {$other eq $inst} {
          continue
        }
        set box [$other getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $new_width && [$box yMax] > $row_y
            && [$box yMin] < $row_y + $new_height} {
          set free 0
          break
        }
      }
      if {$free} {
        set chosen [list $x $candidate]
        break
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen ne ""} {
    break
  }
}
if {$chosen eq ""} {
  error "eco_trunk_balance: no free site for $best_master under the output landing of [$inst getName]"
}
lassign $chosen new_x new_orient

# the input landing's new place: on the input pin, on the same row of the input wire, on a Metal2 track
set input_rects [pin_rects $new_master A $new_x $row_y $new_orient]
set pad_x0 [expr {[lindex $input_pad 0] - $input_x}]
set pad_x1 [expr {[lindex $input_pad 2] - $input_x}]
set tracks [[$block findTrackGrid [$tech findLayer Metal2]] getGridX]
set target ""
foreach track $tracks {
  set moved [list [expr {$track + $pad_x0}] [lindex $input_pad 1] [expr {$track + $pad_x1}] [lindex $input_pad 3]]
  if {[inside $moved $input_rects]} {
    set target $track
    break
  }
}
if {$target eq ""} {
  error "eco_trunk_balance: no Metal2 track puts the input landing of [$inst getName] on the new pin"
}

# the input net's segments that end at the landing must run along its row, so that moving the end only
# lengthens or shortens them
set x ""
set y ""
set moved_steps {}
set top_layer ""
set stretch_low $target
set stretch_high $target
foreach step $input_steps {
  switch -- [lindex $step 0] {
    path {
      set layer [lindex $step 1]
      set start 1
    }
    point {
      lassign $step - px py ext
      if {$px == $input_x && $py == $input_y} {
        set step [list point $target $py $ext]
      }
      if {!$start && ($x == $input_x && $y == $input_y || $px == $input_x && $py == $input_y)} {
        if {$py != $y} {
          error "eco_trunk_balance: a segment of [$input_net getName] on [$layer getName] leaves the input landing\
            across its row"
        }
        set top_layer $layer
        set stretch_low [expr {min($stretch_low, $x, $px)}]
        set stretch_high [expr {max($stretch_high, $x, $px)}]
      }
      set x $px
      set y $py
      set start 0
    }
  }
  lappend moved_steps $step
}
if {$top_layer eq ""} {
  error "eco_trunk_balance: no segment of [$input_net getName] ends at the input landing"
}

# new metal: the lengthened part of the top-layer segment and the via stack at its new place
# Each must keep the layer's spacing from every other net's shape, and the lengthened segment the trunk rule's
# double spacing. Shapes that run past the old landing as well keep their distance, since the row stays.
set new_boxes {}
set half_width [$top_layer getWidth]
if {$target < $input_x} {
  lappend new_boxes [list [$top_layer getName] [expr {$target - $half_width}] [expr {$input_y - $half_width}] \
    [expr {$input_x + $half_width}] [expr {$input_y + $half_width}] [expr {2 * [$top_layer getSpacing]}]]
} elseif {$target > $input_x} {
  lappend new_boxes [list [$top_layer getName] [expr {$input_x - $half_width}] [expr {$input_y - $half_width}] \
    [expr {$target + $half_width}] [expr {$input_y + $half_width}] [expr {2 * [$top_layer getSpacing]}]]
}
set x ""
set y ""
foreach step $input_steps {
  switch -- [lindex $step 0] {
    point {
      set x [lindex $step 1]
      set y [lindex $step 2]
    }
    via {
      if {$x != $input_x || $y != $input_y} {
        continue
      }
      foreach box [[lindex $step 1] getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        lappend new_boxes [list [$layer getName] [expr {$target + [$box xMin]}] [expr {$input_y + [$box yMin]}] \
          [expr {$target + [$box xMax]}] [expr {$input_y + [$box yMax]}] [$layer getSpacing]]
      }
    }
  }
}

proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
  set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
  return [expr {hypot($dx, $dy)}]
}

# every other net's routing shapes near the new metal, as layer and box
set reach [expr {4 * [$top_layer getSpacing] + 2 * $half_width}]
set search_x0 [expr {min($target, $input_x) - $reach}]
set search_x1 [expr {max($target, $input_x) + $reach}]
set search_y0 [expr {$input_y - $reach}]
set search_y1 [expr {$input_y + $reach}]
proc near_search {x0 y0 x1 y1} {
  upvar search_x0 sx0 search_y0 sy0 search_x1 sx1 search_y1 sy1
  return [expr {$x1 >= $sx0 && $x0 <= $sx1 && $y1 >= $sy0 && $y0 <= $sy1}]
}
proc via_layer_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}
set foreign {}
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {$net eq $input_net} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![near_search [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_box [$via getBBox]
          foreach entry [via_layer_boxes $via [expr {[$shape xMin] - [$via_box xMin]}] \
              [expr {[$shape yMin] - [$via_box yMin]}]] {
            lappend foreign [list [$net getName] {*}$entry]
          }
        } else {
          lappend foreign [list [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![near_search [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set via_box [$via getBBox]
        foreach entry [via_layer_boxes $via [expr {[$sbox xMin] - [$via_box xMin]}] \
            [expr {[$sbox yMin] - [$via_box yMin]}]] {
          lappend foreign [list [$net getName] {*}$entry]
        }
      } else {
        lappend foreign [list [$net getName] [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] \
          [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set hits 0
foreach new $new_boxes {
  lassign $new layer x0 y0 x1 y1 spacing
  foreach entry $foreign {
    lassign $entry name other_layer fx0 fy0 fx1 fy1
    if {$other_layer ne $layer} {
      continue
    }
    set gap [box_gap [list $x0 $y0 $x1 $y1] [list $fx0 $fy0 $fx1 $fy1]]
    if {$gap < $spacing} {
      puts "eco_trunk_balance: $name on $layer at ($fx0 $fy0 $fx1 $fy1) lies [expr {$gap / double($dbu)}] um from\
        new metal at ($x0 $y0 $x1 $y1), under [expr {$spacing / double($dbu)}] um"
      incr hits
    }
  }
}
puts "eco_trunk_balance: [llength $new_boxes] new shapes, [llength $foreign] shapes of other nets near them, $hits too close"
if {$hits} {
  error "eco_trunk_balance: $hits shapes of other nets too close to the moved landing"
}

# the smaller cell and the moved landing
foreach object [list $inst $input_net $output_net] {
  $object setDoNotTouch 0
}
$inst swapMaster $new_master
$inst setOrient $new_orient
$inst setLocation $new_x $row_y
write_steps $input_net $moved_steps
foreach object [list $inst $input_net $output_net] {
  $object setDoNotTouch 1
}
puts [format "eco_trunk_balance: %s at (%.2f %.2f) %s; input landing moved from x %.2f to %.2f on %s" [$inst getName] \
  [expr {$new_x / double($dbu)}] [expr {$row_y / double($dbu)}] $new_orient [expr {$input_x / double($dbu)}] \
  [expr {$target / double($dbu)}] [$top_layer getName]]

# the copy must equal the original but for the moved landing
set check [wire_steps [$input_net getWire]]
if {[llength $check] != [llength $moved_steps]} {
  error "eco_trunk_balance: [$input_net getName] has [llength $check] wire steps, [llength $moved_steps] written"
}
foreach written $moved_steps read $check {
  set same [expr {$written eq $read}]
  if {!$same} {
    error "eco_trunk_balance: [$input_net getName] wire step '$read' where '$written' was written"
  }
}
set after [pin_arrivals $clock_pins]
puts [format "eco_trunk_balance: pin arrivals %s ns, range %.3f ns (was %.3f)" [format_arrivals $after] [arrival_range $after] \
  $before]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "eco_trunk_balance: [check_antennas] antenna violations"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
