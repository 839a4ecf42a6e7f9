import argparse
import csv
import hashlib
import json
import re
from pathlib import Path

from own_check import Report, stop

parser = argparse.ArgumentParser()
parser.add_argument("--lane", type=Path, default=Path("build/signoff/eq_lane"))
parser.add_argument("--top", type=Path, default=Path("build/signoff/visor_eq"))
parser.add_argument("--root", type=Path, default=Path("."))
parser.add_argument("--instances", default=r"u_lane\d+")
parser.add_argument("--lanes", type=int, default=8)
parser.add_argument("--limit", type=float, default=3.0)
args = parser.parse_args()

report = Report("ir_sum")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_run(folder):
    path = folder / "report.json"
    if not path.is_file():
        stop(report.name, f"{path} is missing: the run has not been made")
    run = json.loads(path.read_text())
    ir = run.get("checks", {}).get("ir")
    if ir is None or ir.get("status") not in ("pass", "fail"):
        stop(report.name, f"{path}: the ir check ended as {ir and ir.get('status')}")

    # the figures must be those of the database that is built now
    databases = [name for name in run.get("inputs", {}) if name.endswith(".odb")]
    if not databases:
        stop(report.name, f"{path} names no database among its inputs")
    for name in databases:
        file = args.root / name
        if not file.is_file():
            stop(report.name, f"{path}: its database {name} is missing")
        if hashlib.sha256(file.read_bytes()).hexdigest() != run["inputs"][name]:
            stop(report.name, f"{path} was run on an older {name}")

    rails = {}
    for item in ir.get("items", []):
        if item["name"].startswith("drop/"):
            found = re.match(r"([0-9.]+) %", item["text"])
            if not found:
                stop(report.name, f"{path}: unreadable item {item['name']}: {item['text']}")
            rails[item["name"][5:]] = float(found.group(1))
    if not rails:
        stop(report.name, f"{path}: the ir check has no drop/ items")
    return run, rails


def read_supply(folder, rail):
    log = folder / "ir" / f"{rail}.log"
    found = re.search(r"Supply voltage\s*:\s*(\S+) V", log.read_text()) if log.is_file() else None
    if not found:
        stop(report.name, f"{log}: no supply voltage")
    return float(found.group(1))


# A ground rail's log gives 0 V and its drop is a rise. Every drop is taken as a share of
# the highest supply of the run, as sign-off takes it.
def read_drops(folder, rail, rails, pattern=None):
    path = folder / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        stop(report.name, f"{path} is missing")
    supply = max(read_supply(folder, other) for other in rails)
    ground = read_supply(folder, rail) == 0
    if supply <= 0:
        stop(report.name, f"{folder}: no rail has a supply voltage")
    with path.open() as handle:
        rows = csv.reader(handle)
        if next(rows, None) != COLUMNS:
            stop(report.name, f"{path}: unexpected header")
        voltages = {}
        for number, row in enumerate(rows, 2):
            if len(row) != len(COLUMNS):
                stop(report.name, f"{path}:{number}: unreadable line")
            if pattern is None or re.fullmatch(pattern, row[0]):
                voltages.setdefault(row[0], []).append(float(row[5]))
    if not voltages:
        stop(report.name, f"{path}: no pin matches {pattern}")
    drops = {}
    for instance, found in voltages.items():
        drops[instance] = 100 * (max(found) if ground else supply - min(found)) / supply
    return drops


lane_run, lane_rails = read_run(args.lane)
figure = lane_run.get("figures", {}).get("ir_drop_pct")
if not isinstance(figure, (int, float)) or abs(figure - max(lane_rails.values())) > 0.001:
    stop(report.name, f"{args.lane}: ir_drop_pct {figure} is not the worst of {lane_rails}")
for rail, drop in lane_rails.items():
    measured = max(read_drops(args.lane, rail, lane_rails).values())
    if abs(measured - drop) > 0.01:
        stop(report.name, f"{args.lane}: {rail}.voltage.csv gives {measured:.4f}%, the report {drop}%")

top_run, top_rails = read_run(args.top)
for rail in sorted(lane_rails):
    if rail not in top_rails:
        stop(report.name, f"{args.top}: no drop/{rail} item")
    drops = read_drops(args.top, rail, top_rails, args.instances)
    if len(drops) != args.lanes:
        stop(report.name, f"{args.top}: {len(drops)} lanes on {rail}, not {args.lanes}")
    worst = max(drops, key=drops.get)
    total = lane_rails[rail] + drops[worst]

    # The lane's run feeds the lane at ideal pins, and the top's worst lane pin need not be
    # where the lane's worst drop is, so the sum bounds the drop from above.
    report.item(total <= args.limit, rail,
                f"lane {lane_rails[rail]:.3f}% (worst inside the lane) + top {drops[worst]:.3f}% "
                f"(worst at a lane's pins, {worst}) = {total:.3f}%, a bound (at most {args.limit:g}%)")
report.finish()
