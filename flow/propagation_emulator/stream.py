# GDS of propagation_emulator: the final DEF with the cells' own layouts and
# the partition's GDS in place of their LEF views.
# Run by KLayout with -rd platform=DIR -rd def_file=FILE -rd partition_lef=FILE
# -rd partition_gds=FILE -rd out=FILE.
import glob
import os
import re
import sys

import pya

PARTITION = "channel_group"

# Cells that may stand without a layout: the memories inside the partition,
# which the kit ships as views only. Any other cell without one stops the
# merge.
EMPTY_ALLOWED = re.compile(r"fake.*")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")
] + [partition_lef]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The LEF views give way to the layouts; vias stay as the DEF drew them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.lower().startswith("via"):
        cell.clear()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)

# The partition's layout is copied in under its own cell. Its cells come
# along as copies of their own, so that nothing of the partition's merge,
# vias included, can clash with the top's cells of the same name.
partition = pya.Layout()
partition.read(partition_gds)
source = partition.cell(PARTITION)
if source is None:
    print(f"stream: {partition_gds} holds no cell {PARTITION}")
    sys.exit(1)
target = layout.cell(PARTITION)
target.clear()
target.copy_tree(source)

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
refused = [name for name in missing if not EMPTY_ALLOWED.match(name)]
if refused:
    print(f"stream: no layout for {', '.join(sorted(refused))}")
    sys.exit(1)

# Cells read from the kit's GDS that the design does not place are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

instances = sum(1 for inst in top.each_inst() if inst.cell.name == PARTITION)
layout.write(out)
print(f"stream: {out} holds {top.name} with {len(used) - 1} cells and {instances} {PARTITION} instances; "
      f"empty by leave: {', '.join(sorted(set(missing))) or 'none'}")
