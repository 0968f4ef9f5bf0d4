# Notch test layouts

import os
import sys

import pya

out_dir = sys.argv[1] if len(sys.argv) > 1 else "build/notch_cases"
os.makedirs(out_dir, exist_ok=True)

width = 200.0
height = 100.0
boundary = (189, 4)
nwell = (31, 0)
metal3 = (30, 0)
metal3_pin = (30, 2)
metal3_fill = (30, 22)
metal3_text = (30, 25)


# Write an L of 200 x 100 um with shapes on and along the notch's edges. The
# bad layouts draw the wells past the row's end or the boundary as the die.
def write(name, nwell_overhang, rectangle):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("NOTCH_TOP")

    # Draw the outline
    corner_x = width / 2
    corner_y = height / 2
    if rectangle:
        outline = pya.DPolygon(pya.DBox(0, 0, width, height))
    else:
        outline = pya.DPolygon([pya.DPoint(0, 0), pya.DPoint(width, 0), pya.DPoint(width, corner_y),
                                pya.DPoint(corner_x, corner_y), pya.DPoint(corner_x, height), pya.DPoint(0, height)])
    top.shapes(layout.layer(*boundary)).insert(outline)

    # Place a block with its own boundary in the south arm, touching the
    # notch's south edge
    block = layout.create_cell("BLOCK")
    block.shapes(layout.layer(*boundary)).insert(pya.DBox(0, 0, 60, 20))
    block.shapes(layout.layer(*metal3)).insert(pya.DBox(5, 5, 55, 20))
    top.insert(pya.DCellInstArray(block.cell_index(), pya.DTrans(120.0, corner_y - 20)))

    # Place a row of cells that ends at the notch's west edge, with the well
    # that the bad layout draws past the cell's outline
    cell = layout.create_cell("ROW_END")
    cell.shapes(layout.layer(*nwell)).insert(pya.DBox(0, 1.89, 3.84 + nwell_overhang, 3.78))
    for row in range(5):
        y = corner_y + 10 + 3.78 * row
        top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(pya.DTrans.R0, corner_x - 3.84, y)))

    # Put a pin and its label on the notch's west edge, and fill in the west arm
    top.shapes(layout.layer(*metal3_pin)).insert(pya.DBox(corner_x - 1.0, 70.0, corner_x, 70.4))
    top.shapes(layout.layer(*metal3_text)).insert(pya.DText("blk_valid", pya.DTrans(corner_x, 70.2)))
    top.shapes(layout.layer(*metal3_fill)).insert(pya.DBox(20, 60, 25, 65))

    path = os.path.join(out_dir, f"{name}.gds")
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)
    print(f"notch_cases: wrote {path}")


write("notch_good", 0.0, False)
write("notch_bad_shape", 0.24, False)
write("notch_bad_boundary", 0.0, True)
