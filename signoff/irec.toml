# Sign-off configuration of IREC

include = "signoff/irec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/irec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irec_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/irec_capture.sdc"]

# Scan ports are declared in the RTL and driven after scan insertion
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "mux-D scan flops and chain stitching are added in the layout flow; the RTL ties scan_out low"

# SRAM model that can inject a stuck-at fault for the BIST runs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]
