include = "signoff/pcc_bank.limits.toml"
design = "designs/pcc_bank.json"
patience = 4

[files]
synth = "build/pcc_bank/results/ihp-sg13g2/pcc_bank/base/1_2_yosys.v"
odb = "build/pcc_bank/results/ihp-sg13g2/pcc_bank/base/6_final.odb"
gds = "build/pcc_bank/results/ihp-sg13g2/pcc_bank/base/6_final.gds"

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
lef = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/base/pcc_engine.lef"
gds = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/base/6_final.gds"
lib = { slow = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/base/pcc_engine_slow.lib", fast = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/base/pcc_engine_fast.lib", typical = "build/pcc_engine/results/ihp-sg13g2/pcc_engine/base/pcc_engine_typ.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both raw resets are asynchronous and reach only their reset synchronizers"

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
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "test_mode"
input_pct = [0, 20]
