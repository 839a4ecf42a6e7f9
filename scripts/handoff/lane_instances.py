import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="build/visor_eq/6_final.odb")
parser.add_argument("--lane", default="build/eq_lane/6_final.odb")
parser.add_argument("--master", default="eq_lane")
parser.add_argument("--count", type=int, default=8)
args = parser.parse_args()

misses = 0


def leave(status):
    sys.stdout.flush()
    os._exit(status)


def item(passed, label, text):
    global misses
    if not passed:
        misses += 1
    print(f"{'PASS' if passed else 'FAIL'} {label}: {text}")


def open_block(path):
    if not os.path.isfile(path):
        print(f"FAIL lane_instances: {path} is missing")
        leave(2)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        print(f"FAIL lane_instances: {path} holds no block")
        leave(2)
    print(f"database {path}")
    return database, database.getChip().getBlock()


top_database, top = open_block(args.top)
lane_database, lane = open_block(args.lane)
dbu = top.getDbUnitsPerMicron()

# one master of that name in every library of the top
masters = [master for library in top_database.getLibs() for master in library.getMasters()
           if master.getName() == args.master]
item(len(masters) == 1 and masters[0].isBlock(), "master",
     f"{len(masters)} master named {args.master}" + (f", class {masters[0].getType()}" if masters else ""))
if not masters:
    leave(1)
master = masters[0]

# its size is the routed lane's die
die = lane.getDieArea()
item((master.getWidth(), master.getHeight()) == (die.dx(), die.dy()), "size",
     f"master {master.getWidth() / dbu:.3f} x {master.getHeight() / dbu:.3f} um, "
     f"lane database {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um ({lane.getName()})")

# every instance of it, placed and fixed
instances = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == args.master),
                   key=lambda inst: inst.getName())
item(len(instances) == args.count, "instances", f"{len(instances)} instances of the one master (expected {args.count})")
for inst in instances:
    x, y = inst.getLocation()
    item(inst.getOrient() == "R0" and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), inst.getName(),
         f"at ({x / dbu:.3f}, {y / dbu:.3f}) um, {inst.getOrient()}, {inst.getPlacementStatus()}")

print(f"lane_instances: {misses} items failed")
leave(1 if misses else 0)
