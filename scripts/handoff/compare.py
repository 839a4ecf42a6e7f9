import argparse
import hashlib
import json
import os
import re
import sys

# A boundary path timed through the lane's Liberty view stays within a few ps of the flat path
# while the top delivers the transition at which the view's arcs were taken. 10 ps is less than a
# third of the setup uncertainty, so a larger difference means that the views do not stand for the
# design that flat timing judged.
TOLERANCE_PS = 10.0

CORNERS = {"slow": "SS", "fast": "FF"}
KNOWN_WARNINGS = ("Warning 1212:",)
# In shift mode each clock gate's SE is held at 0 against the 1 that scan_en propagates
# (scripts/flat_timing/clock_gates.tcl), and sta warns once a gate.
GATE_RELEASE = re.compile(r"^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\.$")

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", default="build/handoff")
parser.add_argument("--flat", default="build/flat_timing/summary.txt")
parser.add_argument("--signoff", default="build/signoff")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
args = parser.parse_args()

misses = []
unreadable = []


def fail_read(text):
    unreadable.append(text)
    print(f"FAIL {text}")


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


# a read-back report and its session log, or None
def read_back(design, mode, corner):
    report = os.path.join(args.handoff, "readback", f"{design}_{mode}_{corner}.txt")
    log = report[:-4] + ".log"
    if not os.path.isfile(report) or not os.path.isfile(log):
        fail_read(f"{design} {mode} {corner}: no read-back report {report} and log")
        return None
    with open(log) as handle:
        for line in handle:
            if mode == "shift" and GATE_RELEASE.match(line.strip()):
                continue
            if (line.startswith("Warning") or line.startswith("Error")) and not line.startswith(KNOWN_WARNINGS):
                fail_read(f"{design} {mode} {corner}: {log}: {line.strip()}")
                return None
    values = {}
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2:
                values[words[0]] = " ".join(words[1:])
    try:
        result = {
            "setup": float(values["setup_wns_ps"]),
            "hold": float(values["hold_wns_ps"]),
            "unannotated": int(values["unannotated_loads"]),
            "worst_max": values["worst_max"],
            "worst_min": values["worst_min"],
        }
    except (KeyError, ValueError) as error:
        fail_read(f"{design} {mode} {corner}: {report} has no readable {error}")
        return None
    if result["unannotated"]:
        fail_read(f"{design} {mode} {corner}: {result['unannotated']} loaded nets without parasitics")
        return None
    return result


def flat_summary():
    if not os.path.isfile(args.flat):
        fail_read(f"no flat timing summary {args.flat}")
        return {}
    rows = {}
    pattern = re.compile(r"^(func|shift)\s+(slow|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")
    with open(args.flat) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rows[(match.group(1), match.group(2))] = {"setup": float(match.group(3)), "hold": float(match.group(5))}
    return rows


# the worst flat paths that the top's views can time, which leave out the paths inside a lane
def flat_visible():
    if not os.path.isfile(args.flat):
        return {}
    rows = {}
    pattern = re.compile(r"^top\s+(func|shift)\s+(slow|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")
    with open(args.flat) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rows[(match.group(1), match.group(2))] = {"setup": float(match.group(3)), "hold": float(match.group(4))}
    return rows


def signoff_report(design):
    path = os.path.join(args.signoff, design, "report.json")
    if not os.path.isfile(path):
        fail_read(f"no sign-off report {path}")
        return None
    with open(path) as handle:
        return json.load(handle)


def compare(label, measured, reference):
    difference = measured - reference
    passed = abs(difference) <= TOLERANCE_PS
    if not passed:
        misses.append(label)
    print(f"{'PASS' if passed else 'FAIL'} {label}: read-back {measured:+.1f} ps, "
          f"reference {reference:+.1f} ps, difference {difference:+.1f} ps (within {TOLERANCE_PS:g})")


# the hand-off was written from the databases that the sign-off runs judged
sources = os.path.join(args.handoff, "sources.txt")
recorded = {}
if os.path.isfile(sources):
    with open(sources) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                recorded[words[1]] = words[0]
reports = {design: signoff_report(design) for design in ("eq_lane", "visor_eq")}
for design, report in reports.items():
    database = f"build/{design}/6_final.odb"
    if database not in recorded:
        fail_read(f"{sources} does not name {database}")
    elif report is not None:
        judged = report.get("inputs", {}).get(database)
        if judged != recorded[database]:
            fail_read(f"{design}: the hand-off's {database} is not the one that the sign-off run judged")
        else:
            print(f"PASS {design}: hand-off database {recorded[database][:12]} is the sign-off run's")

# top: against the flat paths of both levels that its views can time
flat = flat_summary()
visible = flat_visible()
for mode in args.modes:
    for corner in CORNERS:
        result = read_back("visor_eq", mode, corner)
        if (mode, corner) not in flat or (mode, corner) not in visible:
            fail_read(f"{args.flat} has no row for {mode} {corner}")
            continue
        if result is None:
            continue
        for side in ("setup", "hold"):
            compare(f"visor_eq {mode} {corner} {side} against flat timing", result[side], visible[(mode, corner)][side])

# lane: against its own sign-off run
lane = reports["eq_lane"]
for mode in args.modes:
    for corner, suffix in CORNERS.items():
        result = read_back("eq_lane", mode, corner)
        if lane is None or result is None:
            continue
        for side in ("setup", "hold"):
            key = f"{side}_slack_{mode}_{suffix}_ns"
            if key not in lane.get("figures", {}):
                fail_read(f"eq_lane sign-off report has no {key}")
                continue
            compare(f"eq_lane {mode} {corner} {side} against its sign-off run", result[side], lane["figures"][key] * 1000.0)

if unreadable:
    print(f"handoff read-back: {len(unreadable)} inputs could not be read")
    sys.exit(2)
print(f"handoff read-back: {len(misses)} comparisons outside {TOLERANCE_PS:g} ps")
sys.exit(1 if misses else 0)
