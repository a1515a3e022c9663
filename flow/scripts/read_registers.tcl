set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_llx [[$block getCoreArea] xMin]
set core_lly [[$block getCoreArea] yMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($::env(READ_REGISTER_HALO) * $dbu)}]

# read registers at their SRAM's pins
# Each flop that takes an SRAM output on its data pin is fixed just outside the macro's keep-out, in line with
# that pin, for global placement. Left to the placer they gathered with their logic, up to 780 um along the
# loop-state memory from their pins, and the output nets loaded the macro with 89 fF against its 64 fF limit
# (run p14). The registers are released again after global placement. Pins stand closer than a flop is wide, so
# the registers of one SRAM alternate between two rows.
set ::held_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set pin_box [$iterm getBBox]
      lappend outputs [list $iterm [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    }
  }
  set row 0
  foreach output [lsort -integer -index 1 $outputs] {
    lassign $output iterm pin_x
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {$flop eq $inst || [$load getIoType] ne "INPUT" || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      if {$pins_up} {
        set y [expr {[$box yMax] + $halo}]
        set y [expr {$core_lly + (int(ceil(($y - $core_lly) / double($row_height))) + $row % 2) * $row_height}]
      } else {
        set y [expr {[$box yMin] - $halo - $row_height}]
        set y [expr {$core_lly + (int(floor(($y - $core_lly) / double($row_height))) - $row % 2) * $row_height}]
      }
      set x [expr {$pin_x - [[$flop getMaster] getWidth] / 2}]
      set x [expr {$core_llx + int(round(($x - $core_llx) / double($site_width))) * $site_width}]
      $flop setLocation $x $y
      incr row
      $flop setPlacementStatus FIRM
      lappend ::held_registers $flop
    }
  }
}
puts "read registers: [llength $::held_registers] fixed at their SRAM pins"

# ring-domain registers at the ring pins
# The ring node's registers on ring_clk, its port registers and synchronizers among them, are fixed in the column
# east of u_engine3, one a row upward from the channel, for global placement. Left to the placer they stood in
# the hub, 4.4 mm from the ring pins (run p14). The long wires are then the crossing's held signals, which the
# constraints bound to one core period, and not the ports'.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_flops {}
foreach iterm [$ring_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$gated getIoType] eq "INPUT"} {
        lappend ring_flops [$gated getInst]
      }
    }
  } else {
    lappend ring_flops $inst
  }
}
set engine3 [[$block findInst u_engine3] getBBox]
set column_x [expr {[$engine3 xMax] + $halo}]
set y [expr {$core_lly + int(ceil(([$engine3 yMin] - $core_lly) / double($row_height))) * $row_height}]
foreach flop [lsort -unique $ring_flops] {
  set x [expr {$core_llx + int(ceil(($column_x - $core_llx) / double($site_width))) * $site_width}]
  if {$x + [[$flop getMaster] getWidth] > [[$block getCoreArea] xMax] || $y + $row_height > [$engine3 yMax]} {
    error "ring register [$flop getName] does not fit in the column east of u_engine3"
  }
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  lappend ::held_registers $flop
  set y [expr {$y + $row_height}]
}
puts "ring registers: [llength [lsort -unique $ring_flops]] fixed east of u_engine3"
