include = "signoff/pcc_engine.limits.toml"
design = "build/clip_hold/designs/pcc_engine.json"

# release 2.0: the clip hold ECO on release 1.9's final database, judged against the patched RTL
[files]
synth = "build/clip_hold/layout/pcc_engine/results/ihp-sg13g2/pcc_engine/base/1_2_yosys.v"
odb = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/clip/6_final.odb"
gds = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/clip/6_final.gds"

[frozen]
start = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_3948_",
  "_3949_",
  "_3960_",
  "_3961_",
  "_3976_",
  "_3984_",
  "_3990_",
  "_3991_",
  "_3993_",
  "_3994_",
  "clkload59",
  "place9073",
  "u_header_queue.g_entry[0].value[78]$_DFF_P_",
  "u_header_queue.g_entry[0].value[78]$_DFF_P__1410",
  "u_header_queue.g_entry[0].value[79]$_DFF_P_",
  "u_header_queue.g_entry[0].value[79]$_DFF_P__1411",
  "u_header_queue.g_entry[0].value[80]$_DFF_P_",
  "u_header_queue.g_entry[0].value[80]$_DFF_P__1413",
  "u_header_queue.g_entry[1].value[78]$_DFF_P_",
  "u_header_queue.g_entry[1].value[78]$_DFF_P__1507",
  "u_header_queue.g_entry[1].value[79]$_DFF_P_",
  "u_header_queue.g_entry[1].value[79]$_DFF_P__1508",
  "u_header_queue.g_entry[1].value[80]$_DFF_P_",
  "u_header_queue.g_entry[1].value[80]$_DFF_P__1510"
]
reason = "taken out by the change, each with its reason in the ECO's cell report: the read muxes and entry flops of the spare header bits with their reset ties, the cells of the start index arithmetic whose output the zero start bits fix, each replaced by a tie cell, and the dummy load of issue_update's clock leaf, where issue_clip takes its place"

# cells and nets of the ECO
# Synthesis of the patched loop state alone grows by 79 cells (485 to 564), and issue_clip is one more flop. The
# allowance of 25% covers its reset tie and the tie cells of the start index arithmetic. The change also takes out
# about 25 cells (the spare header bits' flops, read muxes and reset ties, and the start arithmetic that the zero
# bits fix). Every net on a pin of a cell added or taken out is routed again, about three nets a cell, so the
# 125 cells give about 375 nets.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 375

[[mode]]
name = "func"
sdc = ["flow/sdc/pcc_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pcc_engine.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the top's loop-state SRAM, which the bench around the partition needs
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw core reset is asynchronous and reaches only the partition's reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement, and the ECO's flop joins one"

# link budgets: every link signal is registered on both sides of a partition boundary, so 40% of the period is left on each side
# and 20% covers the gap between partitions and their clock skew
[[timing.port]]
name = "scan_en"
input_pct = [0, 40]

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]

# In shift the raw core reset reaches every flop with a reset, so it is timed against the tester's window (10 ns to 30 ns
# after the bank's clk edge) as it reaches this clk pin: 4.4 ns of channel added to the latest change, and 2 ns of clock
# trunk taken off the earliest.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [8.0, 34.4]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
input_pct = [0, 60]
output_pct = [0, 60]
