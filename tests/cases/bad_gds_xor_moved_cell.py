# Bad layout GDS: one standard cell moved east by one placement site

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="shimmy_ilv")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)

# First logic cell by instance name, so that the same cell is moved on every run
cells = sorted((instance.property(1), instance) for instance in top.each_inst()
               if instance.property(1) and not re.match(r"(FILLER|DECAP|TAPCELL)", instance.cell.name))
if not cells:
    print(f"bad case: no named logic cell in {args.top}")
    sys.exit(1)
name, instance = cells[0]
before = instance.dcplx_trans
instance.dcplx_trans = db.DCplxTrans(0.054, 0) * before
layout.write(args.out)
print(f"bad case: {name} ({instance.cell.name}) moved from {before} to {instance.dcplx_trans}")
