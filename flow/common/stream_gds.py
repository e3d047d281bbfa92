# Layout stream of a routed level

import re
import sys

import pya


def fail(text):
    print(f"stream_gds: FAIL {text}")
    sys.exit(1)


# read the routed design through its LEF views
kit = pya.Technology()
kit.load(technology)
options = kit.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"stream_gds: read {design}, top cell {top.name}")

# empty the cell views that the LEF gave, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# merge the cell layouts
# A hardened block's layout comes first and brings the kit's cells that it
# uses, so each later file replaces a cell of the same name instead of adding
# its shapes a second time.
# A block's via cells can share a name with the design's own vias and still
# differ in shape, so they are renamed after the block before the merge.
save_part = pya.SaveLayoutOptions()
save_part.gds2_write_timestamps = False
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for index, path in enumerate(cells.split()):
    part = pya.Layout()
    part.read(path)
    renamed = 0
    owner = part.top_cells()[0].name if part.top_cells() else f"part{index}"
    for cell in part.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = f"{owner}_{cell.name}"
            renamed += 1
    if renamed:
        path = f"{stream}.part{index}.gds"
        part.write(path, save_part)
    layout.read(path, merge)
    print(f"stream_gds: merged {path}, {renamed} via cells renamed")

# keep the design's own tree
# Memories without a layout stay as empty cells, which sign-off takes as
# black boxes.
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top.name).copy_tree(top)
allowed = re.compile(empty)
missing = [cell.name for cell in streamed.each_cell()
           if cell.is_empty() and not cell.name.startswith("VIA") and not allowed.fullmatch(cell.name)]
if missing:
    fail(f"{len(missing)} cells without a layout: {' '.join(sorted(missing)[:10])}")

# write without time stamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
streamed.write(stream, save)
print(f"stream_gds: wrote {stream} with {streamed.cells()} cells")
