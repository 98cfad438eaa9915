# Read-back of one level's hand-off GDS in KLayout
# -rd gds, lef and level, and for a level with blocks -rd block, block_lef and instances
import re
import sys

import pya

# The memories stand as empty cells: the kit ships views only.
EMPTY_ALLOWED = re.compile(r"fake.*")

# Rails and straps on the die's edge overhang it by half their width.
OVERHANG_UM = 0.1


def lef_size(path, name):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"MACRO\s+{re.escape(name)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if match is None:
        raise ValueError(f"{path} gives no size for {name}")
    return float(match.group(1)), float(match.group(2))


def outline_fits(cell, width, height):
    box = cell.dbbox()
    return 0 <= box.width() - width <= 2 * OVERHANG_UM and 0 <= box.height() - height <= 2 * OVERHANG_UM


failures = []
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
width, height = lef_size(lef, level)
if tops != [level]:
    failures.append(f"top cells {tops}, not {level} alone")
else:
    top_cell = layout.top_cell()
    box = top_cell.dbbox()
    print(f"gds_check: {level} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells,"
          f" LEF {width:.3f} x {height:.3f} um")
    if not outline_fits(top_cell, width, height):
        failures.append(f"outline {box.width():.3f} x {box.height():.3f} um against the LEF's {width:.3f} x {height:.3f} um")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name))
    if empty:
        failures.append(f"cells without a layout: {', '.join(empty[:10])}")

    if "block" in globals():
        cell = layout.cell(block)
        placed = [] if cell is None else [one for one in top_cell.each_inst() if one.cell_index == cell.cell_index()]
        layers = 0 if cell is None else sum(not cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes())
        print(f"gds_check: {level} holds {len(placed)} {block}, drawn on {layers} layers")
        if len(placed) != int(instances):
            failures.append(f"{len(placed)} instances of {block}, not {instances}")
        if layers == 0:
            failures.append(f"{block} is not drawn: the GDS is not the merged one")
        elif not outline_fits(cell, *lef_size(block_lef, block)):
            failures.append(f"{block} is drawn {cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um,"
                            " not at its LEF's size")

for failure in failures:
    print(f"gds_check: FAIL {level}: {failure}")
print(f"gds_check: {level} {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
