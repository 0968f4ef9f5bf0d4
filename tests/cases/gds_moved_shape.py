# Bad top GDS for the layer comparison

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Move one shape of the top cell, or add boxes, and write the GDS")
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", default="pds_top")
parser.add_argument("--layer", default="10/0", help="layer/datatype of the shape moved or the boxes added")
parser.add_argument("--dx", type=float, default=0.48, help="move in x, um")
parser.add_argument("--dy", type=float, default=0.0, help="move in y, um")
parser.add_argument("--add", action="append", default=[], metavar="X1,Y1,X2,Y2",
                    help="add this box in um instead of moving a shape (repeatable)")
args = parser.parse_args()


def fail(text):
    print(f"gds_moved_shape: FAIL, {text}")
    sys.exit(1)


# Read the layout
layout = db.Layout()
try:
    layout.read(args.input)
except RuntimeError as error:
    fail(f"cannot read {args.input}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.input} has no cell {args.top}")
layer_number, datatype = (int(field) for field in args.layer.split("/"))
shapes = top.shapes(layout.layer(layer_number, datatype))

# Add the boxes
for text in args.add:
    box = db.DBox(*(float(field) for field in text.split(",")))
    shapes.insert(box)
    print(f"gds_moved_shape: added {box} um on {args.layer} of {args.top}")

# Move the first shape of the layer
if not args.add:
    shape = next(iter(shapes.each()), None)
    if shape is None:
        fail(f"{args.top} has no shape on {args.layer}")
    was = shape.dbbox()
    shape.transform(db.DTrans(args.dx, args.dy))
    print(f"gds_moved_shape: moved the {args.layer} shape at {was} um of {args.top} by ({args.dx}, {args.dy}) um")

# Write without time stamps
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.output, options)
print(f"gds_moved_shape: wrote {args.output}")
