include = "signoff/ldpc_top.limits.toml"
design = "designs/ldpc_top.json"

# Build tree, so that a trial layout can be judged from its own folder
[vars]
build = "build"
core_lef = "build/ldpc_core/final/ldpc_core.lef"
core_gds = "build/ldpc_core/final/ldpc_core.gds"
core_slow = "build/ldpc_core/final/ldpc_core_ss.lib"
core_fast = "build/ldpc_core/final/ldpc_core_ff.lib"
core_typical = "build/ldpc_core/final/ldpc_core_tt.lib"

[files]
synth = "$build/ldpc_top/synth/ldpc_top.v"
def = "$build/ldpc_top/final/ldpc_top.def"
gds = "$build/ldpc_top/final/ldpc_top.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The routed partition, by its views of each corner
# The early run of a placed top gives the placed partition's abstract instead, as the top was placed with it.
[[macro]]
name = "ldpc_core"
lef = "$core_lef"
gds = "$core_gds"
lib = { slow = "$core_slow", fast = "$core_fast", typical = "$core_typical" }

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

# Supply bumps
# Each rail has a bump every 50 um in both axes on its M9 straps, the VDD bumps 12.5 um east and 25 um north of
# the VSS bumps. A bump is fed over the strap under its 16 um pad.
[power]
# Written by scripts/bump_sources.py
sources.VDD = [["M9", 23.04, 29.14], ["M9", 23.04, 32.34], ["M9", 23.04, 35.54], ["M9", 23.04, 38.74], ["M9", 23.04, 41.94], ["M9", 23.04, 79.14], ["M9", 23.04, 82.34], ["M9", 23.04, 85.54], ["M9", 23.04, 88.74], ["M9", 23.04, 91.94], ["M9", 23.04, 129.14], ["M9", 23.04, 132.34], ["M9", 23.04, 135.54], ["M9", 23.04, 138.74], ["M9", 23.04, 141.94], ["M9", 23.04, 179.14], ["M9", 23.04, 182.34], ["M9", 23.04, 185.54], ["M9", 23.04, 188.74], ["M9", 23.04, 191.94], ["M9", 23.04, 229.14], ["M9", 23.04, 232.34], ["M9", 23.04, 235.54], ["M9", 23.04, 238.74], ["M9", 23.04, 241.94], ["M9", 23.04, 279.14], ["M9", 23.04, 282.34], ["M9", 23.04, 285.54], ["M9", 23.04, 288.74], ["M9", 23.04, 291.94], ["M9", 23.04, 329.14], ["M9", 23.04, 332.34], ["M9", 23.04, 335.54], ["M9", 23.04, 338.74], ["M9", 23.04, 341.94], ["M9", 23.04, 379.14], ["M9", 23.04, 382.34], ["M9", 23.04, 385.54], ["M9", 23.04, 388.74], ["M9", 23.04, 391.94], ["M9", 73.04, 29.14], ["M9", 73.04, 32.34], ["M9", 73.04, 35.54], ["M9", 73.04, 38.74], ["M9", 73.04, 41.94], ["M9", 73.04, 79.14], ["M9", 73.04, 82.34], ["M9", 73.04, 85.54], ["M9", 73.04, 88.74], ["M9", 73.04, 91.94], ["M9", 73.04, 129.14], ["M9", 73.04, 132.34], ["M9", 73.04, 135.54], ["M9", 73.04, 138.74], ["M9", 73.04, 141.94], ["M9", 73.04, 179.14], ["M9", 73.04, 182.34], ["M9", 73.04, 185.54], ["M9", 73.04, 188.74], ["M9", 73.04, 191.94], ["M9", 73.04, 229.14], ["M9", 73.04, 232.34], ["M9", 73.04, 235.54], ["M9", 73.04, 238.74], ["M9", 73.04, 241.94], ["M9", 73.04, 279.14], ["M9", 73.04, 282.34], ["M9", 73.04, 285.54], ["M9", 73.04, 288.74], ["M9", 73.04, 291.94], ["M9", 73.04, 329.14], ["M9", 73.04, 332.34], ["M9", 73.04, 335.54], ["M9", 73.04, 338.74], ["M9", 73.04, 341.94], ["M9", 73.04, 379.14], ["M9", 73.04, 382.34], ["M9", 73.04, 385.54], ["M9", 73.04, 388.74], ["M9", 73.04, 391.94], ["M9", 123.04, 29.14], ["M9", 123.04, 32.34], ["M9", 123.04, 35.54], ["M9", 123.04, 38.74], ["M9", 123.04, 41.94], ["M9", 123.04, 79.14], ["M9", 123.04, 82.34], ["M9", 123.04, 85.54], ["M9", 123.04, 88.74], ["M9", 123.04, 91.94], ["M9", 123.04, 129.14], ["M9", 123.04, 132.34], ["M9", 123.04, 135.54], ["M9", 123.04, 138.74], ["M9", 123.04, 141.94], ["M9", 123.04, 179.14], ["M9", 123.04, 182.34], ["M9", 123.04, 185.54], ["M9", 123.04, 188.74], ["M9", 123.04, 191.94], ["M9", 123.04, 229.14], ["M9", 123.04, 232.34], ["M9", 123.04, 235.54], ["M9", 123.04, 238.74], ["M9", 123.04, 241.94], ["M9", 123.04, 279.14], ["M9", 123.04, 282.34], ["M9", 123.04, 285.54], ["M9", 123.04, 288.74], ["M9", 123.04, 291.94], ["M9", 123.04, 329.14], ["M9", 123.04, 332.34], ["M9", 123.04, 335.54], ["M9", 123.04, 338.74], ["M9", 123.04, 341.94], ["M9", 123.04, 379.14], ["M9", 123.04, 382.34], ["M9", 123.04, 385.54], ["M9", 123.04, 388.74], ["M9", 123.04, 391.94], ["M9", 173.04, 29.14], ["M9", 173.04, 32.34], ["M9", 173.04, 35.54], ["M9", 173.04, 38.74], ["M9", 173.04, 41.94], ["M9", 173.04, 79.14], ["M9", 173.04, 82.34], ["M9", 173.04, 85.54], ["M9", 173.04, 88.74], ["M9", 173.04, 91.94], ["M9", 173.04, 129.14], ["M9", 173.04, 132.34], ["M9", 173.04, 135.54], ["M9", 173.04, 138.74], ["M9", 173.04, 141.94], ["M9", 173.04, 179.14], ["M9", 173.04, 182.34], ["M9", 173.04, 185.54], ["M9", 173.04, 188.74], ["M9", 173.04, 191.94], ["M9", 173.04, 229.14], ["M9", 173.04, 232.34], ["M9", 173.04, 235.54], ["M9", 173.04, 238.74], ["M9", 173.04, 241.94], ["M9", 173.04, 279.14], ["M9", 173.04, 282.34], ["M9", 173.04, 285.54], ["M9", 173.04, 288.74], ["M9", 173.04, 291.94], ["M9", 173.04, 329.14], ["M9", 173.04, 332.34], ["M9", 173.04, 335.54], ["M9", 173.04, 338.74], ["M9", 173.04, 341.94], ["M9", 173.04, 379.14], ["M9", 173.04, 382.34], ["M9", 173.04, 385.54], ["M9", 173.04, 388.74], ["M9", 173.04, 391.94], ["M9", 223.04, 29.14], ["M9", 223.04, 32.34], ["M9", 223.04, 35.54], ["M9", 223.04, 38.74], ["M9", 223.04, 41.94], ["M9", 223.04, 79.14], ["M9", 223.04, 82.34], ["M9", 223.04, 85.54], ["M9", 223.04, 88.74], ["M9", 223.04, 91.94], ["M9", 223.04, 129.14], ["M9", 223.04, 132.34], ["M9", 223.04, 135.54], ["M9", 223.04, 138.74], ["M9", 223.04, 141.94], ["M9", 223.04, 179.14], ["M9", 223.04, 182.34], ["M9", 223.04, 185.54], ["M9", 223.04, 188.74], ["M9", 223.04, 191.94], ["M9", 223.04, 229.14], ["M9", 223.04, 232.34], ["M9", 223.04, 235.54], ["M9", 223.04, 238.74], ["M9", 223.04, 241.94], ["M9", 223.04, 279.14], ["M9", 223.04, 282.34], ["M9", 223.04, 285.54], ["M9", 223.04, 288.74], ["M9", 223.04, 291.94], ["M9", 223.04, 329.14], ["M9", 223.04, 332.34], ["M9", 223.04, 335.54], ["M9", 223.04, 338.74], ["M9", 223.04, 341.94], ["M9", 223.04, 379.14], ["M9", 223.04, 382.34], ["M9", 223.04, 385.54], ["M9", 223.04, 388.74], ["M9", 223.04, 391.94], ["M9", 273.04, 29.14], ["M9", 273.04, 32.34], ["M9", 273.04, 35.54], ["M9", 273.04, 38.74], ["M9", 273.04, 41.94], ["M9", 273.04, 79.14], ["M9", 273.04, 82.34], ["M9", 273.04, 85.54], ["M9", 273.04, 88.74], ["M9", 273.04, 91.94], ["M9", 273.04, 129.14], ["M9", 273.04, 132.34], ["M9", 273.04, 135.54], ["M9", 273.04, 138.74], ["M9", 273.04, 141.94], ["M9", 273.04, 179.14], ["M9", 273.04, 182.34], ["M9", 273.04, 185.54], ["M9", 273.04, 188.74], ["M9", 273.04, 191.94], ["M9", 273.04, 229.14], ["M9", 273.04, 232.34], ["M9", 273.04, 235.54], ["M9", 273.04, 238.74], ["M9", 273.04, 241.94], ["M9", 273.04, 279.14], ["M9", 273.04, 282.34], ["M9", 273.04, 285.54], ["M9", 273.04, 288.74], ["M9", 273.04, 291.94], ["M9", 273.04, 329.14], ["M9", 273.04, 332.34], ["M9", 273.04, 335.54], ["M9", 273.04, 338.74], ["M9", 273.04, 341.94], ["M9", 273.04, 379.14], ["M9", 273.04, 382.34], ["M9", 273.04, 385.54], ["M9", 273.04, 388.74], ["M9", 273.04, 391.94]]
sources.VSS = [["M9", 10.54, 4.14], ["M9", 10.54, 7.34], ["M9", 10.54, 10.54], ["M9", 10.54, 13.74], ["M9", 10.54, 16.94], ["M9", 10.54, 54.14], ["M9", 10.54, 57.34], ["M9", 10.54, 60.54], ["M9", 10.54, 63.74], ["M9", 10.54, 66.94], ["M9", 10.54, 104.14], ["M9", 10.54, 107.34], ["M9", 10.54, 110.54], ["M9", 10.54, 113.74], ["M9", 10.54, 116.94], ["M9", 10.54, 154.14], ["M9", 10.54, 157.34], ["M9", 10.54, 160.54], ["M9", 10.54, 163.74], ["M9", 10.54, 166.94], ["M9", 10.54, 204.14], ["M9", 10.54, 207.34], ["M9", 10.54, 210.54], ["M9", 10.54, 213.74], ["M9", 10.54, 216.94], ["M9", 10.54, 254.14], ["M9", 10.54, 257.34], ["M9", 10.54, 260.54], ["M9", 10.54, 263.74], ["M9", 10.54, 266.94], ["M9", 10.54, 304.14], ["M9", 10.54, 307.34], ["M9", 10.54, 310.54], ["M9", 10.54, 313.74], ["M9", 10.54, 316.94], ["M9", 10.54, 354.14], ["M9", 10.54, 357.34], ["M9", 10.54, 360.54], ["M9", 10.54, 363.74], ["M9", 10.54, 366.94], ["M9", 60.54, 4.14], ["M9", 60.54, 7.34], ["M9", 60.54, 10.54], ["M9", 60.54, 13.74], ["M9", 60.54, 16.94], ["M9", 60.54, 54.14], ["M9", 60.54, 57.34], ["M9", 60.54, 60.54], ["M9", 60.54, 63.74], ["M9", 60.54, 66.94], ["M9", 60.54, 104.14], ["M9", 60.54, 107.34], ["M9", 60.54, 110.54], ["M9", 60.54, 113.74], ["M9", 60.54, 116.94], ["M9", 60.54, 154.14], ["M9", 60.54, 157.34], ["M9", 60.54, 160.54], ["M9", 60.54, 163.74], ["M9", 60.54, 166.94], ["M9", 60.54, 204.14], ["M9", 60.54, 207.34], ["M9", 60.54, 210.54], ["M9", 60.54, 213.74], ["M9", 60.54, 216.94], ["M9", 60.54, 254.14], ["M9", 60.54, 257.34], ["M9", 60.54, 260.54], ["M9", 60.54, 263.74], ["M9", 60.54, 266.94], ["M9", 60.54, 304.14], ["M9", 60.54, 307.34], ["M9", 60.54, 310.54], ["M9", 60.54, 313.74], ["M9", 60.54, 316.94], ["M9", 60.54, 354.14], ["M9", 60.54, 357.34], ["M9", 60.54, 360.54], ["M9", 60.54, 363.74], ["M9", 60.54, 366.94], ["M9", 110.54, 4.14], ["M9", 110.54, 7.34], ["M9", 110.54, 10.54], ["M9", 110.54, 13.74], ["M9", 110.54, 16.94], ["M9", 110.54, 54.14], ["M9", 110.54, 57.34], ["M9", 110.54, 60.54], ["M9", 110.54, 63.74], ["M9", 110.54, 66.94], ["M9", 110.54, 104.14], ["M9", 110.54, 107.34], ["M9", 110.54, 110.54], ["M9", 110.54, 113.74], ["M9", 110.54, 116.94], ["M9", 110.54, 154.14], ["M9", 110.54, 157.34], ["M9", 110.54, 160.54], ["M9", 110.54, 163.74], ["M9", 110.54, 166.94], ["M9", 110.54, 204.14], ["M9", 110.54, 207.34], ["M9", 110.54, 210.54], ["M9", 110.54, 213.74], ["M9", 110.54, 216.94], ["M9", 110.54, 254.14], ["M9", 110.54, 257.34], ["M9", 110.54, 260.54], ["M9", 110.54, 263.74], ["M9", 110.54, 266.94], ["M9", 110.54, 304.14], ["M9", 110.54, 307.34], ["M9", 110.54, 310.54], ["M9", 110.54, 313.74], ["M9", 110.54, 316.94], ["M9", 110.54, 354.14], ["M9", 110.54, 357.34], ["M9", 110.54, 360.54], ["M9", 110.54, 363.74], ["M9", 110.54, 366.94], ["M9", 160.54, 4.14], ["M9", 160.54, 7.34], ["M9", 160.54, 10.54], ["M9", 160.54, 13.74], ["M9", 160.54, 16.94], ["M9", 160.54, 54.14], ["M9", 160.54, 57.34], ["M9", 160.54, 60.54], ["M9", 160.54, 63.74], ["M9", 160.54, 66.94], ["M9", 160.54, 104.14], ["M9", 160.54, 107.34], ["M9", 160.54, 110.54], ["M9", 160.54, 113.74], ["M9", 160.54, 116.94], ["M9", 160.54, 154.14], ["M9", 160.54, 157.34], ["M9", 160.54, 160.54], ["M9", 160.54, 163.74], ["M9", 160.54, 166.94], ["M9", 160.54, 204.14], ["M9", 160.54, 207.34], ["M9", 160.54, 210.54], ["M9", 160.54, 213.74], ["M9", 160.54, 216.94], ["M9", 160.54, 254.14], ["M9", 160.54, 257.34], ["M9", 160.54, 260.54], ["M9", 160.54, 263.74], ["M9", 160.54, 266.94], ["M9", 160.54, 304.14], ["M9", 160.54, 307.34], ["M9", 160.54, 310.54], ["M9", 160.54, 313.74], ["M9", 160.54, 316.94], ["M9", 160.54, 354.14], ["M9", 160.54, 357.34], ["M9", 160.54, 360.54], ["M9", 160.54, 363.74], ["M9", 160.54, 366.94], ["M9", 210.54, 4.14], ["M9", 210.54, 7.34], ["M9", 210.54, 10.54], ["M9", 210.54, 13.74], ["M9", 210.54, 16.94], ["M9", 210.54, 54.14], ["M9", 210.54, 57.34], ["M9", 210.54, 60.54], ["M9", 210.54, 63.74], ["M9", 210.54, 66.94], ["M9", 210.54, 104.14], ["M9", 210.54, 107.34], ["M9", 210.54, 110.54], ["M9", 210.54, 113.74], ["M9", 210.54, 116.94], ["M9", 210.54, 154.14], ["M9", 210.54, 157.34], ["M9", 210.54, 160.54], ["M9", 210.54, 163.74], ["M9", 210.54, 166.94], ["M9", 210.54, 204.14], ["M9", 210.54, 207.34], ["M9", 210.54, 210.54], ["M9", 210.54, 213.74], ["M9", 210.54, 216.94], ["M9", 210.54, 254.14], ["M9", 210.54, 257.34], ["M9", 210.54, 260.54], ["M9", 210.54, 263.74], ["M9", 210.54, 266.94], ["M9", 210.54, 304.14], ["M9", 210.54, 307.34], ["M9", 210.54, 310.54], ["M9", 210.54, 313.74], ["M9", 210.54, 316.94], ["M9", 210.54, 354.14], ["M9", 210.54, 357.34], ["M9", 210.54, 360.54], ["M9", 210.54, 363.74], ["M9", 210.54, 366.94], ["M9", 260.54, 4.14], ["M9", 260.54, 7.34], ["M9", 260.54, 10.54], ["M9", 260.54, 13.74], ["M9", 260.54, 16.94], ["M9", 260.54, 54.14], ["M9", 260.54, 57.34], ["M9", 260.54, 60.54], ["M9", 260.54, 63.74], ["M9", 260.54, 66.94], ["M9", 260.54, 104.14], ["M9", 260.54, 107.34], ["M9", 260.54, 110.54], ["M9", 260.54, 113.74], ["M9", 260.54, 116.94], ["M9", 260.54, 154.14], ["M9", 260.54, 157.34], ["M9", 260.54, 160.54], ["M9", 260.54, 163.74], ["M9", 260.54, 166.94], ["M9", 260.54, 204.14], ["M9", 260.54, 207.34], ["M9", 260.54, 210.54], ["M9", 260.54, 213.74], ["M9", 260.54, 216.94], ["M9", 260.54, 254.14], ["M9", 260.54, 257.34], ["M9", 260.54, 260.54], ["M9", 260.54, 263.74], ["M9", 260.54, 266.94], ["M9", 260.54, 304.14], ["M9", 260.54, 307.34], ["M9", 260.54, 310.54], ["M9", 260.54, 313.74], ["M9", 260.54, 316.94], ["M9", 260.54, 354.14], ["M9", 260.54, 357.34], ["M9", 260.54, 360.54], ["M9", 260.54, 363.74], ["M9", 260.54, 366.94], ["M9", 310.54, 4.14], ["M9", 310.54, 7.34], ["M9", 310.54, 10.54], ["M9", 310.54, 13.74], ["M9", 310.54, 16.94], ["M9", 310.54, 54.14], ["M9", 310.54, 57.34], ["M9", 310.54, 60.54], ["M9", 310.54, 63.74], ["M9", 310.54, 66.94], ["M9", 310.54, 104.14], ["M9", 310.54, 107.34], ["M9", 310.54, 110.54], ["M9", 310.54, 113.74], ["M9", 310.54, 116.94], ["M9", 310.54, 154.14], ["M9", 310.54, 157.34], ["M9", 310.54, 160.54], ["M9", 310.54, 163.74], ["M9", 310.54, 166.94], ["M9", 310.54, 204.14], ["M9", 310.54, 207.34], ["M9", 310.54, 210.54], ["M9", 310.54, 213.74], ["M9", 310.54, 216.94], ["M9", 310.54, 254.14], ["M9", 310.54, 257.34], ["M9", 310.54, 260.54], ["M9", 310.54, 263.74], ["M9", 310.54, 266.94], ["M9", 310.54, 304.14], ["M9", 310.54, 307.34], ["M9", 310.54, 310.54], ["M9", 310.54, 313.74], ["M9", 310.54, 316.94], ["M9", 310.54, 354.14], ["M9", 310.54, 357.34], ["M9", 310.54, 360.54], ["M9", 310.54, 363.74], ["M9", 310.54, 366.94]]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_file.acknowledge"]
reason = "the register port's four-phase handshake: request into clk_dec, acknowledge back into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.address", "u_register_port.we", "u_register_port.write_data"]
reason = "held by the register side from request to acknowledge; clk_dec takes them once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
reason = "held by the decoder side while acknowledge is high; clk_reg takes it once the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_dec_n"]
to = ["u_rst_dec.first"]
reason = "taken into clk_dec through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_tx_n"]
to = ["u_rst_tx.first"]
reason = "taken into clk_tx through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_rst_reg.first"]
reason = "taken into clk_reg through its two-stage reset synchronizer"
