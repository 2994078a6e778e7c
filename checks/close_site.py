"""Copy of the abstract with the monitor site or its corridor closed on one layer, a bad input for checks/views.tcl."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("lef", type=Path)
parser.add_argument("out", type=Path)
parser.add_argument("--layer", default="M7")
parser.add_argument("--area", choices=["site", "corridor"], default="site")
args = parser.parse_args()

text = args.lef.read_text()
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.MULTILINE)
if not size or "\n  OBS\n" not in text:
    raise SystemExit(f"close_site: no SIZE or OBS in {args.lef}")
width, height = float(size.group(1)), float(size.group(2))

# the site as the specification places it, 15 x 15 um at 35% of the width and 30% of the height
x0 = round((0.35 * width - 7.5) * 1000) / 1000
y0 = round((0.30 * height - 7.5) * 1000) / 1000
if args.area == "site":
    box = (x0, y0, x0 + 15, y0 + 15)
else:
    # the whole width of the site from the south edge, wherever the corridor lies in it
    box = (x0, 0.0, x0 + 15, y0)
block = f"    LAYER {args.layer} ;\n     RECT  {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;\n"
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text.replace("\n  OBS\n", "\n  OBS\n" + block, 1))
print(f"close_site: {args.out} with {args.layer} over x {box[0]:.3f} to {box[2]:.3f}, y {box[1]:.3f} to {box[3]:.3f} um")
