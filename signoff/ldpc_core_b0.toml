include = ["signoff/ldpc_core.limits.toml", "signoff/ldpc_core_b0_frozen.toml"]
design = "designs/ldpc_core_b0.json"

# Revision B0: the RTL and bench are the patched copies that make b0-rtl writes under the build tree
[vars]
build = "build"

# The revised layout and the netlist synthesized from the revised RTL, which equivalence takes as its reference
[files]
synth = "$build/b0/ldpc_core/synth/ldpc_core.v"
def = "$build/b0/ldpc_core/final/ldpc_core.def"
gds = "$build/b0/ldpc_core/final/ldpc_core.gds"

# B0 is a metal-only revision of the routed A0 core
# The except list is included from signoff/ldpc_core_b0_frozen.toml, which make frozen-except-update writes.
[frozen]
start = "$build/ldpc_core/final/ldpc_core.def"
keep = ["placement", "clock_tree", "base_layers", "pins", "outline"]
layers = ["V0", "M1"]
reason = "B0 is built from A0's spare cells, rewired from V1 up. On each excepted net the only V0 and M1 changes are VIA12s added or removed, each with its M1 enclosure inside an M1 pin of a cell on the net, so the V0 and M1 masks are unchanged (eco/frozen_except.py checks each one, make xor the merged layers)"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The top's queue SRAMs, for the bench that tests the core where it stands
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/ldpc_core.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_core_shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["eco_in"]
reason = "reserved for metal-only revisions"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
         "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
         "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register port carries the top's 32-bit word; the widest core register field holds 14 bits"

[[allow]]
what = "constant_output"
names = ["eco_out[1]"]
reason = "reserved for metal-only revisions; B0 drives only eco_out[0]"

# Partition ports: registered at the pins, 60% of the period left to the top
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
