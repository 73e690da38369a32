include = ["signoff/ftrk.limits.toml", "signoff/ftrk_ir_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/ftrk/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ftrk/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ftrk/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ftrk.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftrk.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
