set block [ord::get_db_block]

# band members that placement added
# Buffers that timing-driven placement keeps belong to no group, so the fence pushed those of the lanes out of
# the band, and their nets crossed the memory stack. Each is moved to the middle of the cells that it connects,
# or to the nearest point of the band's box nearest to it.
foreach region [$block getRegions] {
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set member 0
    foreach pattern $::env(MAC_BAND_MODULES) {
      if {[string match $pattern [$inst getName]]} {
        set member 1
        break
      }
    }
    if {!$member} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && ![[$other_inst getMaster] isBlock]} {
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {!$count} {
      continue
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set best ""
    foreach box [$region getBoundaries] {
      set x [expr {min(max($centre_x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($centre_y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set place [list $x $y]
      }
    }
    $inst setLocation {*}$place
    incr moved
  }
  puts "[$region getName]: $moved added cells moved into the band"
}

# band fence off
# Buffers that repair and the tree add later join no group either, and the legaliser would push them out of an
# exclusive fence, away from the logic that they serve.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source $::env(SCAN_STITCH_TCL)
