include = "signoff/yambio_evm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/yambio_evm/synth/yambio_evm.v"
def = "build/yambio_evm/final/6_final.def"
gds = "build/yambio_evm/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/yambio_evm.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/yambio_evm_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through reset_sync in their own domains"

