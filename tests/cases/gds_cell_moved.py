import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--instance", default="spare_0_flop_1")
parser.add_argument("--dx", type=float, default=0.054, help="um, one site of the asap7sc7p5t rows")
parser.add_argument("--output", required=True, help="folder")
args = parser.parse_args()

repository = os.path.dirname(os.path.dirname(os.path.dirname(os.path.realpath(__file__))))
output_dir = os.path.realpath(args.output)
if os.path.commonpath([repository, output_dir]) == repository:
    sys.exit(f"{output_dir} is inside the repository")

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()

found = [instance for instance in top.each_inst() if instance.property(1) == args.instance]
if len(found) != 1:
    sys.exit(f"{len(found)} instances named {args.instance} in {args.gds}")
instance = found[0]
before = instance.dcplx_trans
instance = top.transform(instance, db.DTrans(args.dx, 0.0))

os.makedirs(output_dir, exist_ok=True)
output = os.path.join(output_dir, "cell_moved.gds")
layout.write(output)
print(f"{args.instance} ({instance.cell.name}) moved from {before} to {instance.dcplx_trans} in {output}")
