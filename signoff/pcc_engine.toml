include = "signoff/pcc_engine.limits.toml"
design = "designs/pcc_engine.json"

# routed variant judged: base, eco after the first ECO round or eco2 after the second (-D variant=eco2)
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

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
input_pct = [0, 60]
output_pct = [0, 60]

# coverage
[[coverage.exclude]]
module = "pcc_reset_sync"
text = ["assign rst_n = test_mode ? raw_rst_n : stage2;"]
reason = "test_mode is 1 only in scan test. The functional bench raises it only for 1 ns at a time in the rearm run, with rst_n high and both clocks low, so both arms pass the same high level. The scan shift simulation of the netlists runs with it at 1."
