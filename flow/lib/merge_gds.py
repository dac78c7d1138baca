import glob
import os

import pya

# The routed DEF is streamed with the kit's layer map and the LEF views, and
# every cell is then overwritten by its own layout: the kit's cells from the
# kit's GDS and a hardened block from the GDS of its own run. The SRAMs have no
# layout in the kit, so their cells (MERGE_EMPTY, those inside blocks too) are
# left empty and count as black boxes.
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = os.environ["MERGE_TOP"]
macros = os.environ.get("MACROS", "").split()
empty = os.environ.get("MERGE_EMPTY", "").split()
block_lefs = os.environ.get("MERGE_LEFS", "").split()
block_gds = os.environ.get("MERGE_BLOCK_GDS", "").split()

technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths are given in full, since the technology's own count from the DEF's folder
# and a DEF streamed from elsewhere would lose its vias.
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(kit, "lef", macro + ".lef") for macro in macros]
lefs += block_lefs
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False

layout = pya.Layout()
layout.read(os.environ["MERGE_DEF"], options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"no cell {top_name} in {os.environ['MERGE_DEF']}")

# CELL LAYOUTS
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in sorted(glob.glob(os.path.join(kit, "gds", "asap7sc7p5t_28_*_220121a.gds"))) + block_gds:
    layout.read(path, overwrite)

for macro in empty:
    index = layout.cell_by_name(macro)
    if layout.is_valid_cell_index(index):
        layout.cell(index).clear()

# Cells of the libraries that the design does not place
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.top_cells()):
    if cell.cell_index() not in used:
        layout.delete_cell_rec(cell.cell_index())

# CHECKS
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in empty:
        missing.append(cell.name)
if missing:
    raise RuntimeError(f"cells without a layout: {', '.join(sorted(missing)[:10])}")

# No time stamps in the library and cell records, so that the same layout gives
# the same GDS file, byte for byte, whenever it is built.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["MERGE_GDS"], options)
print(f"{top_name}: {len(list(top.called_cells()))} cells under the top, written to {os.environ['MERGE_GDS']}")
