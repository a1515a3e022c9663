# 25 buffers ahead of the scan input of a ring port register, one more than the chain search follows
set block [ord::get_db_block]
set engine_east [[[$block findInst u_engine3] getBBox] xMax]
set scan_in NULL
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [lindex [$inst getLocation] 0] > $engine_east} {
    set scan_in $pin
    break
  }
}
if {$scan_in eq "NULL"} {
  error "no scan flop east of u_engine3"
}

set master [[ord::get_db] findMaster sg13g2_buf_1]
lassign [[$scan_in getInst] getLocation] x y
set net [$scan_in getNet]
$scan_in disconnect
for {set k 0} {$k < 25} {incr k} {
  set buffer [odb::dbInst_create $block $master long_hop_$k]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block long_hop_$k]
  [$buffer findITerm X] connect $net
}
$scan_in connect $net
