include = "signoff/ldpc_top.limits.toml"
design = "designs/ldpc_top_b0.json"

# Revision B0: the top's ECO on the routed A0 top, with the B0 partition's views
[vars]
build = "build"
core_lef = "$build/b0/ldpc_core/final/ldpc_core.lef"
core_gds = "$build/b0/ldpc_core/final/ldpc_core.gds"
core_slow = "$build/b0/ldpc_core/final/ldpc_core_ss.lib"
core_fast = "$build/b0/ldpc_core/final/ldpc_core_ff.lib"
core_typical = "$build/b0/ldpc_core/final/ldpc_core_tt.lib"

# The netlist synthesized from the revised RTL is the reference of equivalence
[files]
synth = "$build/b0/ldpc_top/synth/ldpc_top.v"
def = "$build/b0/ldpc_top/final/ldpc_top.def"
gds = "$build/b0/ldpc_top/final/ldpc_top.gds"

# B0 is a metal-only revision of the routed A0 top
[frozen]
start = "$build/ldpc_top/final/ldpc_top.def"
keep = ["placement", "clock_tree", "base_layers", "pins", "outline"]
layers = ["V0", "M1"]
reason = "B0 is built from A0's spare cells, rewired from V1 up"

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
# Each rail has a bump every 50 um in both axes on its M9 straps, the VSS bumps 12.5 um west and 25 um north of the
# VDD bumps, each 16 um pad over one of its rail's M8 rows. A bump is fed over the strap under its pad.
[power]
# Copied from signoff/ldpc_top.toml, where scripts/bump_sources.py writes them
sources.VDD = [["M9", 23.04, 10.49], ["M9", 23.04, 13.69], ["M9", 23.04, 16.89], ["M9", 23.04, 20.09], ["M9", 23.04, 23.29], ["M9", 23.04, 60.49], ["M9", 23.04, 63.69], ["M9", 23.04, 66.89], ["M9", 23.04, 70.09], ["M9", 23.04, 73.29], ["M9", 23.04, 110.49], ["M9", 23.04, 113.69], ["M9", 23.04, 116.89], ["M9", 23.04, 120.09], ["M9", 23.04, 123.29], ["M9", 23.04, 160.49], ["M9", 23.04, 163.69], ["M9", 23.04, 166.89], ["M9", 23.04, 170.09], ["M9", 23.04, 173.29], ["M9", 23.04, 210.49], ["M9", 23.04, 213.69], ["M9", 23.04, 216.89], ["M9", 23.04, 220.09], ["M9", 23.04, 223.29], ["M9", 23.04, 260.49], ["M9", 23.04, 263.69], ["M9", 23.04, 266.89], ["M9", 23.04, 270.09], ["M9", 23.04, 273.29], ["M9", 23.04, 310.49], ["M9", 23.04, 313.69], ["M9", 23.04, 316.89], ["M9", 23.04, 320.09], ["M9", 23.04, 323.29], ["M9", 23.04, 360.49], ["M9", 23.04, 363.69], ["M9", 23.04, 366.89], ["M9", 23.04, 370.09], ["M9", 23.04, 373.29], ["M9", 73.04, 10.49], ["M9", 73.04, 13.69], ["M9", 73.04, 16.89], ["M9", 73.04, 20.09], ["M9", 73.04, 23.29], ["M9", 73.04, 60.49], ["M9", 73.04, 63.69], ["M9", 73.04, 66.89], ["M9", 73.04, 70.09], ["M9", 73.04, 73.29], ["M9", 73.04, 110.49], ["M9", 73.04, 113.69], ["M9", 73.04, 116.89], ["M9", 73.04, 120.09], ["M9", 73.04, 123.29], ["M9", 73.04, 160.49], ["M9", 73.04, 163.69], ["M9", 73.04, 166.89], ["M9", 73.04, 170.09], ["M9", 73.04, 173.29], ["M9", 73.04, 210.49], ["M9", 73.04, 213.69], ["M9", 73.04, 216.89], ["M9", 73.04, 220.09], ["M9", 73.04, 223.29], ["M9", 73.04, 260.49], ["M9", 73.04, 263.69], ["M9", 73.04, 266.89], ["M9", 73.04, 270.09], ["M9", 73.04, 273.29], ["M9", 73.04, 310.49], ["M9", 73.04, 313.69], ["M9", 73.04, 316.89], ["M9", 73.04, 320.09], ["M9", 73.04, 323.29], ["M9", 73.04, 360.49], ["M9", 73.04, 363.69], ["M9", 73.04, 366.89], ["M9", 73.04, 370.09], ["M9", 73.04, 373.29], ["M9", 123.04, 10.49], ["M9", 123.04, 13.69], ["M9", 123.04, 16.89], ["M9", 123.04, 20.09], ["M9", 123.04, 23.29], ["M9", 123.04, 60.49], ["M9", 123.04, 63.69], ["M9", 123.04, 66.89], ["M9", 123.04, 70.09], ["M9", 123.04, 73.29], ["M9", 123.04, 110.49], ["M9", 123.04, 113.69], ["M9", 123.04, 116.89], ["M9", 123.04, 120.09], ["M9", 123.04, 123.29], ["M9", 123.04, 160.49], ["M9", 123.04, 163.69], ["M9", 123.04, 166.89], ["M9", 123.04, 170.09], ["M9", 123.04, 173.29], ["M9", 123.04, 210.49], ["M9", 123.04, 213.69], ["M9", 123.04, 216.89], ["M9", 123.04, 220.09], ["M9", 123.04, 223.29], ["M9", 123.04, 260.49], ["M9", 123.04, 263.69], ["M9", 123.04, 266.89], ["M9", 123.04, 270.09], ["M9", 123.04, 273.29], ["M9", 123.04, 310.49], ["M9", 123.04, 313.69], ["M9", 123.04, 316.89], ["M9", 123.04, 320.09], ["M9", 123.04, 323.29], ["M9", 123.04, 360.49], ["M9", 123.04, 363.69], ["M9", 123.04, 366.89], ["M9", 123.04, 370.09], ["M9", 123.04, 373.29], ["M9", 173.04, 10.49], ["M9", 173.04, 13.69], ["M9", 173.04, 16.89], ["M9", 173.04, 20.09], ["M9", 173.04, 23.29], ["M9", 173.04, 60.49], ["M9", 173.04, 63.69], ["M9", 173.04, 66.89], ["M9", 173.04, 70.09], ["M9", 173.04, 73.29], ["M9", 173.04, 110.49], ["M9", 173.04, 113.69], ["M9", 173.04, 116.89], ["M9", 173.04, 120.09], ["M9", 173.04, 123.29], ["M9", 173.04, 160.49], ["M9", 173.04, 163.69], ["M9", 173.04, 166.89], ["M9", 173.04, 170.09], ["M9", 173.04, 173.29], ["M9", 173.04, 210.49], ["M9", 173.04, 213.69], ["M9", 173.04, 216.89], ["M9", 173.04, 220.09], ["M9", 173.04, 223.29], ["M9", 173.04, 260.49], ["M9", 173.04, 263.69], ["M9", 173.04, 266.89], ["M9", 173.04, 270.09], ["M9", 173.04, 273.29], ["M9", 173.04, 310.49], ["M9", 173.04, 313.69], ["M9", 173.04, 316.89], ["M9", 173.04, 320.09], ["M9", 173.04, 323.29], ["M9", 173.04, 360.49], ["M9", 173.04, 363.69], ["M9", 173.04, 366.89], ["M9", 173.04, 370.09], ["M9", 173.04, 373.29], ["M9", 223.04, 10.49], ["M9", 223.04, 13.69], ["M9", 223.04, 16.89], ["M9", 223.04, 20.09], ["M9", 223.04, 23.29], ["M9", 223.04, 60.49], ["M9", 223.04, 63.69], ["M9", 223.04, 66.89], ["M9", 223.04, 70.09], ["M9", 223.04, 73.29], ["M9", 223.04, 110.49], ["M9", 223.04, 113.69], ["M9", 223.04, 116.89], ["M9", 223.04, 120.09], ["M9", 223.04, 123.29], ["M9", 223.04, 160.49], ["M9", 223.04, 163.69], ["M9", 223.04, 166.89], ["M9", 223.04, 170.09], ["M9", 223.04, 173.29], ["M9", 223.04, 210.49], ["M9", 223.04, 213.69], ["M9", 223.04, 216.89], ["M9", 223.04, 220.09], ["M9", 223.04, 223.29], ["M9", 223.04, 260.49], ["M9", 223.04, 263.69], ["M9", 223.04, 266.89], ["M9", 223.04, 270.09], ["M9", 223.04, 273.29], ["M9", 223.04, 310.49], ["M9", 223.04, 313.69], ["M9", 223.04, 316.89], ["M9", 223.04, 320.09], ["M9", 223.04, 323.29], ["M9", 223.04, 360.49], ["M9", 223.04, 363.69], ["M9", 223.04, 366.89], ["M9", 223.04, 370.09], ["M9", 223.04, 373.29], ["M9", 273.04, 10.49], ["M9", 273.04, 13.69], ["M9", 273.04, 16.89], ["M9", 273.04, 20.09], ["M9", 273.04, 23.29], ["M9", 273.04, 60.49], ["M9", 273.04, 63.69], ["M9", 273.04, 66.89], ["M9", 273.04, 70.09], ["M9", 273.04, 73.29], ["M9", 273.04, 110.49], ["M9", 273.04, 113.69], ["M9", 273.04, 116.89], ["M9", 273.04, 120.09], ["M9", 273.04, 123.29], ["M9", 273.04, 160.49], ["M9", 273.04, 163.69], ["M9", 273.04, 166.89], ["M9", 273.04, 170.09], ["M9", 273.04, 173.29], ["M9", 273.04, 210.49], ["M9", 273.04, 213.69], ["M9", 273.04, 216.89], ["M9", 273.04, 220.09], ["M9", 273.04, 223.29], ["M9", 273.04, 260.49], ["M9", 273.04, 263.69], ["M9", 273.04, 266.89], ["M9", 273.04, 270.09], ["M9", 273.04, 273.29], ["M9", 273.04, 310.49], ["M9", 273.04, 313.69], ["M9", 273.04, 316.89], ["M9", 273.04, 320.09], ["M9", 273.04, 323.29], ["M9", 273.04, 360.49], ["M9", 273.04, 363.69], ["M9", 273.04, 366.89], ["M9", 273.04, 370.09], ["M9", 273.04, 373.29]]
sources.VSS = [["M9", 10.54, 35.49], ["M9", 10.54, 38.69], ["M9", 10.54, 41.89], ["M9", 10.54, 45.09], ["M9", 10.54, 48.29], ["M9", 10.54, 85.49], ["M9", 10.54, 88.69], ["M9", 10.54, 91.89], ["M9", 10.54, 95.09], ["M9", 10.54, 98.29], ["M9", 10.54, 135.49], ["M9", 10.54, 138.69], ["M9", 10.54, 141.89], ["M9", 10.54, 145.09], ["M9", 10.54, 148.29], ["M9", 10.54, 185.49], ["M9", 10.54, 188.69], ["M9", 10.54, 191.89], ["M9", 10.54, 195.09], ["M9", 10.54, 198.29], ["M9", 10.54, 235.49], ["M9", 10.54, 238.69], ["M9", 10.54, 241.89], ["M9", 10.54, 245.09], ["M9", 10.54, 248.29], ["M9", 10.54, 285.49], ["M9", 10.54, 288.69], ["M9", 10.54, 291.89], ["M9", 10.54, 295.09], ["M9", 10.54, 298.29], ["M9", 10.54, 335.49], ["M9", 10.54, 338.69], ["M9", 10.54, 341.89], ["M9", 10.54, 345.09], ["M9", 10.54, 348.29], ["M9", 10.54, 385.49], ["M9", 10.54, 388.69], ["M9", 10.54, 391.89], ["M9", 10.54, 395.09], ["M9", 10.54, 398.29], ["M9", 60.54, 35.49], ["M9", 60.54, 38.69], ["M9", 60.54, 41.89], ["M9", 60.54, 45.09], ["M9", 60.54, 48.29], ["M9", 60.54, 85.49], ["M9", 60.54, 88.69], ["M9", 60.54, 91.89], ["M9", 60.54, 95.09], ["M9", 60.54, 98.29], ["M9", 60.54, 135.49], ["M9", 60.54, 138.69], ["M9", 60.54, 141.89], ["M9", 60.54, 145.09], ["M9", 60.54, 148.29], ["M9", 60.54, 185.49], ["M9", 60.54, 188.69], ["M9", 60.54, 191.89], ["M9", 60.54, 195.09], ["M9", 60.54, 198.29], ["M9", 60.54, 235.49], ["M9", 60.54, 238.69], ["M9", 60.54, 241.89], ["M9", 60.54, 245.09], ["M9", 60.54, 248.29], ["M9", 60.54, 285.49], ["M9", 60.54, 288.69], ["M9", 60.54, 291.89], ["M9", 60.54, 295.09], ["M9", 60.54, 298.29], ["M9", 60.54, 335.49], ["M9", 60.54, 338.69], ["M9", 60.54, 341.89], ["M9", 60.54, 345.09], ["M9", 60.54, 348.29], ["M9", 60.54, 385.49], ["M9", 60.54, 388.69], ["M9", 60.54, 391.89], ["M9", 60.54, 395.09], ["M9", 60.54, 398.29], ["M9", 110.54, 35.49], ["M9", 110.54, 38.69], ["M9", 110.54, 41.89], ["M9", 110.54, 45.09], ["M9", 110.54, 48.29], ["M9", 110.54, 85.49], ["M9", 110.54, 88.69], ["M9", 110.54, 91.89], ["M9", 110.54, 95.09], ["M9", 110.54, 98.29], ["M9", 110.54, 135.49], ["M9", 110.54, 138.69], ["M9", 110.54, 141.89], ["M9", 110.54, 145.09], ["M9", 110.54, 148.29], ["M9", 110.54, 185.49], ["M9", 110.54, 188.69], ["M9", 110.54, 191.89], ["M9", 110.54, 195.09], ["M9", 110.54, 198.29], ["M9", 110.54, 235.49], ["M9", 110.54, 238.69], ["M9", 110.54, 241.89], ["M9", 110.54, 245.09], ["M9", 110.54, 248.29], ["M9", 110.54, 285.49], ["M9", 110.54, 288.69], ["M9", 110.54, 291.89], ["M9", 110.54, 295.09], ["M9", 110.54, 298.29], ["M9", 110.54, 335.49], ["M9", 110.54, 338.69], ["M9", 110.54, 341.89], ["M9", 110.54, 345.09], ["M9", 110.54, 348.29], ["M9", 110.54, 385.49], ["M9", 110.54, 388.69], ["M9", 110.54, 391.89], ["M9", 110.54, 395.09], ["M9", 110.54, 398.29], ["M9", 160.54, 35.49], ["M9", 160.54, 38.69], ["M9", 160.54, 41.89], ["M9", 160.54, 45.09], ["M9", 160.54, 48.29], ["M9", 160.54, 85.49], ["M9", 160.54, 88.69], ["M9", 160.54, 91.89], ["M9", 160.54, 95.09], ["M9", 160.54, 98.29], ["M9", 160.54, 135.49], ["M9", 160.54, 138.69], ["M9", 160.54, 141.89], ["M9", 160.54, 145.09], ["M9", 160.54, 148.29], ["M9", 160.54, 185.49], ["M9", 160.54, 188.69], ["M9", 160.54, 191.89], ["M9", 160.54, 195.09], ["M9", 160.54, 198.29], ["M9", 160.54, 235.49], ["M9", 160.54, 238.69], ["M9", 160.54, 241.89], ["M9", 160.54, 245.09], ["M9", 160.54, 248.29], ["M9", 160.54, 285.49], ["M9", 160.54, 288.69], ["M9", 160.54, 291.89], ["M9", 160.54, 295.09], ["M9", 160.54, 298.29], ["M9", 160.54, 335.49], ["M9", 160.54, 338.69], ["M9", 160.54, 341.89], ["M9", 160.54, 345.09], ["M9", 160.54, 348.29], ["M9", 160.54, 385.49], ["M9", 160.54, 388.69], ["M9", 160.54, 391.89], ["M9", 160.54, 395.09], ["M9", 160.54, 398.29], ["M9", 210.54, 35.49], ["M9", 210.54, 38.69], ["M9", 210.54, 41.89], ["M9", 210.54, 45.09], ["M9", 210.54, 48.29], ["M9", 210.54, 85.49], ["M9", 210.54, 88.69], ["M9", 210.54, 91.89], ["M9", 210.54, 95.09], ["M9", 210.54, 98.29], ["M9", 210.54, 135.49], ["M9", 210.54, 138.69], ["M9", 210.54, 141.89], ["M9", 210.54, 145.09], ["M9", 210.54, 148.29], ["M9", 210.54, 185.49], ["M9", 210.54, 188.69], ["M9", 210.54, 191.89], ["M9", 210.54, 195.09], ["M9", 210.54, 198.29], ["M9", 210.54, 235.49], ["M9", 210.54, 238.69], ["M9", 210.54, 241.89], ["M9", 210.54, 245.09], ["M9", 210.54, 248.29], ["M9", 210.54, 285.49], ["M9", 210.54, 288.69], ["M9", 210.54, 291.89], ["M9", 210.54, 295.09], ["M9", 210.54, 298.29], ["M9", 210.54, 335.49], ["M9", 210.54, 338.69], ["M9", 210.54, 341.89], ["M9", 210.54, 345.09], ["M9", 210.54, 348.29], ["M9", 210.54, 385.49], ["M9", 210.54, 388.69], ["M9", 210.54, 391.89], ["M9", 210.54, 395.09], ["M9", 210.54, 398.29], ["M9", 260.54, 35.49], ["M9", 260.54, 38.69], ["M9", 260.54, 41.89], ["M9", 260.54, 45.09], ["M9", 260.54, 48.29], ["M9", 260.54, 85.49], ["M9", 260.54, 88.69], ["M9", 260.54, 91.89], ["M9", 260.54, 95.09], ["M9", 260.54, 98.29], ["M9", 260.54, 135.49], ["M9", 260.54, 138.69], ["M9", 260.54, 141.89], ["M9", 260.54, 145.09], ["M9", 260.54, 148.29], ["M9", 260.54, 185.49], ["M9", 260.54, 188.69], ["M9", 260.54, 191.89], ["M9", 260.54, 195.09], ["M9", 260.54, 198.29], ["M9", 260.54, 235.49], ["M9", 260.54, 238.69], ["M9", 260.54, 241.89], ["M9", 260.54, 245.09], ["M9", 260.54, 248.29], ["M9", 260.54, 285.49], ["M9", 260.54, 288.69], ["M9", 260.54, 291.89], ["M9", 260.54, 295.09], ["M9", 260.54, 298.29], ["M9", 260.54, 335.49], ["M9", 260.54, 338.69], ["M9", 260.54, 341.89], ["M9", 260.54, 345.09], ["M9", 260.54, 348.29], ["M9", 260.54, 385.49], ["M9", 260.54, 388.69], ["M9", 260.54, 391.89], ["M9", 260.54, 395.09], ["M9", 260.54, 398.29], ["M9", 310.54, 35.49], ["M9", 310.54, 38.69], ["M9", 310.54, 41.89], ["M9", 310.54, 45.09], ["M9", 310.54, 48.29], ["M9", 310.54, 85.49], ["M9", 310.54, 88.69], ["M9", 310.54, 91.89], ["M9", 310.54, 95.09], ["M9", 310.54, 98.29], ["M9", 310.54, 135.49], ["M9", 310.54, 138.69], ["M9", 310.54, 141.89], ["M9", 310.54, 145.09], ["M9", 310.54, 148.29], ["M9", 310.54, 185.49], ["M9", 310.54, 188.69], ["M9", 310.54, 191.89], ["M9", 310.54, 195.09], ["M9", 310.54, 198.29], ["M9", 310.54, 235.49], ["M9", 310.54, 238.69], ["M9", 310.54, 241.89], ["M9", 310.54, 245.09], ["M9", 310.54, 248.29], ["M9", 310.54, 285.49], ["M9", 310.54, 288.69], ["M9", 310.54, 291.89], ["M9", 310.54, 295.09], ["M9", 310.54, 298.29], ["M9", 310.54, 335.49], ["M9", 310.54, 338.69], ["M9", 310.54, 341.89], ["M9", 310.54, 345.09], ["M9", 310.54, 348.29], ["M9", 310.54, 385.49], ["M9", 310.54, 388.69], ["M9", 310.54, 391.89], ["M9", 310.54, 395.09], ["M9", 310.54, 398.29]]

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
