import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--database", default="build/visor_eq/6_final.odb")
parser.add_argument("--lef", default="build/visor_eq/views/visor_eq.lef")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def stop(reason):
    print(f"FAIL notch_lef: {reason}")
    sys.stdout.flush()
    os._exit(2)


for path in (args.database, args.lef):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# the keep-out: the placement blockage on the south edge. Every routing layer has an obstruction
# from the south edge that holds it and its routing halo, which differs between layers.
notches = [blockage.getBBox() for blockage in block.getBlockages()
           if not blockage.isSoft() and blockage.getBBox().yMin() == die.yMin()]
if len(notches) != 1:
    stop(f"{len(notches)} hard placement blockages on the south edge of {args.database}")
notch = notches[0]
routing = {layer.getName() for layer in database.getTech().getLayers() if layer.getRoutingLevel() > 0}
halos = {}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if (box.yMin() == die.yMin() and box.xMin() <= notch.xMin() and box.xMax() >= notch.xMax()
            and box.yMax() >= notch.yMax()):
        halos.setdefault(box.getTechLayer().getName(), []).append(
            (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if set(halos) != routing:
    stop(f"the keep-out is obstructed on {sorted(halos)}, not on every routing layer {sorted(routing)}")
for name in sorted(halos):
    for box in halos[name]:
        print("{} obstruction ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(name, *(value / dbu for value in box)))
x1, y1, x2, y2 = (value / dbu for value in (notch.xMin(), notch.yMin(), notch.xMax(), notch.yMax()))
print(f"keep-out ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um")

with open(args.lef) as handle:
    text = handle.read()

# The abstract obstructs every layer over the whole block. Each such rectangle becomes three that
# leave the keep-out open: west of it, above it and east of it.
pattern = re.compile(r"^(\s*)RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;\s*$", re.M)
obstructions = text[text.index("  OBS"):text.index("  END", text.index("  OBS"))]
cut = 0


def split(match):
    global cut
    indent, left, bottom, right, top = match.group(1), *(float(value) for value in match.groups()[1:])
    if not (left <= x1 and right >= x2 and bottom <= y1 and top >= y2):
        stop(f"an obstruction ({left}, {bottom}) to ({right}, {top}) does not cover the keep-out")
    cut += 1
    pieces = [(left, bottom, x1, top), (x1, y2, x2, top), (x2, bottom, right, top)]
    return "\n".join(f"{indent}RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;" for a, b, c, d in pieces)


notched = pattern.sub(split, obstructions)
if not cut:
    stop(f"{args.lef} has no obstruction rectangle")
text = text.replace(obstructions, notched)

# no pin may reach into the keep-out
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
    for rect in pattern.finditer(body):
        left, bottom, right, top = (float(value) for value in rect.groups()[1:])
        if left < x2 and right > x1 and bottom < y2 and top > y1:
            stop(f"pin {name} reaches into the keep-out at ({left}, {bottom}) to ({right}, {top})")

with open(args.out, "w") as handle:
    handle.write(text)
print(f"{cut} obstruction rectangles cut round the keep-out in {args.out}")
sys.stdout.flush()
os._exit(0)
