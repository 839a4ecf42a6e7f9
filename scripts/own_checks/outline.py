import argparse

from own_check import Report, open_block

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="build/visor_eq")
parser.add_argument("--lane", default="build/eq_lane")
parser.add_argument("--ratio", type=float, default=3.0)
# "about 3:1" is taken as within a tenth of the ratio
parser.add_argument("--tolerance", type=float, default=0.3)
args = parser.parse_args()

report = Report("outline")
low = args.ratio - args.tolerance
high = args.ratio + args.tolerance


def die_size(block):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    return die.dx() / micron, die.dy() / micron


top = open_block(report.name, args.top)
top_width, top_height = die_size(top)
top_ratio = top_width / top_height
report.item(low <= top_ratio <= high, "top outline",
            f"{top_width:.3f} x {top_height:.3f} um, {top_ratio:.3f}:1 ({low:g} to {high:g})")

# The lane has no ratio of its own in the specification. Its size sets the top's outline
# through the specification's sum of margins, lanes, channels and strip, which must give 3:1.
lane_width, lane_height = die_size(open_block(report.name, args.lane))
sum_width = 6 + 4 * lane_width + 3 * 12 + 6
sum_height = 45 + 2 * lane_height + 12 + 10
sum_ratio = sum_width / sum_height
report.item(low <= sum_ratio <= high, "lane outline",
            f"{lane_width:.3f} x {lane_height:.3f} um, {lane_width / lane_height:.3f}:1 "
            f"(first estimate 131 x 57 um, {131 / 57:.3f}:1), gives a top of "
            f"{sum_width:.3f} x {sum_height:.3f} um, {sum_ratio:.3f}:1 ({low:g} to {high:g})")

# a top built on an older lane has another outline
micron = top.getDbUnitsPerMicron()
sizes = set()
for inst in top.getInsts():
    master = inst.getMaster()
    if master.getName() == "eq_lane":
        sizes.add((master.getWidth() / micron, master.getHeight() / micron))
text = ", ".join(f"{width:.3f} x {height:.3f} um" for width, height in sorted(sizes)) or "no eq_lane instance"
report.item(sizes == {(lane_width, lane_height)}, "lane in the top", f"{text}, lane database {lane_width:.3f} x {lane_height:.3f} um")
report.finish()
