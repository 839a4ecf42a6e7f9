import argparse
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="build/visor_eq/6_final.gds")
parser.add_argument("--lane", default="build/eq_lane/6_final.gds")
parser.add_argument("--cell", default="eq_lane")
parser.add_argument("--count", type=int, default=8)
args = parser.parse_args()

misses = 0


def item(passed, label, text):
    global misses
    if not passed:
        misses += 1
    print(f"{'PASS' if passed else 'FAIL'} {label}: {text}")


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL lane_gds: {path} is missing")
        sys.exit(2)
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL lane_gds: {path} cannot be read: {error}")
        sys.exit(2)
    print(f"layout {path}, top cell {layout.top_cell().name}")
    return layout


top = load(args.top)
lane = load(args.lane)

# one cell of the lane's name in the top's stream, and its placements in the top cell
cells = [cell for cell in top.each_cell() if cell.name == args.cell]
item(len(cells) == 1, "cell", f"{len(cells)} cell named {args.cell} in {args.top}")
if len(cells) != 1:
    sys.exit(1)
cell = cells[0]
placements = []
for instance in top.top_cell().each_inst():
    if instance.cell_index == cell.cell_index():
        for index in range(instance.size()):
            placements.append(instance.dcplx_trans)
item(len(placements) == args.count and all(trans.rot() == 0 and not trans.is_mirror() for trans in placements),
     "placements", f"{len(placements)} placements in {top.top_cell().name}, all unrotated and unmirrored "
     f"(expected {args.count}): " + ", ".join(f"({trans.disp.x:.3f}, {trans.disp.y:.3f})" for trans in placements))

# the cell holds the routed lane's own layout: no shape differs on any layer
own = lane.top_cell()
differences = 0
layers = 0
for index in lane.layer_indexes():
    info = lane.get_info(index)
    other = top.find_layer(info)
    mine = kdb.Region(own.begin_shapes_rec(index))
    theirs = kdb.Region(cell.begin_shapes_rec(other)) if other is not None else kdb.Region()
    if mine.is_empty() and theirs.is_empty():
        continue
    layers += 1
    differences += (mine ^ theirs).count()
for index in top.layer_indexes():
    info = top.get_info(index)
    if lane.find_layer(info) is None and not kdb.Region(cell.begin_shapes_rec(index)).is_empty():
        layers += 1
        differences += kdb.Region(cell.begin_shapes_rec(index)).count()
item(differences == 0, "content", f"{differences} differing polygons on {layers} layers between {args.cell} in the top "
     f"and {own.name} in {args.lane}")

print(f"lane_gds: {misses} items failed")
sys.exit(1 if misses else 0)
