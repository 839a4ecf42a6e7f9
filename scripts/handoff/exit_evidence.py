import argparse
import glob
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default="build/signoff")
parser.add_argument("--lane-synth", default="build/eq_lane/1_synth.v")
parser.add_argument("--master", default="eq_lane")
args = parser.parse_args()

misses = 0


def stop(reason):
    print(f"FAIL exit_evidence: {reason}")
    sys.exit(2)


def item(passed, label, text):
    global misses
    if not passed:
        misses += 1
    print(f"{'PASS' if passed else 'FAIL'} {label}: {text}")


def read(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def check(report, name):
    entry = report.get("checks", {}).get(name)
    if entry is None:
        stop(f"{report['name']} has no {name} check")
    return entry


def proved(entry, name):
    for one in entry.get("items", []):
        if one["name"] == name:
            match = re.match(r"(\d+) of (\d+) ", one["text"])
            if one["status"] != "pass" or match is None:
                return None
            return int(match.group(1)), int(match.group(2))
    return None


# port bits of a module, by name and direction
def module_ports(text, module):
    match = re.search(r"\bmodule\s+" + module + r"\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if match is None:
        stop(f"no module {module}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        bits = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            bits = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, bits)
    if not ports:
        stop(f"module {module} declares no port")
    return ports


lane = json.loads(read(os.path.join(args.signoff, args.master, "report.json")))
top = json.loads(read(os.path.join(args.signoff, "visor_eq", "report.json")))

# lane: the feedthrough ports are compared port bit for port bit
final_lane = read(os.path.join(args.signoff, args.master, "layout", "final.v"))
synth_lane = read(args.lane_synth)
final_ports = module_ports(final_lane, args.master)
synth_ports = module_ports(synth_lane, args.master)
feedthrough = {name: value for name, value in final_ports.items() if name.startswith("ft_")}
item(feedthrough == {name: value for name, value in synth_ports.items() if name.startswith("ft_")},
     "feedthrough ports", f"{len(feedthrough)} ports, "
     f"{sum(bits for direction, bits in feedthrough.values() if direction == 'input')} input and "
     f"{sum(bits for direction, bits in feedthrough.values() if direction == 'output')} output bits, "
     "alike in the synthesized and the final netlist")
equiv = check(lane, "equiv")
outputs = proved(equiv, "outputs")
registers = proved(equiv, "registers")
output_bits = sum(bits for direction, bits in final_ports.values() if direction == "output")
left_out = [note for note in equiv.get("notes", []) if note.startswith("outputs not compared:")]
left_out = [name.strip() for note in left_out for name in note.split(":", 1)[1].split(",")]
unproved = [name for name in left_out if name.startswith("ft_")]
item(equiv["status"] == "pass" and outputs is not None and outputs[0] == outputs[1] == output_bits - len(left_out)
     and not unproved, "lane equivalence",
     f"{equiv['status']}, {outputs[0] if outputs else '?'} of {output_bits} output bits proved "
     f"(not compared: {', '.join(left_out) or 'none'}), so the "
     f"{sum(bits for direction, bits in feedthrough.values() if direction == 'output')} feedthrough output bits are among them; "
     f"{registers[0] if registers else '?'} register next states proved, the entry stations behind the "
     f"{sum(bits for direction, bits in feedthrough.values() if direction == 'input')} input bits among them")

# top: the unused feedthrough inputs are tied in the final netlist, and the equivalence proves every lane input
final_top = read(os.path.join(args.signoff, "visor_eq", "layout", "final.v"))
ties = {}
for cell, instance, body in re.findall(r"^\s*(TIE(?:HI|LO)\w*)\s+(\S+)\s*\((.*?)\);", final_top, re.M | re.S):
    for net in re.findall(r"\.(?:H|L)\(([^)]+)\)", body):
        ties[net.strip()] = cell
tied = {}
lanes = re.findall(r"^\s*" + args.master + r"\s+(\S+)\s*\((.*?)\);", final_top, re.M | re.S)
if len(lanes) != 8:
    stop(f"{len(lanes)} {args.master} instances in the top's final netlist")
for instance, body in lanes:
    count = 0
    for port, nets in re.findall(r"\.(ft_\w+_in)\((.*?)\)\s*(?:,|$)", body, re.S):
        nets = [net.strip() for net in nets.strip("{} \n").split(",")]
        constant = [net for net in nets if net in ties or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net)]
        if constant and len(constant) != len(nets):
            stop(f"{instance}.{port} is tied in part")
        count += len(constant)
    tied[instance] = count
item(all(count > 0 for count in tied.values()), "tie-offs in the top",
     ", ".join(f"{name} {count}" for name, count in sorted(tied.items())) + " feedthrough input bits tied")
macros = proved(check(top, "equiv"), "macros")
lane_inputs = sum(bits for direction, bits in final_ports.values() if direction == "input")
powered = read(os.path.join(args.signoff, "visor_eq", "layout", "final.pg.v"))
supplies = sum(len(re.findall(r"\.(?:VDD|VSS)\(", body))
               for body in re.findall(r"^\s*" + args.master + r"\s+\S+\s*\((.*?)\);", powered, re.M | re.S))
item(macros is not None and macros[0] == macros[1] == 8 * lane_inputs + supplies, "top equivalence",
     f"{macros[0] if macros else '?'} of {macros[1] if macros else '?'} lane input pins proved, which are the "
     f"{8 * lane_inputs} signal input bits of the eight lanes, the {sum(tied.values())} tied ones among them, "
     f"and their {supplies} supply pins")

# latencies: the bench measures each lane and fails when one differs from the lane it is compared with
print("\nlatency by lane, cycles (receive: FIFO output to pcs_rx_sym; transmit: pcs_tx_sym to the TX FIFO)")
runs = sorted(glob.glob(os.path.join(args.signoff, "visor_eq", "bench", "run.test=workload.log")))
runs += sorted(glob.glob(os.path.join(args.signoff, "visor_eq", "gatesim", "final", "run.test=workload.*.log")))
if not runs:
    stop("no workload run under the top's bench or gate simulation")
table = {}
for path in runs:
    text = read(path)
    receive = re.findall(r"receive latency (\d+) cycles, (\d+) symbols checked on lane 0", text)
    transmit = dict(re.findall(r"port (\d) transmit latency (\d+) cycles", text))
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    failures = re.findall(r"^.*\b(?:FAIL|ERROR)\b.*$", text, re.M)
    if len(receive) != 1 or sorted(transmit) != ["0", "1"] or "BENCH PASS" not in text or failures:
        item(False, path, "no passing workload with both latencies: " + (failures[0] if failures else "lines missing"))
        continue
    spread = (figures.get("rx_latency_spread_cycles"), figures.get("tx_latency_spread_cycles"))
    item(spread == ("0", "0"), path, f"receive {receive[0][0]}, transmit {transmit['0']} and {transmit['1']}, "
         f"spread {spread[0]} and {spread[1]}")
    run = "RTL" if "/bench/" in path else "final netlist, " + os.path.basename(path).split(".")[-2]
    table[run] = [(int(receive[0][0]), int(transmit[str(lane // 4)])) for lane in range(8)]
print("lane  " + "  ".join(f"{run:>24s}" for run in table))
for lane in range(8):
    print(f"{lane:4d}  " + "  ".join(f"{'%d rx, %d tx' % table[run][lane]:>24s}" for run in table))

print(f"exit_evidence: {misses} items failed")
sys.exit(1 if misses else 0)
