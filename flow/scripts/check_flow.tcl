source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set problems 0

proc problem {text} {
  upvar #0 problems problems
  incr problems
  puts "CHECK FAIL: $text"
}

# constraints as written, read afresh
# The flow's own SDC copies are written by the timer, which drops what matched nothing, so the project's file
# is read here and every warning it raises counts.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    problem "constraint: $line"
  }
}

# endpoints and clocks
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [utl::teeStringEnd]
foreach line [split $setup_report "\n"] {
  if {[regexp {Warning: (.*)} $line -> text]} {
    problem "timing setup: $text"
  }
}

# macros: placed, fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    problem "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    problem "macro $name reaches outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    problem "macro $name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$inst getId] < [$other getId]
        && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      problem "macro $name overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin on its net, the grids whole, and a via from the grid onto each memory supply
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        problem "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  problem "[expr {$unconnected - 10}] more supply pins are not on their nets"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    utl::teeStringBegin
    set status [catch {check_power_grid -net [$net getName] -floorplanning} result]
    set grid_report [utl::teeStringEnd]
    if {$status != 0 || [string match {*WARNING*} $grid_report]} {
      problem "grid of [$net getName]: [string trim "$result $grid_report"]"
    }
  }
}
# A memory's supply pins are Metal4 stripes, so each pin needs a via that lands on one of its shapes.
set pin_shapes {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      foreach geometry [$iterm getGeometries] {
        set rect [lindex $geometry 1]
        dict lappend pin_shapes $iterm [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}
set reached {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
            || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {![dict exists $pin_shapes $iterm] || [$iterm getNet] ne $net || [dict exists $reached $iterm]} {
            continue
          }
          foreach rect [dict get $pin_shapes $iterm] {
            lassign $rect x0 y0 x1 y1
            if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
              dict set reached $iterm 1
              break
            }
          }
        }
      }
    }
  }
}
dict for {iterm shapes} $pin_shapes {
  if {![dict exists $reached $iterm]} {
    problem "supply pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no via from the grid"
  }
}

if {$problems > 0} {
  puts "check_flow: $problems problems"
  exit 1
}
puts "check_flow: clean"
