import re
import sys

import pya

# variables from klayout -rd: tech, layer_map, lefs, gds, top, in_def, out
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: {top} is not in the DEF")

# cells from the kit's GDS in place of their LEF outlines; vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# the SRAM views hold empty placeholder cells of the bit array
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not placeholder.match(cell.name)]
if empty:
    sys.exit(f"stream: no layout for {', '.join(sorted(empty)[:10])}")
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"stream: cells outside {top}: {', '.join(orphans[:10])}")

result.write(out)
print(f"stream: {out}, {sum(1 for _ in result.each_cell())} cells")
