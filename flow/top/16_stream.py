# Top stream to GDS

import os

import pya

platform = platform_dir  # noqa: F821, given by klayout -rd
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")
flavours = ["R", "L", "SL"]

# Read the technology and its layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Name every LEF by its full path
# The technology names its LEF relative to the DEF's folder, and a DEF streamed from elsewhere loses its vias
# with only a warning.
config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + [os.path.abspath(path) for path in macro_lefs.split()]  # noqa: F821
)
config.read_lef_with_def = False

# Take the cells and partitions from their GDS
# Cells and partitions stay instances of their own layout. The SRAMs have no GDS and stay empty black boxes.
libraries = []
for path in [os.path.join(gds_dir, f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
for path in macro_gds.split():  # noqa: F821
    if not os.path.isfile(path):
        raise RuntimeError(f"stream: no partition GDS {path}")
    library = pya.Layout()
    library.read(path)
    print(f"stream: {path} holds {', '.join(cell.name for cell in library.top_cells())}")
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

# Read the routed DEF
print(f"stream: reading {def_file}")  # noqa: F821
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821
if top is None:
    raise RuntimeError(f"stream: no cell {design} in the DEF")  # noqa: F821

# Check the cells
empty = sorted(
    cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()
)
unexpected = [name for name in empty if not name.startswith("fakeram_")]
instances = sum(1 for _ in top.each_inst())
print(f"stream: {layout.cells()} cells, {instances} instances in {design}, empty: {', '.join(empty) or 'none'}")
# Raise rather than call sys.exit, after which KLayout still exits with status 0.
if unexpected:
    raise RuntimeError(f"stream: cells without layout: {', '.join(unexpected)}")

# Write the GDS
layout.write(gds_file)  # noqa: F821
print(f"stream: wrote {gds_file}")  # noqa: F821
