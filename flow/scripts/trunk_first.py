# Trial: the clock trunk routed first on Metal4 and Metal5 alone, then held while every other net is routed again
# around it (trial t13). Run with openroad -python on a routed database:
#   TRUNK_SOURCE_ODB  routed database (6_final.odb of a routed variant)
#   TRUNK_OUT_ODB     database written, as 6_1_fill.odb of a variant of its own
#   TRUNK_REPORTS     folder for the router's violation reports
#   TRUNK_LIBS        Liberty files of one corner, which the clock rule's cell test reads
#   TRUNK_PHASE       trunk (the trunk alone) or main (every other net)
#   PLATFORM_DIR      run-time kit (clock_rule.tcl), NUM_CORES, FILL_CELLS
import os
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["TRUNK_SOURCE_ODB"])
block = design.getBlock()
dbtech = block.getTech()


def tcl(command):
    print(f"trunk_first: {command}", flush=True)
    return design.evalTclString(command)


def signal_nets():
    return [net for net in block.getNets() if not net.getSigType() in ("POWER", "GROUND")]


tcl(f"set_thread_count {os.environ.get('NUM_CORES', '4')}")
tcl("remove_fillers")

# routing settings of the route stage: capacity held back on each layer, the clock range, and Metal4 closed
# over the SRAMs' middles (clock_rule.tcl; no SDC is read, so its net list is empty and the nets keep the rule
# given at global route)
tcl("set_global_routing_layer_adjustment Metal2 0.65")
tcl("set_global_routing_layer_adjustment Metal3 0.5")
tcl("set_global_routing_layer_adjustment Metal4-Metal5 0.15")
for library in os.environ["TRUNK_LIBS"].split():
    tcl(f"read_liberty {library}")
tcl(f"source {os.environ['PLATFORM_DIR']}/clock_rule.tcl")
tcl("clock_trunk_rule")

trunk = [net for net in signal_nets() if net.getNonDefaultRule() is not None and net.getWire() is not None]
trunk_names = {net.getName() for net in trunk}
print(f"trunk_first: {len(trunk)} trunk nets", flush=True)

# the trunk held: its wires stay, and its nets get no guides, so that the detailed router, which routes only
# nets with guides, takes the trunk wires as they are
def signature(net):
    wire = net.getWire()
    if wire is None:
        return None
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    pshape = odb.dbWirePathShape()
    shapes = []
    while itr.getNextPath(path):
        while itr.getNextShape(pshape):
            shape = pshape.shape
            shapes.append((shape.isVia(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(shapes)



# Each phase runs in a session of its own. Run as a second call in the trunk's session, the main route went at a
# small part of its usual pace, twice (with the trunk held as special wiring: 67,418 violations at 30% of its first
# pass after 25 minutes; with the trunk's guides cleared: 10% after 14 minutes). In a session of its own it kept
# the usual pace. The cause was not found.
phase = os.environ["TRUNK_PHASE"]
reports = os.environ["TRUNK_REPORTS"]
if phase == "trunk":
    # every signal wire removed; only the trunk nets keep their guides
    removed = 0
    for net in signal_nets():
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
            removed += 1
        if net.getName() not in trunk_names:
            net.clearGuides()
    print(f"trunk_first: wires removed from {removed} nets", flush=True)

    # the trunk alone, on Metal4 and Metal5
    tcl("set_routing_layers -signal Metal4-Metal5")
    tcl(f"detailed_route -output_drc {reports}/trunk_first_drc.rpt -droute_end_iter 64 -verbose 1")
    unrouted = [net.getName() for net in trunk if net.getWire() is None]
    print(f"trunk_first: trunk nets without wire after their route: {len(unrouted)}", flush=True)

    design.writeDb(os.environ["TRUNK_OUT_ODB"])
elif phase == "main":
    held = {net.getName(): signature(net) for net in trunk}

    # every other net: global route afresh, which sees the trunk's demand, then detailed route without the trunk's guides
    tcl("set_routing_layers -signal Metal2-Metal5")
    tcl("global_route -congestion_iterations 100 -verbose")
    for net in trunk:
        net.clearGuides()
    tcl(f"detailed_route -output_drc {reports}/trunk_first_main_drc.rpt -droute_end_iter {os.environ.get('TRUNK_END_ITER', '64')} -verbose 1")

    changed = [net.getName() for net in trunk if signature(net) != held[net.getName()]]
    print(f"trunk_first: trunk nets whose wires changed in the main route: {len(changed)} {changed[:5]}", flush=True)

    tcl("check_antennas")
    tcl(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
    tcl("global_connect")
    tcl("check_placement")
    design.writeDb(os.environ["TRUNK_OUT_ODB"])
else:
    raise SystemExit(f"trunk_first: unknown phase {phase}")
