# the lockup latch of chain 17 taken out, so the first ring-domain flop takes the last core-domain flop directly
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1"} {
    continue
  }
  set input [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  incr removed
}
if {$removed != 1} {
  error "expected one lockup latch, found $removed"
}
puts "lockup latch removed"
