import argparse

from own_check import Report, open_block, stop

parser = argparse.ArgumentParser()
parser.add_argument("--database", default="build/eq_lane/6_final.odb")
parser.add_argument("--target", type=float, default=53.0)
# the specification gives 53% as a whole number, so a figure that rounds to it meets it
parser.add_argument("--tolerance", type=float, default=0.5)
args = parser.parse_args()

report = Report("lane_utilization")
block = open_block(report.name, args.database)
micron = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / micron**2
if core_area <= 0:
    stop(report.name, "the core area is empty (no rows)")

# cells, taps and macros over the core, without fill and decap
areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if kind == "CORE_SPACER":
        continue
    area = master.getWidth() * master.getHeight() / micron**2
    if master.isBlock():
        areas["macros"] += area
    elif kind == "CORE_WELLTAP":
        areas["taps"] += area
    else:
        areas["cells"] += area

utilization = 100 * sum(areas.values()) / core_area
parts = ", ".join(f"{key} {value:.1f}" for key, value in areas.items())
report.item(abs(utilization - args.target) < args.tolerance, "utilization",
            f"{utilization:.2f}% ({parts} um2 over a core of {core_area:.1f} um2), "
            f"target {args.target:g}% within {args.tolerance:g} points")
report.finish()
