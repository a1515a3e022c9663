include = "signoff/pcc_engine.limits.toml"
design = "designs/pcc_engine.json"

# routed variant judged: base, or eco after the ECO round (-D variant=eco)
[vars]
variant = "base"

[files]
synth = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/base/1_2_yosys.v"
odb = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/$variant/6_final.odb"
gds = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/$variant/6_final.gds"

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
reason = "scan chains are stitched by the flow after global placement"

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
