# global placement
export PLACE_DENSITY = 0.64

# SRAM read registers held at the macros' pins during global placement
export PRE_GLOBAL_PLACE_TCL = $(hook_dir)/read_registers.tcl
export READ_REGISTER_HALO = 10

# the loop-state SRAM's write-data registers held at its data pins as well
export WRITE_REGISTER_MACROS = u_loopstate

# ring port registers held beside the ring pins, east of u_engine3, during global placement
export RING_PORTS_TCL = $(hook_dir)/ring_ports.tcl

# the top's own scan chains, 16 and 17, stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(hook_dir)/read_registers_release.tcl
export SCAN_STITCH_TCL = $(hook_dir)/scan_stitch.tcl
export SCAN_CHAINS = 16 17
# No chain ends on a synchronizer's stage or on the source of a synchronized crossing, whose only load must be
# the synchronizer: with u_ring_node.request at the end of chain 17, crossings failed (build r17 of e4f72d8).
export SCAN_END_EXCLUDE = *stage1* u_ring_reset.* u_ring_node.request?_* u_ring_access.acknowledge?_* \
  u_ring_access.alive?_*

# repair, with nets along the channel split every 800 um
export POST_RESIZE_TCL = $(hook_dir)/bank_long_wires.tcl
export MAX_WIRE_LENGTH = 800

# detailed placement, flops left unmirrored so that the build repeats
export PRE_DETAIL_PLACE_TCL = $(hook_dir)/no_mirroring.tcl
