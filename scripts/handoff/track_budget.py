import argparse
import collections
import math
import os
import re
import sys

import odb

VERTICAL = ("M3", "M5", "M7")
# buffers and inverters join the nets of one signal, so a repeated wire counts once
REPEATER = re.compile(r"^(BUF|HB|INV)")
STATION = re.compile(r"^(u_ft_\w+)\.(entry_station|out_data)\\?\[(\d+)\\?\]")

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="build/visor_eq/6_final.odb")
parser.add_argument("--lane", default="build/eq_lane/6_final.odb")
parser.add_argument("--master", default="eq_lane")
parser.add_argument("--step", type=float, default=0.27, help="cut spacing in um")
args = parser.parse_args()


def stop(reason):
    print(f"FAIL track_budget: {reason}")
    sys.stdout.flush()
    os._exit(2)


def open_block(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path} holds no block")
    print(f"database {path}")
    return database, chip.getBlock()


class Level:
    def __init__(self, path):
        self.database, self.block = open_block(path)
        self.tech = self.database.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.tracks = {}
        for grid in self.block.getTrackGrids():
            name = grid.getTechLayer().getName()
            if name in VERTICAL and grid.getNumGridPatternsX():
                origin, count, step = grid.getGridPatternX(0)
                self.tracks[name] = (origin, count, step)
        for name in VERTICAL:
            if name not in self.tracks:
                stop(f"{path}: no vertical track grid on {name}")
        self.segments = collections.defaultdict(list)
        self.blocked = collections.defaultdict(list)
        self.read_wires(path)
        self.read_blockages()
        self.read_signals()

    def microns(self, value):
        return value / self.dbu

    # routed signal and clock wires on the vertical layers, and M6 for its jogs
    def read_wires(self, path):
        for net in self.block.getNets():
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            route = odb.dbWirePath()
            while paths.getNextPath(route):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    box = shape.shape
                    if box.isVia():
                        continue
                    layer = box.getTechLayer().getName()
                    if layer in VERTICAL or layer == "M6":
                        self.segments[layer].append((box.xMin(), box.xMax(), box.yMin(), box.yMax(), net.getName()))
        if not any(self.segments[layer] for layer in VERTICAL):
            stop(f"{path} has no routed wire on {', '.join(VERTICAL)}")

    # supply wires and obstructions, widened by the layer's spacing and half a wire
    def read_blockages(self):
        margin = {name: self.tech.findLayer(name).getSpacing() + self.tech.findLayer(name).getWidth() // 2
                  for name in VERTICAL}
        for net in self.block.getNets():
            if not net.isSpecial():
                continue
            for special in net.getSWires():
                for box in special.getWires():
                    if box.isVia():
                        continue
                    layer = box.getTechLayer().getName()
                    if layer in VERTICAL:
                        self.blocked[layer].append((box.xMin() - margin[layer], box.xMax() + margin[layer],
                                                    box.yMin(), box.yMax()))
        for obstruction in self.block.getObstructions():
            box = obstruction.getBBox()
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in VERTICAL:
                name = layer.getName()
                self.blocked[name].append((box.xMin() - margin[name], box.xMax() + margin[name], box.yMin(), box.yMax()))
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if not master.isBlock():
                continue
            if inst.getOrient() != "R0":
                stop(f"{inst.getName()} is placed {inst.getOrient()}, and only R0 is read")
            x, y = inst.getLocation()
            for box in master.getObstructions():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in VERTICAL:
                    name = layer.getName()
                    self.blocked[name].append((x + box.xMin() - margin[name], x + box.xMax() + margin[name],
                                               y + box.yMin(), y + box.yMax()))

    # each net's signal, through repeaters, and the places of the signal's other pins
    def read_signals(self):
        parent = {}

        def find(name):
            while parent.setdefault(name, name) != name:
                parent[name] = parent[parent[name]]
                name = parent[name]
            return name

        for inst in self.block.getInsts():
            if not REPEATER.match(inst.getMaster().getName()):
                continue
            nets = [iterm.getNet().getName() for iterm in inst.getITerms()
                    if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]
            for name in nets[1:]:
                parent[find(name)] = find(nets[0])
        self.signal = {}
        self.clocks = set()
        self.terminals = collections.defaultdict(list)
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            root = find(net.getName())
            self.signal[net.getName()] = root
            if net.getSigType() == "CLOCK":
                self.clocks.add(root)
            for iterm in net.getITerms():
                if REPEATER.match(iterm.getInst().getMaster().getName()):
                    continue
                box = iterm.getBBox()
                self.terminals[root].append((iterm.getInst().getName(), iterm.getMTerm().getName(),
                                             (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            for bterm in net.getBTerms():
                box = bterm.getBBox()
                self.terminals[root].append(("", bterm.getName(), (box.xMin() + box.xMax()) // 2,
                                             (box.yMin() + box.yMax()) // 2))

    def track_range(self, layer, x1, x2):
        origin, count, step = self.tracks[layer]
        half = self.tech.findLayer(layer).getWidth() // 2
        first = max(0, math.ceil((x1 + half - origin) / step))
        last = min(count - 1, math.floor((x2 - half - origin) / step))
        return origin, step, first, last

    def available(self, layer, x1, x2, y):
        origin, step, first, last = self.track_range(layer, x1, x2)
        free = 0
        boxes = [box for box in self.blocked[layer] if box[2] <= y <= box[3] and box[0] < x2 and box[1] > x1]
        for index in range(first, last + 1):
            centre = origin + index * step
            if not any(box[0] < centre < box[1] for box in boxes):
                free += 1
        return free

    def used(self, layer, segments, x1, x2, y):
        origin, step, first, last = self.track_range(layer, x1, x2)
        taken = set()
        nets = set()
        for segment in segments:
            if not segment[2] < y < segment[3]:
                continue
            low = max(first, math.ceil((segment[0] - origin) / step))
            high = min(last, math.floor((segment[1] - origin) / step))
            if low <= high:
                taken.update(range(low, high + 1))
                nets.add(segment[4])
        return len(taken), nets

    # At every cut across the window: the tracks that the given signals need there, and on each
    # layer the free tracks and those that wires take. Printed at the cut where wires take most.
    def budget(self, label, x1, x2, y1, y2, need, layers=VERTICAL, margin=0.0, kind=None, item=None):
        low = y1 + round(margin * self.dbu)
        high = y2 - round(margin * self.dbu)
        step = round(args.step * self.dbu)
        cuts = [low + step // 2 + index * step for index in range(max(1, (high - low) // step))]
        inside = {layer: [segment for segment in self.segments[layer] if segment[0] < x2 and segment[1] > x1
                          and segment[2] < high and segment[3] > low] for layer in layers}
        best = None
        peak_need = (0, cuts[0])
        for cut in cuts:
            planned = need(cut) if need else set()
            if len(planned) > peak_need[0]:
                peak_need = (len(planned), cut)
            taken = {layer: self.used(layer, inside[layer], x1, x2, cut) for layer in layers}
            total = sum(count for count, nets in taken.values())
            if best is None or total > best[0]:
                best = (total, cut, taken, planned)
        total, cut, taken, planned = best
        signals = {self.signal[name] for count, nets in taken.values() for name in nets}
        items = {item(root) if item else root for root in signals}
        bus = items & planned
        print(f"region {label}: x {self.microns(x1):.3f} to {self.microns(x2):.3f} um, "
              f"y {self.microns(y1):.3f} to {self.microns(y2):.3f} um, {len(cuts)} cuts")
        print(f"  need {peak_need[0]} tracks at most (y {self.microns(peak_need[1]):.2f}); "
              f"busiest cut y {self.microns(cut):.2f}: need {len(planned)}, crossing there {len(bus)} of them "
              f"and {len(items - planned)} other signals")
        for layer in layers:
            count, nets = taken[layer]
            print(f"  {label:28s} {layer}  available {self.available(layer, x1, x2, cut):5d}  used {count:4d}")
        crossing = {segment[4] for segment in self.segments["M6"] if segment[0] < x2 and segment[1] > x1
                    and any(segment[2] < cut < segment[3] for cut in cuts)}
        print(f"  {label:28s} M6  {len(crossing)} nets cross a cut on the east-west layer")
        if kind is not None:
            groups = collections.Counter(kind(root) for root in signals)
            print("  signals at the busiest cut: " + ", ".join(f"{name} {count}" for name, count in sorted(groups.items())))

    # signals with a terminal on each side of the cut, among those given
    def crossing(self, signals, cut):
        found = set()
        for root in signals:
            ys = [terminal[3] for terminal in self.terminals[root]]
            if ys and min(ys) < cut < max(ys):
                found.add(root)
        return found


def lane_pins(level, inst):
    box = inst.getBBox()
    edges = collections.defaultdict(set)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        root = level.signal[net.getName()]
        if pin.xMin() <= box.xMin() + 1:
            edges["west"].add(root)
        elif pin.yMin() <= box.yMin() + 1:
            edges["south"].add(root)
        elif pin.yMax() >= box.yMax() - 1:
            edges["north"].add(root)
    return edges


# top: channels, hops across the row channel, and M7 over each lane
top = Level(args.top)
lanes = sorted((inst for inst in top.block.getInsts() if inst.getMaster().getName() == args.master),
               key=lambda inst: int(re.sub(r"\D", "", inst.getName()) or 0))
if len(lanes) != 8:
    stop(f"{len(lanes)} {args.master} instances in {args.top}, not 8")
master = lanes[0].getMaster()
covered = [box.xMax() for box in master.getObstructions() if box.getTechLayer() is not None
           and box.getTechLayer().getName() == "M5"]
if not covered:
    stop(f"{args.master} has no M5 obstruction")
covered = max(covered)
columns = collections.defaultdict(list)
for inst in lanes:
    columns[inst.getLocation()[0]].append(inst)
columns = [sorted(columns[x], key=lambda inst: -inst.getLocation()[1]) for x in sorted(columns)]
if len(columns) != 4 or any(len(column) != 2 for column in columns):
    stop("the lanes do not stand in four columns of two")
pins = {inst.getName(): lane_pins(top, inst) for inst in lanes}
south_low = min(inst.getBBox().yMin() for inst in lanes)
south_high = min(inst.getBBox().yMax() for inst in lanes)
north_low = max(inst.getBBox().yMin() for inst in lanes)
north_high = max(inst.getBBox().yMax() for inst in lanes)

lane_names = {inst.getName() for inst in lanes}
LANE_GROUPS = (("cfg_", "register bus"), ("ctl_", "lane control"), ("dsp_rst_n", "reset"), ("scan_", "scan"),
               ("test_mode", "scan"), ("dsp_clk", "clock"))


ties = {inst.getName() for inst in top.block.getInsts() if inst.getMaster().getName().startswith("TIE")}


def top_kind(root):
    if any(terminal[0] in ties for terminal in top.terminals[root]):
        return "tie-off"
    names = [terminal[1] for terminal in top.terminals[root] if terminal[0] in lane_names]
    for prefix, group in LANE_GROUPS:
        if any(name.startswith(prefix) for name in names):
            return group
    if names:
        return "lane data"
    if root in top.clocks:
        return "clock"
    ports = sorted(terminal[1] for terminal in top.terminals[root] if terminal[0] == "")
    if ports:
        return ports[0].split("_")[0] + " ports"
    return "top logic"


print("\ncolumn channels: signals from the west pins of the column east of the channel that cross the cut")
for index, column in enumerate(columns):
    x2 = column[0].getLocation()[0]
    x1 = 0 if index == 0 else columns[index - 1][0].getLocation()[0] + covered
    label = "west margin" if index == 0 else f"channel {index - 1}-{index}"
    west = set().union(*(pins[inst.getName()]["west"] for inst in column))
    for row, y1, y2 in (("south row", south_low, south_high), ("north row", north_low, north_high)):
        top.budget(f"{label}, {row}", x1, x2, y1, y2, lambda cut, west=west: top.crossing(west, cut), kind=top_kind)

print("\nrow channel: hops between the south lane's north pins and the north lane's south pins")
for index, (north, south) in enumerate(columns):
    hops = pins[north.getName()]["south"] & pins[south.getName()]["north"]
    x1 = north.getBBox().xMin()
    top.budget(f"row channel, column {index}", x1, x1 + covered, south_high, north_low,
               lambda cut, hops=hops: hops, layers=("M5", "M7"), kind=top_kind)

print("\nover each lane: the plan puts no bus of the top there")
for inst in lanes:
    box = inst.getBBox()
    top.budget(f"over {inst.getName()}", box.xMin(), box.xMin() + covered, box.yMin(), box.yMax(), None, kind=top_kind)

# lane: the feedthrough stations' wires across the lane's height
lane = Level(args.lane)
die = lane.block.getBBox()
stations = collections.defaultdict(dict)
for inst in lane.block.getInsts():
    match = STATION.match(inst.getName())
    if not match:
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = iterm.getMTerm().getName()
        if (match.group(2) == "entry_station" and iterm.isOutputSignal()) or (match.group(2) == "out_data" and name == "D"):
            stations[(match.group(1), int(match.group(3)))][match.group(2)] = (lane.signal[net.getName()], inst)
bits = {key: value for key, value in stations.items() if len(value) == 2}
if not bits:
    stop(f"{args.lane} has no feedthrough station pair")
print(f"\nlane: {len(bits)} feedthrough bits with both stations")

# a feedthrough bit runs from its input pin through both stations to its output pin
chains = {}
for (group, bit), ends in bits.items():
    roots = {ends["entry_station"][0], ends["out_data"][0]}
    for port in ("in", "out"):
        bterm = lane.block.findBTerm(f"{group[2:]}_{port}[{bit}]")
        if bterm is None or bterm.getNet() is None:
            stop(f"no connected pin {group[2:]}_{port}[{bit}]")
        roots.add(lane.signal[bterm.getNet().getName()])
    for root in roots:
        chains[root] = (group, bit)


def chain_item(root):
    return chains.get(root, root)


def span(key):
    ys = [terminal[3] for root, owner in chains.items() if owner == key for terminal in lane.terminals[root]]
    return min(ys), max(ys)


spans = {key: span(key) for key in bits}


def feedthrough_need(cut):
    return {key for key, (low, high) in spans.items() if low < cut < high}


def lane_kind(root):
    return "feedthrough" if root in chains else "lane logic"


data_pins = [bterm.getBBox() for bterm in lane.block.getBTerms()
             if bterm.getSigType() == "SIGNAL" and (bterm.getBBox().yMin() <= die.yMin() + 1 or bterm.getBBox().yMax() >= die.yMax() - 1)]
band_low = min(box.xMin() for box in data_pins)
band_high = max(box.xMax() for box in data_pins)
margin = 2.0
middle = (die.yMin() + die.yMax()) // 2
print(f"feedthrough bits spanning the lane's middle: {len(feedthrough_need(middle))}")
for label, x1, x2 in (("lane, whole width", die.xMin(), die.xMax()), ("lane, pin band", band_low, band_high),
                      ("lane, east of the band", band_high, die.xMax())):
    lane.budget(label, x1, x2, die.yMin(), die.yMax(), feedthrough_need, layers=("M3", "M5"), margin=margin,
                kind=lane_kind, item=chain_item)

# stations beside their pins
pin_places = {bterm.getName(): bterm.getBBox() for bterm in lane.block.getBTerms()}
print("\nstations: distance from the register to its lane pin, um")
for name in sorted({key[0] for key in bits}):
    for end, port in (("entry_station", "in"), ("out_data", "out")):
        distances = []
        for (group, bit), ends in bits.items():
            if group != name:
                continue
            pin = pin_places.get(f"{name[2:]}_{port}[{bit}]")
            if pin is None:
                stop(f"no pin {name[2:]}_{port}[{bit}]")
            box = ends[end][1].getBBox()
            distances.append(abs(box.xMin() + box.xMax() - pin.xMin() - pin.xMax()) // 2
                             + abs(box.yMin() + box.yMax() - pin.yMin() - pin.yMax()) // 2)
        print(f"  {name}.{end:14s} {len(distances):3d} bits  mean {lane.microns(sum(distances) / len(distances)):6.2f}"
              f"  max {lane.microns(max(distances)):6.2f}")
print("track_budget: done")
sys.stdout.flush()
os._exit(0)
