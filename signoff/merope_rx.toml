include = "signoff/merope_rx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/merope_rx.v"
odb = "build/flow/final/merope_rx.odb"
gds = "build/flow/final/merope_rx.gds"

[[mode]]
name = "func"
sdc = ["constraints/merope_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merope_rx_shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the eight chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the host clock domain to the core clock domain"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
