# immediate assertions become $check cells, which no cell library maps
chformal -remove
delete {t:$print}

# partitions are black boxes here
# Hierarchical synthesis weighs every module before it decides what to keep, and fails on a black box that
# carries no cost. The reader also copies the partition's local parameters onto its instances, which the
# flow's netlist reader rejects, so they are taken off again.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    setattr -mod -set gate_cost_equivalent 0 =$module
    set dump [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
      setparam -unset $name t:$module
    }
  }
}
