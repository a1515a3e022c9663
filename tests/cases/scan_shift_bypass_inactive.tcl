# the test-mode arm of the reset synchronizer's bypass tied high, so that test_mode passes 1 instead of rst_n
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
  if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    continue
  }
  set synchronized [[$inst findITerm A0] getNet]
  if {$synchronized eq "NULL"} {
    continue
  }
  foreach iterm [$synchronized getITerms] {
    if {[$iterm isOutputSignal] && [string match *reset*.stage2* [[$iterm getInst] getName]]} {
      [$inst findITerm A1] disconnect
      [$inst findITerm A1] connect $high
      puts "bypass input of [$inst getName] moved onto [$high getName]"
      incr moved
      break
    }
  }
}
if {$moved != 1} {
  error "expected one reset bypass, found $moved"
}
