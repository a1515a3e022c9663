set eco_block [ord::get_db_block]
set eco_added {}
set eco_removed {}
set eco_renamed {}
set eco_touched [dict create]
set eco_count 0

# functions of the kit's combinational cells
# Read from the slow Liberty: each single-output cell's function as a Tcl expression of $value(PIN).
proc read_cell_functions {path} {
  set file [open $path]
  set cell ""
  set pin ""
  set direction ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      set ::cell_inputs($cell) {}
      set ::cell_outputs($cell) {}
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*direction\s*:\s*"?(input|output)"?} $line -> direction]} {
      if {$direction eq "input"} {
        lappend ::cell_inputs($cell) $pin
      } else {
        lappend ::cell_outputs($cell) $pin
      }
    } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)} function
      set ::cell_expression($cell,$pin) [string map {* && + ||} $function]
    }
  }
  close $file
  foreach cell [array names ::cell_outputs] {
    set output [lindex $::cell_outputs($cell) 0]
    if {[llength $::cell_outputs($cell)] != 1 || ![info exists ::cell_expression($cell,$output)]
        || [string match {*IQ*} $::cell_expression($cell,$output)]
        || [string match {*int_GATE*} $::cell_expression($cell,$output)]} {
      unset -nocomplain ::cell_inputs($cell)
      continue
    }
    set ::cell_function($cell) $::cell_expression($cell,$output)
  }
}

proc combinational {master} {
  return [info exists ::cell_function($master)]
}

proc cell_value {master values} {
  array set value $values
  return [expr $::cell_function($master)]
}

# the cell's output over every value of its free inputs, the fixed ones held
proc cell_table {master fixed} {
  set free {}
  foreach pin $::cell_inputs($master) {
    if {![dict exists $fixed $pin]} {
      lappend free $pin
    }
  }
  set table {}
  for {set index 0} {$index < (1 << [llength $free])} {incr index} {
    set values $fixed
    for {set bit 0} {$bit < [llength $free]} {incr bit} {
      dict set values [lindex $free $bit] [expr {($index >> $bit) & 1}]
    }
    lappend table [cell_value $master $values]
  }
  return [list $free $table]
}

# 0 or 1 where the fixed inputs decide the output, else empty
proc constant_output {master fixed} {
  lassign [cell_table $master $fixed] free table
  if {[lsort -unique $table] eq {0}} {
    return 0
  }
  if {[lsort -unique $table] eq {1}} {
    return 1
  }
  return ""
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -exact -not $items $item]
    foreach tail [permutations $rest] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}

# the smallest usable kit cell with the function of master under the fixed inputs; returns the cell and
# a list of its pins against master's free pins
proc matching_cell {master fixed} {
  lassign [cell_table $master $fixed] free table
  set found {}
  foreach candidate [lsort [array names ::cell_function]] {
    if {[llength $::cell_inputs($candidate)] != [llength $free] || ![string match {*_1} $candidate]} {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $candidate]} {
        set usable 0
      }
    }
    if {!$usable} {
      continue
    }
    foreach order [permutations $::cell_inputs($candidate)] {
      set candidate_table {}
      for {set index 0} {$index < (1 << [llength $free])} {incr index} {
        set values {}
        for {set bit 0} {$bit < [llength $free]} {incr bit} {
          dict set values [lindex $order $bit] [expr {($index >> $bit) & 1}]
        }
        lappend candidate_table [cell_value $candidate $values]
      }
      if {$candidate_table eq $table} {
        set pins {}
        foreach pin $order source $free {
          lappend pins $pin $source
        }
        set area [[[ord::get_db] findMaster $candidate] getArea]
        lappend found [list $area $candidate $pins]
        break
      }
    }
  }
  if {![llength $found]} {
    error "eco: no kit cell has the function of $master with $fixed"
  }
  return [lrange [lindex [lsort -integer -index 0 $found] 0] 1 2]
}

