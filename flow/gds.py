import os
import sys

import pya

# def_file, gds_file, lyt, lefs, cells and top come from the command line (-rd)
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(lyt), lefdef.map_file)
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
# cells come in empty from the DEF and take their layouts from the cell libraries below
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
for path in cells.split():
    layout.read(path)

design = layout.cell(top)
if design is None:
    sys.exit(f"gds: no cell {top} in {def_file}")

# every cell that the design places must have a layout of its own, but the memories' empty bit-cell wrappers
empty = sorted({layout.cell(index).name for index in design.called_cells()
                if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_")})
missing = [name for name in empty if "_BITKIT_" not in name]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# the design's top cell and what it places, nothing else
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"gds: wrote {gds_file} with {len(list(design.called_cells()))} cells below {top}")
