import argparse
import os

import klayout.db as kdb

from own_check import Report, stop

parser = argparse.ArgumentParser()
parser.add_argument("--gds", default="build/visor_eq/6_final.gds")
parser.add_argument("--lane-cell", default="eq_lane")
parser.add_argument("--size", type=float, nargs=2, default=(45.0, 35.0))
# for a look at another layout: the distance from the west corner in um, instead of a lane width
parser.add_argument("--west", type=float)
args = parser.parse_args()

report = Report("keepout_gds")
DIE_AREA = (235, 0)
NAMES = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
         18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}

if not os.path.isfile(args.gds):
    stop(report.name, f"{args.gds} is missing")
layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    stop(report.name, f"{args.gds} cannot be read: {error}")
top = layout.top_cell()
die_layer = layout.find_layer(*DIE_AREA)
if die_layer is None or top.bbox_per_layer(die_layer).empty():
    stop(report.name, f"{args.gds}: {top.name} has no die area on {DIE_AREA[0]}/{DIE_AREA[1]}")
die = top.bbox_per_layer(die_layer)

# the area as specified: on the south edge, one lane width from the west corner
if args.west is None:
    lane = layout.cell(args.lane_cell)
    if lane is None or lane.bbox_per_layer(die_layer).empty():
        stop(report.name, f"{args.gds}: no cell {args.lane_cell} with a die area")
    left = die.left + lane.bbox_per_layer(die_layer).width()
else:
    left = die.left + round(args.west / layout.dbu)
area = kdb.Box(left, die.bottom, left + round(args.size[0] / layout.dbu), die.bottom + round(args.size[1] / layout.dbu))
print(f"{args.gds}: top cell {top.name}, keep-out {area.to_dtype(layout.dbu)} um")

# every drawn layer but the die area, down through the lanes and cells
window = kdb.Region(area)
for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
    info = layout.get_info(index)
    if (info.layer, info.datatype) == DIE_AREA:
        continue
    inside = kdb.Region(top.begin_shapes_rec_touching(index, area)) & window
    name = NAMES.get(info.layer, "") if info.datatype == 0 else ""
    label = f"{name} ({info.layer}/{info.datatype})" if name else f"{info.layer}/{info.datatype}"
    report.item(inside.is_empty(), label, f"{inside.count()} polygons inside, {inside.area() * layout.dbu**2:.3f} um2")
report.finish()