# netlist queries
# Names are given as in the RTL. The database keeps the brackets of flattened names escaped.
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::eco_block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::eco_block findNet [odb_name $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

# a net through buffers back to the net that a logic cell drives
proc unbuffered {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match {sg13g2_buf_*} $master]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# the net and the nets that buffers drive from it
proc buffer_tree {net} {
  set tree [list $net]
  foreach load [net_loads $net] {
    if {[string match {sg13g2_buf_*} [[[$load getInst] getMaster] getName]]} {
      lappend tree {*}[buffer_tree [output_net [$load getInst]]]
    }
  }
  return $tree
}

# a net of the same signal with room for one more load
# The library allows eight loads a net. Where the net and the buffers' nets of its tree are full, a new buffer
# on the tree's root takes the new loads.
proc with_room {net} {
  set root [unbuffered $net]
  foreach candidate [concat [list $net] [lrange [buffer_tree $root] 1 end]] {
    if {[llength [net_loads $candidate]] < 8} {
      return $candidate
    }
  }
  if {[llength [net_loads $root]] >= 8} {
    error "eco: no room for a load on [$net getName] or its buffer tree"
  }
  set buffer [add_cell [new_name clip_hold_fanout] sg13g2_buf_2 [[[net_driver $root] getInst] getLocation] \
    "fanout of [$root getName] for new loads"]
  connect $buffer A $root
  set output [new_net [$buffer getName]_net]
  connect $buffer X $output
  return $output
}

# the logic cell behind a pin, through buffers
proc pin_source {iterm} {
  return [[net_driver [unbuffered [$iterm getNet]]] getInst]
}

# the value of a net from given values of other nets, through logic cells back to registers and ports,
# which take the default
proc net_value {net values default} {
  set ::net_values $values
  return [evaluate_net $net $default]
}

proc evaluate_net {net default} {
  if {[dict exists $::net_values [$net getName]]} {
    return [dict get $::net_values [$net getName]]
  }
  set driver [net_driver $net]
  set value $default
  if {$driver ne "NULL" && [combinational [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        dict set inputs [pin_name $iterm] [evaluate_net [$iterm getNet] $default]
      }
    }
    set value [cell_value [[$inst getMaster] getName] $inputs]
  }
  dict set ::net_values [$net getName] $value
  return $value
}

# the middle of some instances
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# edits, logged with their reasons
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::eco_block [odb_name $name]]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

proc new_name {stem} {
  incr ::eco_count
  return "${stem}_$::eco_count"
}

proc add_cell {name master location reason} {
  set name [odb_name $name]
  set cell [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: instance $name exists, or no master $master"
  }
  $cell setOrient R0
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  lappend ::eco_added [list $name $master $reason]
  return $cell
}

proc remove_cell {inst reason} {
  lappend ::eco_removed [list [$inst getName] [[$inst getMaster] getName] $reason]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

proc rename_cell {inst name reason} {
  lappend ::eco_renamed [list [$inst getName] $name $reason]
  $inst rename $name
}

proc remove_net {net} {
  touch $net
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# a tie cell of the value driving a new or given net
proc tie {value location reason {net ""}} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  set name [new_name clip_hold_tie]
  set cell [add_cell $name $master $location $reason]
  if {$net eq ""} {
    set net [new_net ${name}_net]
  }
  connect $cell $pin $net
  return $net
}

# loads of constant nets: a cell that the constants decide gives way to a tie cell of its value on its
# output net, and the constant goes on from there; other cells keep the tie on their input
proc propagate_constants {net value reason} {
  set queue [list [$net getName] $value]
  while {[llength $queue]} {
    set queue [lassign $queue name value]
    set ::constant($name) $value
    set loads {}
    foreach load [net_loads [$::eco_block findNet $name]] {
      lappend loads [[$load getInst] getName]
    }
    foreach load_name [lsort -unique $loads] {
      set inst [$::eco_block findInst $load_name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![combinational $master]} {
        puts "eco: $load_name ($master) keeps a constant input"
        continue
      }
      set fixed {}
      foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && $input_net ne "NULL"
            && [info exists ::constant([$input_net getName])]} {
          dict set fixed [pin_name $iterm] $::constant([$input_net getName])
        }
      }
      set output [constant_output $master $fixed]
      if {$output eq ""} {
        continue
      }
      set output_net [output_net $inst]
      set location [$inst getLocation]
      remove_cell $inst "output constant at $output: $reason"
      tie $output $location "drives the constant output of $load_name" $output_net
      lappend queue [$output_net getName] $output
    }
  }
}

