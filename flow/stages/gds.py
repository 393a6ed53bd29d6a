import os
import sys

import klayout.db as db


def env(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"gds: environment variable {name} is not set")
    return value


block = env("FLOW_BLOCK")
# a block made by an ECO keeps the design name of the block that it came from
design = os.environ.get("FLOW_DESIGN") or block
results = env("FLOW_RESULTS")
kit = os.path.join(env("PDK_ROOT"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
platform = os.path.join(env("FLOW_HOME"), "platforms", "sky130hd")

# macros placed in the block, with the GDS of each, from the block's list
macro_lefs = []
macro_gds = []
listing = os.path.join("flow", block, "macros.txt")
if os.path.exists(listing):
    with open(listing) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                # the reader takes relative LEF paths from the DEF's folder
                macro_lefs.append(os.path.abspath(os.path.expandvars(words[0])))
                macro_gds.append(os.path.abspath(os.path.expandvars(words[1])))
for path in macro_lefs + macro_gds:
    if not os.path.exists(path):
        sys.exit(f"gds: {path} is missing")

# standard cells and macros as drawn
cells = db.Layout()
cells.read(os.path.join(kit, "gds", "sky130_fd_sc_hd.gds"))
for path in macro_gds:
    cells.read(path)

technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(kit, "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(kit, "lef", "sky130_fd_sc_hd.lef"),
] + macro_lefs
lefdef.macro_layouts = [cells]
# The SRAM's LEF has no FOREIGN line, which by default makes the reader draw
# the macro from its LEF; take every macro's drawn layout instead.
lefdef.macro_resolution_mode = 2
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False

layout = db.Layout()
layout.read(os.path.join(results, "5_final.def"), options)
top = layout.top_cell()
if top is None or top.name != design:
    sys.exit(f"gds: the DEF's top cell is not {design}")

# Every cell that the DEF names must have its drawn layout by now.
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or
         (cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA_"))]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {empty[:5]}")

# every component of the DEF placed once in the top cell
with open(os.path.join(results, "5_final.def")) as handle:
    for line in handle:
        if line.startswith("COMPONENTS "):
            components = int(line.split()[1])
            break
    else:
        sys.exit("gds: the DEF has no COMPONENTS section")
placed = sum(inst.size() for inst in top.each_inst() if not layout.cell(inst.cell_index).name.startswith("VIA_"))
if placed != components:
    sys.exit(f"gds: the top cell places {placed} cells, the DEF {components}")

# pins also as drawn metal, so that wires of the level above reach them
for layer in range(68, 73):
    pins = layout.find_layer(layer, 16)
    if pins is None:
        continue
    drawn = layout.layer(layer, 20)
    top.shapes(drawn).insert(top.shapes(pins))

target = os.path.join(results, "5_final.gds")
layout.write(target)
print(f"gds: wrote {target} with {layout.cells()} cells")
