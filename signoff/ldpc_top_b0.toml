include = ["signoff/ldpc_top.limits.toml", "signoff/ldpc_top_b0_frozen.toml"]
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
# The except list is included from signoff/ldpc_top_b0_frozen.toml, which make frozen-except-update writes.
[frozen]
start = "$build/ldpc_top/final/ldpc_top.def"
keep = ["placement", "clock_tree", "base_layers", "pins", "outline"]
layers = ["V0", "M1"]
reason = "B0 is built from A0's spare cells, rewired from V1 up. On each excepted net the only V0 and M1 changes are VIA12s added or removed, each with its M1 enclosure inside an M1 pin of a cell on the net, so the V0 and M1 masks are unchanged (eco/frozen_except.py checks each one, make xor the merged layers)"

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
# The B0 partition's own sign-off run, on the same GDS
report = "$build/signoff/ldpc_core_b0/report.json"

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
# Each rail has a bump every 50 um in both axes on its M9 straps, the VSS bumps 3.125 um east and 25 um north of
# the VDD bumps, each 16 um pad over one of its rail's M8 rows. A bump is fed over the strap under its pad.
[power]
# Copied from signoff/ldpc_top.toml, where scripts/bump_sources.py writes them
sources.VDD = [["M9", 8.44, 10.49], ["M9", 8.44, 13.69], ["M9", 8.44, 16.89], ["M9", 8.44, 20.09], ["M9", 8.44, 23.29], ["M9", 8.44, 60.49], ["M9", 8.44, 63.69], ["M9", 8.44, 66.89], ["M9", 8.44, 70.09], ["M9", 8.44, 73.29], ["M9", 8.44, 110.49], ["M9", 8.44, 113.69], ["M9", 8.44, 116.89], ["M9", 8.44, 120.09], ["M9", 8.44, 123.29], ["M9", 8.44, 160.49], ["M9", 8.44, 163.69], ["M9", 8.44, 166.89], ["M9", 8.44, 170.09], ["M9", 8.44, 173.29], ["M9", 8.44, 210.49], ["M9", 8.44, 213.69], ["M9", 8.44, 216.89], ["M9", 8.44, 220.09], ["M9", 8.44, 223.29], ["M9", 8.44, 260.49], ["M9", 8.44, 263.69], ["M9", 8.44, 266.89], ["M9", 8.44, 270.09], ["M9", 8.44, 273.29], ["M9", 8.44, 310.49], ["M9", 8.44, 313.69], ["M9", 8.44, 316.89], ["M9", 8.44, 320.09], ["M9", 8.44, 323.29], ["M9", 8.44, 360.49], ["M9", 8.44, 363.69], ["M9", 8.44, 366.89], ["M9", 8.44, 370.09], ["M9", 8.44, 373.29], ["M9", 58.44, 10.49], ["M9", 58.44, 13.69], ["M9", 58.44, 16.89], ["M9", 58.44, 20.09], ["M9", 58.44, 23.29], ["M9", 58.44, 60.49], ["M9", 58.44, 63.69], ["M9", 58.44, 66.89], ["M9", 58.44, 70.09], ["M9", 58.44, 73.29], ["M9", 58.44, 110.49], ["M9", 58.44, 113.69], ["M9", 58.44, 116.89], ["M9", 58.44, 120.09], ["M9", 58.44, 123.29], ["M9", 58.44, 160.49], ["M9", 58.44, 163.69], ["M9", 58.44, 166.89], ["M9", 58.44, 170.09], ["M9", 58.44, 173.29], ["M9", 58.44, 210.49], ["M9", 58.44, 213.69], ["M9", 58.44, 216.89], ["M9", 58.44, 220.09], ["M9", 58.44, 223.29], ["M9", 58.44, 260.49], ["M9", 58.44, 263.69], ["M9", 58.44, 266.89], ["M9", 58.44, 270.09], ["M9", 58.44, 273.29], ["M9", 58.44, 310.49], ["M9", 58.44, 313.69], ["M9", 58.44, 316.89], ["M9", 58.44, 320.09], ["M9", 58.44, 323.29], ["M9", 58.44, 360.49], ["M9", 58.44, 363.69], ["M9", 58.44, 366.89], ["M9", 58.44, 370.09], ["M9", 58.44, 373.29], ["M9", 108.44, 10.49], ["M9", 108.44, 13.69], ["M9", 108.44, 16.89], ["M9", 108.44, 20.09], ["M9", 108.44, 23.29], ["M9", 108.44, 60.49], ["M9", 108.44, 63.69], ["M9", 108.44, 66.89], ["M9", 108.44, 70.09], ["M9", 108.44, 73.29], ["M9", 108.44, 110.49], ["M9", 108.44, 113.69], ["M9", 108.44, 116.89], ["M9", 108.44, 120.09], ["M9", 108.44, 123.29], ["M9", 108.44, 160.49], ["M9", 108.44, 163.69], ["M9", 108.44, 166.89], ["M9", 108.44, 170.09], ["M9", 108.44, 173.29], ["M9", 108.44, 210.49], ["M9", 108.44, 213.69], ["M9", 108.44, 216.89], ["M9", 108.44, 220.09], ["M9", 108.44, 223.29], ["M9", 108.44, 260.49], ["M9", 108.44, 263.69], ["M9", 108.44, 266.89], ["M9", 108.44, 270.09], ["M9", 108.44, 273.29], ["M9", 108.44, 310.49], ["M9", 108.44, 313.69], ["M9", 108.44, 316.89], ["M9", 108.44, 320.09], ["M9", 108.44, 323.29], ["M9", 108.44, 360.49], ["M9", 108.44, 363.69], ["M9", 108.44, 366.89], ["M9", 108.44, 370.09], ["M9", 108.44, 373.29], ["M9", 158.44, 10.49], ["M9", 158.44, 13.69], ["M9", 158.44, 16.89], ["M9", 158.44, 20.09], ["M9", 158.44, 23.29], ["M9", 158.44, 60.49], ["M9", 158.44, 63.69], ["M9", 158.44, 66.89], ["M9", 158.44, 70.09], ["M9", 158.44, 73.29], ["M9", 158.44, 110.49], ["M9", 158.44, 113.69], ["M9", 158.44, 116.89], ["M9", 158.44, 120.09], ["M9", 158.44, 123.29], ["M9", 158.44, 160.49], ["M9", 158.44, 163.69], ["M9", 158.44, 166.89], ["M9", 158.44, 170.09], ["M9", 158.44, 173.29], ["M9", 158.44, 210.49], ["M9", 158.44, 213.69], ["M9", 158.44, 216.89], ["M9", 158.44, 220.09], ["M9", 158.44, 223.29], ["M9", 158.44, 260.49], ["M9", 158.44, 263.69], ["M9", 158.44, 266.89], ["M9", 158.44, 270.09], ["M9", 158.44, 273.29], ["M9", 158.44, 310.49], ["M9", 158.44, 313.69], ["M9", 158.44, 316.89], ["M9", 158.44, 320.09], ["M9", 158.44, 323.29], ["M9", 158.44, 360.49], ["M9", 158.44, 363.69], ["M9", 158.44, 366.89], ["M9", 158.44, 370.09], ["M9", 158.44, 373.29], ["M9", 208.44, 10.49], ["M9", 208.44, 13.69], ["M9", 208.44, 16.89], ["M9", 208.44, 20.09], ["M9", 208.44, 23.29], ["M9", 208.44, 60.49], ["M9", 208.44, 63.69], ["M9", 208.44, 66.89], ["M9", 208.44, 70.09], ["M9", 208.44, 73.29], ["M9", 208.44, 110.49], ["M9", 208.44, 113.69], ["M9", 208.44, 116.89], ["M9", 208.44, 120.09], ["M9", 208.44, 123.29], ["M9", 208.44, 160.49], ["M9", 208.44, 163.69], ["M9", 208.44, 166.89], ["M9", 208.44, 170.09], ["M9", 208.44, 173.29], ["M9", 208.44, 210.49], ["M9", 208.44, 213.69], ["M9", 208.44, 216.89], ["M9", 208.44, 220.09], ["M9", 208.44, 223.29], ["M9", 208.44, 260.49], ["M9", 208.44, 263.69], ["M9", 208.44, 266.89], ["M9", 208.44, 270.09], ["M9", 208.44, 273.29], ["M9", 208.44, 310.49], ["M9", 208.44, 313.69], ["M9", 208.44, 316.89], ["M9", 208.44, 320.09], ["M9", 208.44, 323.29], ["M9", 208.44, 360.49], ["M9", 208.44, 363.69], ["M9", 208.44, 366.89], ["M9", 208.44, 370.09], ["M9", 208.44, 373.29], ["M9", 258.44, 10.49], ["M9", 258.44, 13.69], ["M9", 258.44, 16.89], ["M9", 258.44, 20.09], ["M9", 258.44, 23.29], ["M9", 258.44, 60.49], ["M9", 258.44, 63.69], ["M9", 258.44, 66.89], ["M9", 258.44, 70.09], ["M9", 258.44, 73.29], ["M9", 258.44, 110.49], ["M9", 258.44, 113.69], ["M9", 258.44, 116.89], ["M9", 258.44, 120.09], ["M9", 258.44, 123.29], ["M9", 258.44, 160.49], ["M9", 258.44, 163.69], ["M9", 258.44, 166.89], ["M9", 258.44, 170.09], ["M9", 258.44, 173.29], ["M9", 258.44, 210.49], ["M9", 258.44, 213.69], ["M9", 258.44, 216.89], ["M9", 258.44, 220.09], ["M9", 258.44, 223.29], ["M9", 258.44, 260.49], ["M9", 258.44, 263.69], ["M9", 258.44, 266.89], ["M9", 258.44, 270.09], ["M9", 258.44, 273.29], ["M9", 258.44, 310.49], ["M9", 258.44, 313.69], ["M9", 258.44, 316.89], ["M9", 258.44, 320.09], ["M9", 258.44, 323.29], ["M9", 258.44, 360.49], ["M9", 258.44, 363.69], ["M9", 258.44, 366.89], ["M9", 258.44, 370.09], ["M9", 258.44, 373.29], ["M9", 308.44, 10.49], ["M9", 308.44, 13.69], ["M9", 308.44, 16.89], ["M9", 308.44, 20.09], ["M9", 308.44, 23.29], ["M9", 308.44, 60.49], ["M9", 308.44, 63.69], ["M9", 308.44, 66.89], ["M9", 308.44, 70.09], ["M9", 308.44, 73.29], ["M9", 308.44, 110.49], ["M9", 308.44, 113.69], ["M9", 308.44, 116.89], ["M9", 308.44, 120.09], ["M9", 308.44, 123.29], ["M9", 308.44, 160.49], ["M9", 308.44, 163.69], ["M9", 308.44, 166.89], ["M9", 308.44, 170.09], ["M9", 308.44, 173.29], ["M9", 308.44, 210.49], ["M9", 308.44, 213.69], ["M9", 308.44, 216.89], ["M9", 308.44, 220.09], ["M9", 308.44, 223.29], ["M9", 308.44, 260.49], ["M9", 308.44, 263.69], ["M9", 308.44, 266.89], ["M9", 308.44, 270.09], ["M9", 308.44, 273.29], ["M9", 308.44, 310.49], ["M9", 308.44, 313.69], ["M9", 308.44, 316.89], ["M9", 308.44, 320.09], ["M9", 308.44, 323.29], ["M9", 308.44, 360.49], ["M9", 308.44, 363.69], ["M9", 308.44, 366.89], ["M9", 308.44, 370.09], ["M9", 308.44, 373.29]]
sources.VSS = [["M9", 11.56, 35.49], ["M9", 11.56, 38.69], ["M9", 11.56, 41.89], ["M9", 11.56, 45.09], ["M9", 11.56, 48.29], ["M9", 11.56, 85.49], ["M9", 11.56, 88.69], ["M9", 11.56, 91.89], ["M9", 11.56, 95.09], ["M9", 11.56, 98.29], ["M9", 11.56, 135.49], ["M9", 11.56, 138.69], ["M9", 11.56, 141.89], ["M9", 11.56, 145.09], ["M9", 11.56, 148.29], ["M9", 11.56, 185.49], ["M9", 11.56, 188.69], ["M9", 11.56, 191.89], ["M9", 11.56, 195.09], ["M9", 11.56, 198.29], ["M9", 11.56, 235.49], ["M9", 11.56, 238.69], ["M9", 11.56, 241.89], ["M9", 11.56, 245.09], ["M9", 11.56, 248.29], ["M9", 11.56, 285.49], ["M9", 11.56, 288.69], ["M9", 11.56, 291.89], ["M9", 11.56, 295.09], ["M9", 11.56, 298.29], ["M9", 11.56, 335.49], ["M9", 11.56, 338.69], ["M9", 11.56, 341.89], ["M9", 11.56, 345.09], ["M9", 11.56, 348.29], ["M9", 11.56, 385.49], ["M9", 11.56, 388.69], ["M9", 11.56, 391.89], ["M9", 11.56, 395.09], ["M9", 11.56, 398.29], ["M9", 61.56, 35.49], ["M9", 61.56, 38.69], ["M9", 61.56, 41.89], ["M9", 61.56, 45.09], ["M9", 61.56, 48.29], ["M9", 61.56, 85.49], ["M9", 61.56, 88.69], ["M9", 61.56, 91.89], ["M9", 61.56, 95.09], ["M9", 61.56, 98.29], ["M9", 61.56, 135.49], ["M9", 61.56, 138.69], ["M9", 61.56, 141.89], ["M9", 61.56, 145.09], ["M9", 61.56, 148.29], ["M9", 61.56, 185.49], ["M9", 61.56, 188.69], ["M9", 61.56, 191.89], ["M9", 61.56, 195.09], ["M9", 61.56, 198.29], ["M9", 61.56, 235.49], ["M9", 61.56, 238.69], ["M9", 61.56, 241.89], ["M9", 61.56, 245.09], ["M9", 61.56, 248.29], ["M9", 61.56, 285.49], ["M9", 61.56, 288.69], ["M9", 61.56, 291.89], ["M9", 61.56, 295.09], ["M9", 61.56, 298.29], ["M9", 61.56, 335.49], ["M9", 61.56, 338.69], ["M9", 61.56, 341.89], ["M9", 61.56, 345.09], ["M9", 61.56, 348.29], ["M9", 61.56, 385.49], ["M9", 61.56, 388.69], ["M9", 61.56, 391.89], ["M9", 61.56, 395.09], ["M9", 61.56, 398.29], ["M9", 111.56, 35.49], ["M9", 111.56, 38.69], ["M9", 111.56, 41.89], ["M9", 111.56, 45.09], ["M9", 111.56, 48.29], ["M9", 111.56, 85.49], ["M9", 111.56, 88.69], ["M9", 111.56, 91.89], ["M9", 111.56, 95.09], ["M9", 111.56, 98.29], ["M9", 111.56, 135.49], ["M9", 111.56, 138.69], ["M9", 111.56, 141.89], ["M9", 111.56, 145.09], ["M9", 111.56, 148.29], ["M9", 111.56, 185.49], ["M9", 111.56, 188.69], ["M9", 111.56, 191.89], ["M9", 111.56, 195.09], ["M9", 111.56, 198.29], ["M9", 111.56, 235.49], ["M9", 111.56, 238.69], ["M9", 111.56, 241.89], ["M9", 111.56, 245.09], ["M9", 111.56, 248.29], ["M9", 111.56, 285.49], ["M9", 111.56, 288.69], ["M9", 111.56, 291.89], ["M9", 111.56, 295.09], ["M9", 111.56, 298.29], ["M9", 111.56, 335.49], ["M9", 111.56, 338.69], ["M9", 111.56, 341.89], ["M9", 111.56, 345.09], ["M9", 111.56, 348.29], ["M9", 111.56, 385.49], ["M9", 111.56, 388.69], ["M9", 111.56, 391.89], ["M9", 111.56, 395.09], ["M9", 111.56, 398.29], ["M9", 161.56, 35.49], ["M9", 161.56, 38.69], ["M9", 161.56, 41.89], ["M9", 161.56, 45.09], ["M9", 161.56, 48.29], ["M9", 161.56, 85.49], ["M9", 161.56, 88.69], ["M9", 161.56, 91.89], ["M9", 161.56, 95.09], ["M9", 161.56, 98.29], ["M9", 161.56, 135.49], ["M9", 161.56, 138.69], ["M9", 161.56, 141.89], ["M9", 161.56, 145.09], ["M9", 161.56, 148.29], ["M9", 161.56, 185.49], ["M9", 161.56, 188.69], ["M9", 161.56, 191.89], ["M9", 161.56, 195.09], ["M9", 161.56, 198.29], ["M9", 161.56, 235.49], ["M9", 161.56, 238.69], ["M9", 161.56, 241.89], ["M9", 161.56, 245.09], ["M9", 161.56, 248.29], ["M9", 161.56, 285.49], ["M9", 161.56, 288.69], ["M9", 161.56, 291.89], ["M9", 161.56, 295.09], ["M9", 161.56, 298.29], ["M9", 161.56, 335.49], ["M9", 161.56, 338.69], ["M9", 161.56, 341.89], ["M9", 161.56, 345.09], ["M9", 161.56, 348.29], ["M9", 161.56, 385.49], ["M9", 161.56, 388.69], ["M9", 161.56, 391.89], ["M9", 161.56, 395.09], ["M9", 161.56, 398.29], ["M9", 211.56, 35.49], ["M9", 211.56, 38.69], ["M9", 211.56, 41.89], ["M9", 211.56, 45.09], ["M9", 211.56, 48.29], ["M9", 211.56, 85.49], ["M9", 211.56, 88.69], ["M9", 211.56, 91.89], ["M9", 211.56, 95.09], ["M9", 211.56, 98.29], ["M9", 211.56, 135.49], ["M9", 211.56, 138.69], ["M9", 211.56, 141.89], ["M9", 211.56, 145.09], ["M9", 211.56, 148.29], ["M9", 211.56, 185.49], ["M9", 211.56, 188.69], ["M9", 211.56, 191.89], ["M9", 211.56, 195.09], ["M9", 211.56, 198.29], ["M9", 211.56, 235.49], ["M9", 211.56, 238.69], ["M9", 211.56, 241.89], ["M9", 211.56, 245.09], ["M9", 211.56, 248.29], ["M9", 211.56, 285.49], ["M9", 211.56, 288.69], ["M9", 211.56, 291.89], ["M9", 211.56, 295.09], ["M9", 211.56, 298.29], ["M9", 211.56, 335.49], ["M9", 211.56, 338.69], ["M9", 211.56, 341.89], ["M9", 211.56, 345.09], ["M9", 211.56, 348.29], ["M9", 211.56, 385.49], ["M9", 211.56, 388.69], ["M9", 211.56, 391.89], ["M9", 211.56, 395.09], ["M9", 211.56, 398.29], ["M9", 261.56, 35.49], ["M9", 261.56, 38.69], ["M9", 261.56, 41.89], ["M9", 261.56, 45.09], ["M9", 261.56, 48.29], ["M9", 261.56, 85.49], ["M9", 261.56, 88.69], ["M9", 261.56, 91.89], ["M9", 261.56, 95.09], ["M9", 261.56, 98.29], ["M9", 261.56, 135.49], ["M9", 261.56, 138.69], ["M9", 261.56, 141.89], ["M9", 261.56, 145.09], ["M9", 261.56, 148.29], ["M9", 261.56, 185.49], ["M9", 261.56, 188.69], ["M9", 261.56, 191.89], ["M9", 261.56, 195.09], ["M9", 261.56, 198.29], ["M9", 261.56, 235.49], ["M9", 261.56, 238.69], ["M9", 261.56, 241.89], ["M9", 261.56, 245.09], ["M9", 261.56, 248.29], ["M9", 261.56, 285.49], ["M9", 261.56, 288.69], ["M9", 261.56, 291.89], ["M9", 261.56, 295.09], ["M9", 261.56, 298.29], ["M9", 261.56, 335.49], ["M9", 261.56, 338.69], ["M9", 261.56, 341.89], ["M9", 261.56, 345.09], ["M9", 261.56, 348.29], ["M9", 261.56, 385.49], ["M9", 261.56, 388.69], ["M9", 261.56, 391.89], ["M9", 261.56, 395.09], ["M9", 261.56, 398.29], ["M9", 311.56, 35.49], ["M9", 311.56, 38.69], ["M9", 311.56, 41.89], ["M9", 311.56, 45.09], ["M9", 311.56, 48.29], ["M9", 311.56, 85.49], ["M9", 311.56, 88.69], ["M9", 311.56, 91.89], ["M9", 311.56, 95.09], ["M9", 311.56, 98.29], ["M9", 311.56, 135.49], ["M9", 311.56, 138.69], ["M9", 311.56, 141.89], ["M9", 311.56, 145.09], ["M9", 311.56, 148.29], ["M9", 311.56, 185.49], ["M9", 311.56, 188.69], ["M9", 311.56, 191.89], ["M9", 311.56, 195.09], ["M9", 311.56, 198.29], ["M9", 311.56, 235.49], ["M9", 311.56, 238.69], ["M9", 311.56, 241.89], ["M9", 311.56, 245.09], ["M9", 311.56, 248.29], ["M9", 311.56, 285.49], ["M9", 311.56, 288.69], ["M9", 311.56, 291.89], ["M9", 311.56, 295.09], ["M9", 311.56, 298.29], ["M9", 311.56, 335.49], ["M9", 311.56, 338.69], ["M9", 311.56, 341.89], ["M9", 311.56, 345.09], ["M9", 311.56, 348.29], ["M9", 311.56, 385.49], ["M9", 311.56, 388.69], ["M9", 311.56, 391.89], ["M9", 311.56, 395.09], ["M9", 311.56, 398.29]]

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
