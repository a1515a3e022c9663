include = "signoff/pcc_bank.limits.toml"
design = "build/clip_hold/designs/pcc_bank.json"
patience = 4

# release 2.0: the clip hold ECO on release 1.9's final database, judged against the patched RTL, with the
# partition's ECO views
[files]
synth = "build/clip_hold/layout/pcc_bank/results/ihp-sg13g2/pcc_bank/base/1_2_yosys.v"
odb = "build/pcc_bank/results/ihp-sg13g2/pcc_bank/clip/6_final.odb"
gds = "build/pcc_bank/results/ihp-sg13g2/pcc_bank/clip/6_final.gds"

[frozen]
start = "build/pcc_bank/results/ihp-sg13g2/pcc_bank/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "u_distribution._2679__210",
  "u_distribution.link_word[77]$_SDFF_PN0_",
  "u_distribution.link_word[78]$_SDFF_PN0_",
  "u_distribution.link_word[79]$_SDFF_PN0_",
  "u_distribution.link_word[80]$_SDFF_PN0_",
  "u_distribution.link_word[81]$_SDFF_PN0_",
  "u_distribution.link_word[82]$_SDFF_PN0_",
  "u_distribution.link_word[83]$_SDFF_PN0_",
  "u_distribution.link_word[84]$_SDFF_PN0_",
  "u_distribution.link_word[85]$_SDFF_PN0_",
  "u_distribution.link_word[86]$_SDFF_PN0_",
  "u_distribution.link_word[87]$_SDFF_PN0_",
  "u_distribution.link_word[88]$_SDFF_PN0_",
  "u_distribution.link_word[89]$_SDFF_PN0_",
  "u_distribution.link_word[90]$_SDFF_PN0_",
  "u_distribution.link_word[91]$_SDFF_PN0_",
  "u_distribution.link_word[92]$_SDFF_PN0_",
  "u_distribution.link_word[93]$_SDFF_PN1_",
  "u_distribution.link_word[94]$_SDFF_PN0_",
  "u_distribution.link_word[95]$_DFF_P_",
  "u_distribution.link_word[96]$_DFF_P_"
]
reason = "taken out or renamed by the change, each with its reason in the ECO's cell report: the tie cell on u_engine0's dist_in_data[77], which the new link register drives, and the link_word registers of message bits 81 to 100, which move one index up to keep the names of the patched synthesis"

# cells and nets of the ECO
# Synthesis of the patched loop-state store grows by 270 cells (35 flops, a clock gate and 234 others), and the
# scheduler and the distribution gain a flop each. The allowance of 25% covers the clock buffers under the new
# gate, the input and fanout buffers of the new logic and tie cells, which gives 340. Every net on a pin of a cell
# added or taken out is routed again, about three nets a cell, so about 1,020 nets.
[[goal]]
figure = "cells_added"
max = 340

[[goal]]
figure = "nets_rerouted"
max = 1020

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
lef = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/clip/pcc_engine.lef"
gds = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/clip/6_final.gds"
report = "build/clip_hold/signoff/pcc_engine/report.json"
lib = { slow = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/clip/pcc_engine_slow.lib", fast = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/clip/pcc_engine_fast.lib", typical = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/clip/pcc_engine_typ.lib" }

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
reason = "scan_out[17] carries the end of chain 17, which is read only in shift mode; in functional mode nothing outside reads it as data. The ring-clock registers close chain 17 behind its lockup latch in placement order, and in this layout a ring node register ends it. Should the ring reset synchronizer's last stage end it instead, the check finds that crossing unlisted"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch that the scan stitching puts ahead of the ring-clock flops at the end of chain 17; it is transparent while core_clk is low and holds the last core-clock bit while core_clk is high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement, and the ECO's flops join chains 16 and 17"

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
