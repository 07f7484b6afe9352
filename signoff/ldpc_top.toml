include = "signoff/ldpc_top.limits.toml"
design = "designs/ldpc_top.json"

[files]
synth = "build/ldpc_top/synth/ldpc_top.v"
def = "build/ldpc_top/final/ldpc_top.def"
gds = "build/ldpc_top/final/ldpc_top.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "ldpc_core"
lef = "build/ldpc_core/place/ldpc_core.lef"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_top_shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Scan ports in functional mode, and every port in shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Every input driven by BUFx2, every output loaded with 5 fF
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
