import argparse
import collections

from own_check import Report, is_logic_cell, open_block

parser = argparse.ArgumentParser()
parser.add_argument("databases", nargs="*", default=["build/eq_lane", "build/visor_eq"])
parser.add_argument("--limit", type=float, default=28.0)
args = parser.parse_args()

report = Report("slvt_share")
for path in args.databases:
    block = open_block(report.name, path)
    flavors = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_logic_cell(master):
            name = master.getName()
            flavors[name.rpartition("_ASAP7_75t_")[2] if "_ASAP7_75t_" in name else "other"] += 1
    cells = sum(flavors.values())
    share = 100 * flavors["SL"] / cells if cells else 100.0
    mix = ", ".join(f"{flavor} {count}" for flavor, count in sorted(flavors.items()))
    report.item(cells > 0 and share <= args.limit, block.getName(),
                f"{flavors['SL']} of {cells} cells SLVT, {share:.2f}% (at most {args.limit:g}%); {mix or 'no cells'}")
report.finish()
