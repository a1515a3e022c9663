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
set ::read_registers {}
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
      lappend ::read_registers $flop
    }
  }
}
puts "read registers: [llength $::read_registers] fixed at their SRAM pins"

# write-data registers of the listed SRAMs
# The flops that drive a listed SRAM's A_DIN pins stand two rows further out than its read registers, in line
# with their pins and alternating between two rows as well. Left to the placer, those of u_loopstate stood
# 356 um from their pins on average and up to 759 um (release 1.7). A data pin driven by logic keeps its
# driver where the placer puts it.
set ::write_registers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(WRITE_REGISTER_MACROS) [lindex [split [$inst getName] ./] 0]] < 0 ||
      ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DIN* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set pin_box [$iterm getBBox]
      lappend inputs [list $iterm [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    }
  }
  set row 0
  set logic 0
  foreach input [lsort -integer -index 1 $inputs] {
    lassign $input iterm pin_x
    set flop NULL
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set flop [$driver getInst]
      }
    }
    if {$flop eq "NULL" || ![[$flop getMaster] isSequential]} {
      incr logic
      continue
    }
    if {$pins_up} {
      set y [expr {[$box yMax] + $halo}]
      set y [expr {$core_lly + (int(ceil(($y - $core_lly) / double($row_height))) + 2 + $row % 2) * $row_height}]
    } else {
      set y [expr {[$box yMin] - $halo - $row_height}]
      set y [expr {$core_lly + (int(floor(($y - $core_lly) / double($row_height))) - 2 - $row % 2) * $row_height}]
    }
    set x [expr {$pin_x - [[$flop getMaster] getWidth] / 2}]
    set x [expr {$core_llx + int(round(($x - $core_llx) / double($site_width))) * $site_width}]
    $flop setLocation $x $y
    incr row
    $flop setPlacementStatus FIRM
    lappend ::write_registers $flop
  }
  puts "write registers: $row of [$inst getName] fixed at its data pins, $logic data pins driven by logic"
}

source $::env(RING_PORTS_TCL)
