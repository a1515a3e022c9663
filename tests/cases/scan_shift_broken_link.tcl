# one link of a top-level chain cut: a flop's scan input is moved from the flop before it to the one before that
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend candidates [$inst getName]
  }
}

proc scan_driver {inst} {
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set cut 0
foreach name [lrange [lsort $candidates] 1000 end] {
  set inst [$block findInst $name]
  set before [scan_driver $inst]
  if {$before eq "NULL" || [scan_driver $before] eq "NULL"} {
    continue
  }
  set skip_net [[$before findITerm SCD] getNet]
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $skip_net
  puts "scan input of $name moved past [$before getName]"
  set cut 1
  break
}
if {!$cut} {
  error "no chain link to cut"
}
