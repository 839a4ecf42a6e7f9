import argparse
import collections
import os
import re
import sys

import odb

REPEATER = re.compile(r"^(BUF|HB|INV)")
# the data bits alone: the valid bit is one net to every south lane
READ = re.compile(r"^u_rx_fifo\.read_data\\?\[(\d+)\\?\]")

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="build/visor_eq/6_final.odb")
parser.add_argument("--master", default="eq_lane")
parser.add_argument("--keepout", type=float, nargs=2, default=(45.0, 35.0), help="width and height in um")
args = parser.parse_args()


def stop(reason):
    print(f"FAIL receive_segments: {reason}")
    sys.stdout.flush()
    os._exit(2)


if not os.path.isfile(args.top):
    stop(f"{args.top} is missing")
database = odb.dbDatabase.create()
odb.read_db(database, args.top)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"database {args.top}")

lanes = {int(re.sub(r"\D", "", inst.getName())): inst for inst in block.getInsts()
         if inst.getMaster().getName() == args.master}
if sorted(lanes) != list(range(8)):
    stop(f"lanes {sorted(lanes)} in {args.top}")

# the keep-out as specified: on the south edge, one lane width from the west corner, and the
# band between its top and the south row
width = lanes[0].getMaster().getWidth()
keepout_x1 = block.getDieArea().xMin() + width
keepout_x2 = keepout_x1 + round(args.keepout[0] * dbu)
keepout_y2 = round(args.keepout[1] * dbu)
south_row = min(inst.getBBox().yMin() for inst in lanes.values())
band = (keepout_x1, keepout_y2, keepout_x2, south_row)
print(f"band above the keep-out: x {keepout_x1 / dbu:.3f} to {keepout_x2 / dbu:.3f} um, "
      f"y {keepout_y2 / dbu:.3f} to {south_row / dbu:.3f} um")


# the nets of one signal from a driving pin, through repeaters, and the repeaters on the way
def follow(net):
    nets, repeaters, loads = [], 0, []
    queue = [net]
    while queue:
        current = queue.pop()
        nets.append(current)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if REPEATER.match(inst.getMaster().getName()):
                repeaters += 1
                queue += [other.getNet() for other in inst.getITerms()
                          if other.isOutputSignal() and other.getNet() is not None]
            else:
                loads.append(iterm)
    return nets, repeaters, loads


def wire_boxes(net):
    wire = net.getWire()
    if wire is None:
        return []
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    route = odb.dbWirePath()
    while paths.getNextPath(route):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                box = shape.shape
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


rows = collections.defaultdict(list)
for inst in block.getInsts():
    match = READ.match(inst.getName())
    if not match:
        continue
    output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if len(output) != 1:
        stop(f"{inst.getName()} has {len(output)} connected outputs")
    nets, repeaters, loads = follow(output[0].getNet())
    for load in loads:
        if load.getInst().getMaster().getName() != args.master:
            continue
        lane = int(re.sub(r"\D", "", load.getInst().getName()))
        pin = load.getMTerm().getName()
        if pin.startswith("rx_sample"):
            owner = lane
        elif pin.startswith("ft_sample_in"):
            owner = lane - 1
        else:
            continue
        if int(match.group(1)) // 20 != owner:
            stop(f"{inst.getName()} reaches {load.getInst().getName()}/{pin}, not lane {int(match.group(1)) // 20}")
        boxes = [box for net in nets for box in wire_boxes(net)]
        length = sum(max(box[2] - box[0], box[3] - box[1]) for box in boxes)
        start = centre(inst.getBBox())
        end = centre(load.getBBox())
        through = any(box[0] < band[2] and box[2] > band[0] and box[1] < band[3] and box[3] > band[1] for box in boxes)
        rows[(owner, load.getInst().getName(), pin.split("[")[0])].append(
            (length, repeaters, abs(start[0] - end[0]) + abs(start[1] - end[1]), through))
if sorted(key[0] for key in rows) != list(range(8)):
    stop(f"segments from the RX FIFO's output register found for lanes {sorted(key[0] for key in rows)}")

print("\nRX FIFO output register to the pins that take each lane's samples (um)")
print(f"{'lane':>4s}  {'pins':22s}  {'bits':>4s}  {'wire mean':>9s}  {'wire max':>8s}  {'reg to pin max':>14s}"
      f"  {'repeaters max':>13s}  {'over the band':>13s}")
for (owner, inst, pin), values in sorted(rows.items()):
    print(f"{owner:4d}  {inst + '/' + pin:22s}  {len(values):4d}  {sum(v[0] for v in values) / len(values) / dbu:9.1f}"
          f"  {max(v[0] for v in values) / dbu:8.1f}  {max(v[2] for v in values) / dbu:14.1f}"
          f"  {max(v[1] for v in values):13d}  {sum(1 for v in values if v[3]):13d}")
print("receive_segments: done")
sys.stdout.flush()
os._exit(0)
