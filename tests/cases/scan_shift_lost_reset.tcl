# the reset pin of the loop-state unit's state_pending flop moved onto a tiehi net
set block [ord::get_db_block]
set high NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
    set high [[$inst findITerm L_HI] getNet]
    break
  }
}
if {$high eq "NULL"} {
  error "no tiehi cell"
}
set moved 0
foreach inst [$block getInsts] {
  if {[string match {u_loop_state.state_pending$*} [$inst getName]]} {
    [$inst findITerm RESET_B] disconnect
    [$inst findITerm RESET_B] connect $high
    puts "reset pin of [$inst getName] moved onto [$high getName]"
    incr moved
  }
}
if {$moved != 1} {
  error "expected one state_pending flop, found $moved"
}
