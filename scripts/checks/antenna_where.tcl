# instances and input nets under the gates that the antenna report lists
# CHECK_ODB is the level's final database, CHECK_PARTITION_ODB the partition's (top only), CHECK_GATES the
# report's list of gate centres in um. A gate inside a partition is looked up in the partition's database.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_at {block x y} {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        return $inst
      }
    }
  }
  return ""
}

proc describe {inst prefix} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets "[[$iterm getMTerm] getName]=$prefix[[$iterm getNet] getName]"
    }
  }
  return "$prefix[$inst getName] ([[$inst getMaster] getName]) inputs [join $nets {, }]"
}

# the partition's block, read into a second database
set partition_block ""
if {[info exists ::env(CHECK_PARTITION_ODB)] && $::env(CHECK_PARTITION_ODB) ne ""} {
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $::env(CHECK_PARTITION_ODB)
  set partition_block [[$partition_db getChip] getBlock]
}

set handle [open $::env(CHECK_GATES)]
while {[gets $handle line] >= 0} {
  lassign $line gx gy first ratio
  set x [expr {round($gx * $dbu)}]
  set y [expr {round($gy * $dbu)}]
  set inst [inst_at $block $x $y]
  if {$inst eq ""} {
    puts "gate ($gx, $gy) $first $ratio: no instance"
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] && $partition_block ne "" && [$master getName] eq [$partition_block getName]} {
    # into the partition's coordinates
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set lx [expr {$x - [$box xMin]}]
    set ly [expr {$y - [$box yMin]}]
    switch [$inst getOrient] {
      R0 {}
      MX {set ly [expr {$height - $ly}]}
      MY {set lx [expr {$width - $lx}]}
      R180 {set lx [expr {$width - $lx}]; set ly [expr {$height - $ly}]}
      default {error "antenna_where: orientation [$inst getOrient] of [$inst getName]"}
    }
    set inner [inst_at $partition_block $lx $ly]
    if {$inner eq ""} {
      puts "gate ($gx, $gy) $first $ratio: inside [$inst getName], no instance"
    } else {
      puts "gate ($gx, $gy) $first $ratio: [describe $inner [$inst getName]/]"
    }
  } else {
    puts "gate ($gx, $gy) $first $ratio: [describe $inst {}]"
  }
}
close $handle
