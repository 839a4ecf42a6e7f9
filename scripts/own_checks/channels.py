import argparse

from own_check import Report, open_block, stop

parser = argparse.ArgumentParser()
parser.add_argument("--database", default="build/visor_eq")
parser.add_argument("--master", default="eq_lane")
parser.add_argument("--lanes", type=int, default=8)
parser.add_argument("--limit", type=float, default=12.0)
args = parser.parse_args()

report = Report("channels")
block = open_block(report.name, args.database)
micron = block.getDbUnitsPerMicron()

lanes = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == args.master:
        box = inst.getBBox()
        lanes[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
if len(lanes) != args.lanes:
    stop(report.name, f"{len(lanes)} {args.master} instances, not {args.lanes}")


def spans_overlap(first, second, axis):
    return first[axis] < second[axis + 2] and second[axis] < first[axis + 2]


def centre(box, axis):
    return box[axis] + box[axis + 2]


# Neighbours share a span across the gap and have no third lane between them. Axis 0 gives
# the east-west gaps between columns, axis 1 the north-south gaps between rows.
for axis, direction in ((0, "east-west"), (1, "north-south")):
    across = 1 - axis
    for near_name, near in sorted(lanes.items()):
        for far_name, far in sorted(lanes.items()):
            if not spans_overlap(near, far, across) or centre(far, axis) <= centre(near, axis):
                continue
            between = [box for box in lanes.values()
                       if spans_overlap(box, near, across) and spans_overlap(box, far, across)
                       and centre(near, axis) < centre(box, axis) < centre(far, axis)]
            if between:
                continue
            gap = (far[axis] - near[axis + 2]) / micron
            report.item(0 <= gap <= args.limit, f"{near_name} to {far_name}",
                        f"{direction} channel {gap:.3f} um (0 to {args.limit:g})")

report.finish()
