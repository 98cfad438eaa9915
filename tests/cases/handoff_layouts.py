# Layouts of the hand-off tests: a block and a top that places it eight
# times. Run by KLayout with -rd out=FOLDER; -rd unmerged=1 leaves the
# block's cell empty in the top's layout, as a top streamed without the
# block's GDS would be, so that the check fails.
import pya

layout = pya.Layout()
layout.dbu = 0.001
metal = layout.layer(19, 0)
block = layout.create_cell("handoff_block")
block.shapes(metal).insert(pya.DBox(0, 0, 10.8, 5.4))
layout.write(f"{out}/handoff_block.gds")

if globals().get("unmerged") == "1":
    block.clear()
top = layout.create_cell("handoff_top")
top.shapes(metal).insert(pya.DBox(0, 0, 50.0, 20.0))
for index in range(8):
    column, row = index % 4, index // 4
    top.insert(pya.DCellInstArray(block.cell_index(), pya.DTrans(1.0 + 12.0 * column, 2.0 + 8.0 * row)))
layout.write(f"{out}/handoff_top.gds", pya.SaveLayoutOptions())
