# clock_trunk_rule runs after the tree is built, in the session that routes

# A trunk net lies above the last buffer level. It drives only buffers,
# inverters, clock gates and the clock pins of hardened partitions, whose own
# trees continue inside. A net that reaches a register, a latch, an SRAM, a
# data pin or a port is a leaf net and keeps the default rule. A clock gate is
# known by its clock pin, which Liberty marks as a clock but not as a
# register's clock.
proc clock_trunk_nets {} {
  set trunk {}
  foreach net [sta::find_all_clk_nets] {
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        if {[string match RM_IHPSG13_* [$master getName]]} {
          set leaf 1
        }
        continue
      }
      # with several corners loaded each master has one cell in each library
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell eq ""} {
        set leaf 1
        continue
      }
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        continue
      }
      set pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
      if {$pin eq "" || ![get_property $pin is_clock] || [get_property $pin is_register_clock]} {
        set leaf 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set leaf 1
      }
    }
    if {$loads > 0 && !$leaf} {
      lappend trunk $net
    }
  }
  return $trunk
}

proc clock_trunk_rule {} {
  set block [ord::get_db_block]

  # double width and spacing
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    create_ndr -name clock_trunk \
      -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
      -spacing {Metal4:Metal5 *2}
    set rule [$block findNonDefaultRule clock_trunk]
  }
  set trunk [clock_trunk_nets]
  foreach net $trunk {
    $net setNonDefaultRule $rule
  }
  puts "clock trunk rule on [llength $trunk] nets"

  # Metal4 and Metal5 only
  # The global router applies this range to clock nets without register
  # loads, which are the trunk nets.
  set_routing_layers -clock Metal4-Metal5

  # Metal4 is closed over each SRAM, except for a band along both edges where
  # its pins and the router's access to them lie.
  set margin 10.0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set bottom [expr {[ord::dbu_to_microns [$box yMin]] + $margin}]
    set top [expr {[ord::dbu_to_microns [$box yMax]] - $margin}]
    set_global_routing_region_adjustment [list $left $bottom $right $top] -layer Metal4 -adjustment 1.0
  }
}
