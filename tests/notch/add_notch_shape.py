# Test copy of a top GDS with a shape in the notch

import argparse
import os

import pya

parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("copy_file")
parser.add_argument("--layer", default="30/22")
parser.add_argument("--size", type=float, default=5.0)
arguments = parser.parse_args()

print(f"add_notch_shape: reading {arguments.gds_file}")
layout = pya.Layout()
layout.read(arguments.gds_file)
top = layout.top_cells()[0]

# Put one square in a cell of its own at the centre of the notch, the
# north-east quarter of the boundary's box
die = pya.Region(top.shapes(layout.layer(189, 4))).bbox()
centre = pya.DPoint((die.left + die.width() * 3 / 4) * layout.dbu, (die.bottom + die.height() * 3 / 4) * layout.dbu)
layer, datatype = (int(value) for value in arguments.layer.split("/"))
cell = layout.create_cell("NOTCH_TEST_SHAPE")
half = arguments.size / 2
cell.shapes(layout.layer(layer, datatype)).insert(pya.DBox(-half, -half, half, half))
top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(centre.x, centre.y)))
print(f"add_notch_shape: {arguments.size} um square on {layer}/{datatype} at ({centre.x:.2f}, {centre.y:.2f}) um")

# Write the copy without time stamps
os.makedirs(os.path.dirname(os.path.abspath(arguments.copy_file)), exist_ok=True)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.copy_file, options)
print(f"add_notch_shape: wrote {arguments.copy_file}")
