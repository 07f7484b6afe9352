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
