# Trunk wires at the rule's width up to the partitions' clock pins
# The detailed router draws a trunk net at its rule's width except near a pin, where it falls back to the
# layer's default width. At the top the last 1.7 um ahead of each partition's clk pin came out 0.2 um wide, which
# is beyond the pin access that the trunk rule allows (release 1.6, 4 nets). Each default-width segment of a
# trunk net that does not lie within the pin access of one of the net's pins is drawn again here at the rule's
# width, up to 0.5 um from the pin's cell.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_trunk.odb 5_1_grt.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set access [expr {round(1.0 * $dbu)}]
set keep [expr {round(0.5 * $dbu)}]

# the wire's paths, read from its encoding
# The router writes every segment, via and rectangle as a path of its own, which starts with the opcode 0 (the
# layer's id), may carry the rule (3), and gives its first point by x (4) and y (5) and each further point by
# the one coordinate that changes. The flag 0x80 on a coordinate means that an extension follows as an operand
# (11). The encoder adds the closing words (12 and 16) by itself. Any other opcode stops the script, since the
# wire would not be written back as it was.
proc wire_paths {wire} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set net [$wire getNet]
  set length [$wire length]
  set paths {}
  set path {}
  set x ""
  set y ""
  for {set index 0} {$index < $length} {incr index} {
    set word [$wire getOpcode $index]
    set opcode [expr {$word & 0x1F}]
    set data [$wire getData $index]
    set ext ""
    if {$opcode in {4 5} && ($word & 0x80)} {
      incr index
      if {$index >= $length || ([$wire getOpcode $index] & 0x1F) != 11} {
        error "trunk_widen: [$net getName] has a coordinate without its extension at word $index"
      }
      set ext [$wire getData $index]
    }
    switch -- $opcode {
      0 {
        if {[dict size $path]} {
          lappend paths $path
        }
        if {($word & 0xE0) != 0x60} {
          error "trunk_widen: [$net getName] has a path that is not ROUTED at word $index"
        }
        set path [dict create layer [odb::dbTechLayer_getTechLayer $tech $data] rule NULL points {} items {}]
        set x ""
        set y ""
      }
      3 {
        set rule [[$net getNonDefaultRule] getLayerRule [dict get $path layer]]
        if {$rule eq "NULL" || [$rule getId] != $data} {
          error "trunk_widen: [$net getName] has a path under a rule other than its own at word $index"
        }
        dict set path rule $rule
      }
      4 - 5 {
        if {$opcode == 4} {
          set x $data
        } else {
          set y $data
        }
        if {$x ne "" && $y ne "" && !($opcode == 4 && [llength [dict get $path points]] == 0)} {
          dict lappend path points [list $x $y $ext]
        } elseif {$ext ne ""} {
          error "trunk_widen: [$net getName] has an extension on a first x at word $index"
        }
      }
      7 {
        dict lappend path items [list via [odb::dbVia_getVia $block $data]]
      }
      8 {
        dict lappend path items [list via [odb::dbTechVia_getTechVia $tech $data]]
      }
      14 {
        set offsets [list $data]
        for {set word 1} {$word <= 3} {incr word} {
          if {([$wire getOpcode [expr {$index + $word}]] & 0x1F) != 11} {
            error "trunk_widen: a rectangle of [$net getName] at word $index lacks its offsets"
          }
          lappend offsets [$wire getData [expr {$index + $word}]]
        }
        incr index 3
        dict lappend path items [list rect $offsets]
      }
      12 - 16 {
        if {$data != 0} {
          error "trunk_widen: [$net getName] has a coloured shape at word $index"
        }
      }
      default {
        error "trunk_widen: [$net getName] has the opcode $opcode at word $index"
      }
    }
  }
  if {[dict size $path]} {
    lappend paths $path
  }
  return $paths
}

proc write_paths {wire paths} {
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    if {[dict get $path rule] eq "NULL"} {
      $encoder newPath [dict get $path layer] ROUTED
    } else {
      $encoder newPath [dict get $path layer] ROUTED [dict get $path rule]
    }
    foreach point [dict get $path points] {
      lassign $point x y ext
      if {$ext eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $ext
      }
    }
    foreach item [dict get $path items] {
      lassign $item kind value
      if {$kind eq "via"} {
        if {[string match *dbTechVia* $value]} {
          $encoder addTechVia $value
        } else {
          $encoder addVia $value
        }
      } else {
        $encoder addRect {*}$value
      }
    }
  }
  $encoder end
}

proc encoding {wire} {
  set words {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return $words
}

# box of a two-point segment at a width
proc segment_box {path width} {
  lassign [dict get $path points] first last
  set half [expr {$width / 2}]
  lassign $first x0 y0 e0
  lassign $last x1 y1 e1
  if {$e0 eq ""} {
    set e0 $half
  }
  if {$e1 eq ""} {
    set e1 $half
  }
  if {$x0 == $x1} {
    if {$y0 > $y1} {
      lassign [list $y1 $y0 $e1 $e0] y0 y1 e0 e1
    }
    return [list [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x0 + $half}] [expr {$y1 + $e1}]]
  }
  if {$x0 > $x1} {
    lassign [list $x1 $x0 $e1 $e0] x0 x1 e0 e1
  }
  return [list [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y0 + $half}]]
}

