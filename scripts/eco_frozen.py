#!/usr/bin/env python3
"""Write the [frozen] table of the ECO's sign-off from the cells that its stage removed."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("cells", help="the ECO stage's record of added, removed and moved cells")
parser.add_argument("output")
args = parser.parse_args()

removed = []
moved = []
for line in open(args.cells):
    words = line.split()
    if words[:1] == ["removed"]:
        removed.append(words[1])
    elif words[:1] == ["moved"]:
        moved.append(words[1])
if moved:
    sys.exit(f"the ECO moved start cells: {moved[:5]}")

names = ",\n".join(f'  "{name}"' for name in removed)
with open(args.output, "w") as handle:
    handle.write(f"""# written by scripts/eco_frozen.py from the ECO stage's cell record; do not edit
[frozen]
start = "build/pre_top/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
{names}
]
reason = "gates of the register port's old read multiplexer and address decode, and the repair buffers and inverters on those cones, which the new netlist no longer uses; every other cell of the start keeps its place"
""")