# a net without loads loses its driver, and so on back to the registers
proc remove_unloaded {net reason} {
  set queue [list [$net getName]]
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$::eco_block findNet $name]
    if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      remove_net $net
      continue
    }
    set inst [$driver getInst]
    if {![combinational [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    remove_cell $inst $reason
    remove_net $net
    lappend queue {*}$inputs
  }
}

# scan chains
# A chain runs from Q to the next flop's SCD. A flop taken out hands its SCD net to its successor, and a
# flop put in takes the place after another.
proc scan_successors {flop} {
  set pins {}
  foreach load [net_loads [pin_net $flop Q]] {
    if {[pin_name $load] eq "SCD"} {
      lappend pins $load
    }
  }
  return $pins
}

proc scan_remove {flop reason} {
  set previous [pin_net $flop SCD]
  foreach pin [scan_successors $flop] {
    connect [$pin getInst] [pin_name $pin] $previous
  }
  set output [pin_net $flop Q]
  if {[llength [net_loads $output]] || [llength [$output getBTerms]]} {
    error "eco: [$flop getName] still has loads"
  }
  set reset [pin_net $flop RESET_B]
  remove_cell $flop $reason
  remove_net $output
  remove_unloaded $reset "tie of the reset pin of a removed flop"
}

proc scan_insert {flop after} {
  set successors [scan_successors $after]
  if {[llength $successors] != 1} {
    error "eco: [$after getName] has [llength $successors] scan successors"
  }
  connect $flop SCD [pin_net $after Q]
  if {[pin_net $flop SCE] eq "NULL"} {
    connect $flop SCE [with_room [pin_net $after SCE]]
  }
  connect [[lindex $successors 0] getInst] SCD [pin_net $flop Q]
}

# a cell of the given inputs, by default at the middle of their drivers; returns its output net
proc add_gate {name master inputs reason {location ""}} {
  if {$location eq ""} {
    set drivers {}
    foreach {pin net} $inputs {
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        lappend drivers [$driver getInst]
      }
    }
    set location [centre $drivers]
  }
  set cell [add_cell $name $master $location $reason]
  foreach {pin net} $inputs {
    connect $cell $pin [with_room $net]
  }
  set output [new_net ${name}_net]
  connect $cell [lindex $::cell_outputs($master) 0] $output
  return $output
}

# a scan flop beside another, with its own tie on the reset pin like every flop of the flow
proc add_flop {name like clock data output reason} {
  set location [$like getLocation]
  set flop [add_cell $name [[$like getMaster] getName] $location $reason]
  connect $flop CLK $clock
  connect $flop D $data
  connect $flop Q [new_net $output]
  connect $flop RESET_B [tie 1 $location "reset pin of $name"]
  return $flop
}

# legalisation of the new cells alone
# Every other cell is held LOCKED, so no start cell moves.
proc legalize_new {} {
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      set name [$inst getName]
      if {[lsearch -exact -index 0 $::eco_added $name] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# the list of edits, and the nets that lose their wires
proc report_edits {path} {
  set file [open $path w]
  set added_now {}
  foreach entry $::eco_added {
    if {[$::eco_block findInst [lindex $entry 0]] ne "NULL"} {
      lappend added_now $entry
      puts $file "added [join $entry { | }]"
    }
  }
  set removed_start {}
  foreach entry $::eco_removed {
    if {[lsearch -exact -index 0 $::eco_added [lindex $entry 0]] < 0} {
      lappend removed_start $entry
      puts $file "removed [join $entry { | }]"
    }
  }
  foreach entry $::eco_renamed {
    puts $file "renamed [join $entry { | }]"
  }
  close $file
  puts "eco: [llength $added_now] cells added, [llength $removed_start] start cells removed,\
    [llength $::eco_renamed] renamed, list in $path"
}

proc reroute_touched {} {
  set count 0
  foreach name [dict keys $::eco_touched] {
    set net [$::eco_block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: nets to route again: $count"
}