proc within {box outer} {
  lassign $box x0 y0 x1 y1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1}]
}

proc bloat {box amount} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

proc overlaps {box outer} {
  lassign $box x0 y0 x1 y1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# a default-width segment at the rule's width, or split where it runs into a pin's keep-out
# Each pin has a keep-out: its cell's outline grown by keep, within the pin's access box. A wire of the rule's
# width stays out of it, so that it keeps at least the rule's spacing from the cell (the partition's obstruction
# runs to its edge). A segment that runs into the keep-out is split where its wide part's box meets it, and its
# narrow part must then lie within the pin's access box.
proc widen {path rule pins} {
  global keep
  if {[$rule getSpacing] > $keep} {
    error "trunk_widen: the keep-out is narrower than the rule's spacing on [[dict get $path layer] getName]"
  }
  set width [[dict get $path layer] getWidth]
  set rule_half [expr {[$rule getWidth] / 2}]
  set wide [dict replace $path rule $rule]
  foreach pin $pins {
    if {[within [segment_box $path $width] [lindex $pin 1]]} {
      return [list $path]
    }
  }
  foreach pin $pins {
    lassign $pin box reach zone
    if {![overlaps [segment_box $wide [$rule getWidth]] $zone]} {
      continue
    }
    lassign [dict get $path points] first last
    if {[inside {*}[lrange $first 0 1] $zone]} {
      lassign [list $last $first] first last
    }
    lassign $first x0 y0
    lassign $last x1 y1
    if {[inside $x0 $y0 $zone] || ![inside $x1 $y1 $zone]} {
      error "trunk_widen: a segment from ($x0, $y0) to ($x1, $y1) passes a pin's keep-out without ending in it"
    }
    lassign $zone zx0 zy0 zx1 zy1
    if {$x0 == $x1} {
      set split [list $x0 [expr {$y0 < $zy0 ? $zy0 - $rule_half : $zy1 + $rule_half}] ""]
    } else {
      set split [list [expr {$x0 < $zx0 ? $zx0 - $rule_half : $zx1 + $rule_half}] $y0 ""]
    }
    set outer [dict replace $wide points [list $first $split]]
    set inner [dict replace $path points [list $split $last]]
    if {![within [segment_box $inner $width] $reach]} {
      error "trunk_widen: the narrow end of a segment at ($x1, $y1) lies beyond the pin's access box"
    }
    return [list $outer $inner]
  }
  return [list $wide]
}

set keeper [odb::dbNet_create $block trunk_widen_keeper]
set checked 0
set widened 0
set split 0
set nets {}
foreach net [$block getNets] {
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set paths [wire_paths $wire]

  # The paths written back unchanged must give the same encoding, or the reading above missed something.
  set scratch [odb::dbWire_create $keeper]
  write_paths $scratch $paths
  if {[encoding $scratch] ne [encoding $wire]} {
    error "trunk_widen: [$net getName] does not encode back as it was read"
  }
  odb::dbWire_destroy $scratch
  incr checked

  # each pin's box, access box and keep-out
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set cell [[$iterm getInst] getBBox]
    set cell [bloat [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] $keep]
    set reach [bloat $box $access]
    set zone [list [expr {max([lindex $cell 0], [lindex $reach 0])}] [expr {max([lindex $cell 1], [lindex $reach 1])}] \
      [expr {min([lindex $cell 2], [lindex $reach 2])}] [expr {min([lindex $cell 3], [lindex $reach 3])}]]
    lappend pins [list $box $reach $zone]
  }
  set drawn {}
  set changed 0
  foreach path $paths {
    set rule [$ndr getLayerRule [dict get $path layer]]
    if {[dict get $path rule] ne "NULL" || $rule eq "NULL" || [llength [dict get $path items]] > 0} {
      lappend drawn $path
      continue
    }
    if {[llength [dict get $path points]] != 2} {
      error "trunk_widen: [$net getName] has a default-width path of [llength [dict get $path points]] points"
    }
    set parts [widen $path $rule $pins]
    if {[llength $parts] == 2} {
      incr split
      incr changed
    } elseif {[dict get [lindex $parts 0] rule] ne "NULL"} {
      incr widened
      incr changed
    }
    lappend drawn {*}$parts
  }
  if {$changed} {
    odb::dbWire_destroy $wire
    write_paths [odb::dbWire_create $net] $drawn
    lappend nets [$net getName]
  }
}
odb::dbNet_destroy $keeper
puts "trunk_widen: $checked trunk wires read back exactly; $widened segments widened and $split split at a pin,\
  on [llength $nets] nets: [lrange $nets 0 19]"

orfs_write_db $::env(RESULTS_DIR)/5_2_trunk.odb
