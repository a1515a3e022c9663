# diodes at the inputs of hardened blocks
# An SRAM's own wire behind an input pin takes up to 41% of the kit's cumulative antenna ratio (its abstract's
# ANTENNAPARTIALMETALAREA over ANTENNAGATEAREA), and a partition's abstract carries no antenna figures at all,
# so the router's antenna check sees neither. Each input of a hardened block gets a diode just outside the
# block beside its pin, where the shortest wire joins the two on the lowest metal. Left out are nets that only
# tie cells drive, since the flow puts a tie cell beside each pin that it drives, the clock trunk's nets, which
# keep their rule and have antenna rounds of their own, and the links between neighbouring partitions. A link
# joins one partition's output pin to the facing input pin across the 14.88 um gap, so its wire at this level is
# short and its driver joins it from below. With diodes on them the gaps took some 180 more cells each, detailed
# placement moved cells up to 225 um, and global route's overflow grew past 100,000 by its 30th extra iteration.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set halo 0
if {[info exists ::env(MACRO_PLACE_HALO)]} {
  set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
}
set core [$block getCoreArea]

proc partition_link {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock] || [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc tie_driven {net} {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    incr drivers
    if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [expr {$drivers > 0 && [llength [$net getBTerms]] == 0}]
}

set added 0
set skipped_tie 0
set skipped_trunk 0
set skipped_link 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inst_added 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr skipped_trunk
      continue
    }
    if {[partition_link $net]} {
      incr skipped_link
      continue
    }
    if {[tie_driven $net]} {
      incr skipped_tie
      continue
    }
    # the block's edge nearest the pin, and a spot just outside it
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edges [list \
      [list [expr {$px - [$box xMin]}] west] [list [expr {[$box xMax] - $px}] east] \
      [list [expr {$py - [$box yMin]}] south] [list [expr {[$box yMax] - $py}] north]]
    set edge [lindex [lsort -integer -index 0 $edges] 0 1]
    switch $edge {
      west {
        set x [expr {[$box xMin] - $halo - $diode_width}]
        set y [expr {$py - $diode_height / 2}]
      }
      east {
        set x [expr {[$box xMax] + $halo}]
        set y [expr {$py - $diode_height / 2}]
      }
      south {
        set x [expr {$px - $diode_width / 2}]
        set y [expr {[$box yMin] - $halo - $diode_height}]
      }
      north {
        set x [expr {$px - $diode_width / 2}]
        set y [expr {[$box yMax] + $halo}]
      }
    }
    set x [expr {max([$core xMin], min($x, [$core xMax] - $diode_width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $diode_height))}]
    set diode [odb::dbInst_create $block $diode_master "block_diode_$added"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
    incr inst_added
  }
  puts "block diodes: [$inst getName] ([[$inst getMaster] getName]): $inst_added"
}
global_connect
detailed_placement
check_placement
puts "block diodes: $added; left out: $skipped_tie nets driven by tie cells, $skipped_trunk clock trunk nets,\
  $skipped_link links between partitions"
