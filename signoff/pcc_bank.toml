include = "signoff/pcc_bank.limits.toml"
design = "designs/pcc_bank.json"
patience = 4

# routed variant judged: base, or eco after the ECO round (-D variant=eco), and the
# partition's variant whose views the top was built on (-D engine_variant=eco)
[vars]
variant = "base"
engine_variant = "base"

[files]
synth = "build/pcc_bank/results/ihp-sg13g2/pcc_bank/base/1_2_yosys.v"
odb = "build/pcc_bank/results/ihp-sg13g2/pcc_bank/$variant/6_final.odb"
gds = "build/pcc_bank/results/ihp-sg13g2/pcc_bank/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/pcc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pcc_bank.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "pcc_engine"
lef = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/$engine_variant/pcc_engine.lef"
gds = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/$engine_variant/6_final.gds"
lib = { slow = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/$engine_variant/pcc_engine_slow.lib", fast = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/$engine_variant/pcc_engine_fast.lib", typical = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/$engine_variant/pcc_engine_typ.lib" }

# each partition synchronizes the raw core reset itself, and its own sign-off checks that synchronizer
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_engine0.rst_n", "u_engine1.rst_n", "u_engine2.rst_n", "u_engine3.rst_n"]
modes = ["func"]
reason = "the partitions' reset pins lead to their own reset synchronizers, proved at the partition's level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both raw resets are asynchronous and reach only their reset synchronizers"

# register-ring handshake between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_access.acknowledge", "u_ring_access.alive"]
reason = "four-phase request and acknowledge, and the core domain's alive flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address_high", "u_ring_node.address_low", "u_ring_node.data_high", "u_ring_node.data_low", "u_ring_node.held_write"]
to = ["u_ring_access.access_address", "u_ring_access.access_data", "u_ring_access.access_write"]
reason = "address, data and command are loaded a ring cycle before the request rises and held until the acknowledge, and the core domain takes them by an enable from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_access.response_data"]
to = ["u_ring_node.response"]
reason = "the response is held in the core domain from before the acknowledge rises until the next request, and the ring domain takes it by an enable from the synchronized acknowledge"

# the last flop of chain 17 is in the ring domain, behind a lockup latch; which one depends on placement
[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out[17] carries the end of chain 17, which is read only in shift mode; in functional mode nothing outside reads it as data. The ring-clock registers close chain 17 behind its lockup latch in placement order, and the stitch never ends it on the ring reset synchronizer or on u_ring_node.request, the source of a synchronized crossing, so a ring node register ends it"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch that the scan stitching puts ahead of the ring-clock flops at the end of chain 17; it is transparent while core_clk is low and holds the last core-clock bit while core_clk is high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# shift mode keeps the functional port budgets
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# in shift both raw resets reach every flop with a reset; the tester changes each 10 ns to 30 ns after a rising edge of its
# clock at the pins, which is 4.9 ns to 30 ns after the mean clock arrival for any insertion delay up to 5.1 ns
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [4.9, 30.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [4.9, 30.0]

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "test_mode"
input_pct = [0, 20]

# coverage
[[coverage.exclude]]
module = "pcc_scheduler"
text = ["default: begin"]
reason = "job codes 6 and 7 are never assigned, and the default arm only returns such a code to idle, so no input reaches it"
