#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import activity
import netlist

CLOCKS = ("dsp_clk", "afe_rx_clk", "afe_tx_clk", "apb_clk")
GROUPS = ("clock tree", "flops", "combinational", "hold buffers", "SRAM view", "SRAM specification")

# the specification's SRAM power, which the sign-off run adds to the views' own
SPECIFICATION_MW = {"fakeram_256x64": 2.0, "fakeregfile_32x46": 1.2}

LANE_UNITS = [
    ("u_rx.u_ffe.", "FFE"),
    ("u_rx.u_queue.", "LMS update queue"),
    ("u_rx.u_slicer.", "slicer"),
    ("u_rx.u_dfe.", "DFE"),
    ("u_rx.u_training.", "training sequence"),
    ("u_rx.u_deskew.", "deskew"),
    ("u_rx.", "other receive control"),
    ("u_tx.", "precoder and transmit"),
    ("u_capture.", "capture"),
    ("u_registers.", "registers"),
    ("cfg_", "registers"),
    ("u_ft_", "feedthroughs"),
    ("", "port registers"),
]

TOP_UNITS = [
    ("u_rx_fifo.", "RX FIFO"),
    ("g_tx[0].u_tx_fifo.", "TX FIFO, port 0"),
    ("g_tx[1].u_tx_fifo.", "TX FIFO, port 1"),
    ("g_tx[", "TX credit"),
    ("u_tx_dsp_clear.", "TX FIFO clear"),
    ("u_tx_afe_clear.", "TX FIFO clear"),
    ("u_bank_apb.", "register bank, APB side"),
    ("u_bank_dsp.", "register bank, dsp side"),
    ("g_port[0].u_sequencer.", "startup sequencers"),
    ("g_port[1].u_sequencer.", "startup sequencers"),
    ("g_port[0].u_deskew.", "deskew control"),
    ("g_port[1].u_deskew.", "deskew control"),
    ("u_dsp_reset_sync.", "reset synchronizers"),
    ("u_afe_rx_reset_sync.", "reset synchronizers"),
    ("u_afe_tx_reset_sync.", "reset synchronizers"),
    ("u_apb_reset_sync.", "reset synchronizers"),
    ("lane_reset", "reset synchronizers"),
    ("scan_lockup", "scan lockup latch"),
    ("u_lane", "lanes"),
    ("", "lane-facing registers"),
]

LANE_SRAMS = {"deskew register file": "u_rx.u_deskew.u_sram.u_macro",
              "capture RAM": "u_capture.u_sram.u_macro"}
SRAM_PINS = {"deskew register file": ("ren_in", "wen_in"), "capture RAM": ("ce_in", "we_in")}

WIRING = "lane and port wiring"


class ProfileError(Exception):
    pass


def unit_of(name, units):
    for prefix, unit in units:
        if name.startswith(prefix):
            return unit
    raise ProfileError(f"no unit for {name}")


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w\n"]:
            raise ProfileError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                raise ProfileError(f"{path}:{number}: unread line")
            power[words[0]] = (words[1], *[float(word) * 1000 for word in words[2:]])
    return power


def read_figures(path):
    figures = json.loads(path.read_text())["figures"]
    keys = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    missing = [key for key in keys if key not in figures]
    if missing:
        raise ProfileError(f"{path}: no figure {', '.join(missing)}")
    return {key: figures[key]["value"] if isinstance(figures[key], dict) else figures[key] for key in keys}


def spread(weights):
    total = sum(weights.values())
    return {unit: weight / total for unit, weight in weights.items()}


class Attribution:
    """Units of every cell: flops and macros by name, combinational cells by the registers
    and outputs that their fanout reaches, clock cells by the sinks below them."""

    def __init__(self, design, units, clocks):
        self.design = design
        self.units = units
        self.kinds = {name: design.kind(name) for name in design.cells}
        self.tree, self.clock_sinks = netlist.clock_tree(design, clocks)
        self.gate_of = {}
        for name, pin, clock, parent in self.clock_sinks:
            while parent is not None and self.kinds[parent] != "gate":
                parent = self.tree[parent][1]
            if parent is not None:
                self.gate_of[name] = parent
        self.gated = defaultdict(Counter)
        for flop, gate in self.gate_of.items():
            self.gated[gate][unit_of(flop, units)] += 1
        self.forward_memo = {}
        self.backward_memo = {}

    def combinational(self, name):
        return self.kinds[name] in ("logic", "buffer") and name not in self.tree

    def endpoint(self, name, pin, net):
        kind = self.kinds[name]
        if kind in ("flop", "sram"):
            return {unit_of(name, self.units): 1.0}
        if kind == "gate":
            return spread(self.gated[name]) if self.gated[name] else {}
        if kind == "lane":
            return self.backward(net)
        return {}

    def visit(self, start, successors, finish, memo):
        stack = [start]
        entered = set()
        while stack:
            cell = stack[-1]
            if cell in memo:
                stack.pop()
                continue
            waiting = [other for other in successors(cell) if other not in memo and other not in entered]
            entered.add(cell)
            if waiting:
                stack.extend(waiting)
                continue
            memo[cell] = finish(cell)
            stack.pop()
        return memo[start]

    def fanout(self, cell):
        for net in self.design.output_nets(cell):
            for sink, pin in self.design.sinks.get(net, []):
                if self.combinational(sink):
                    yield sink

    def forward(self, cell):
        def finish(cell):
            reached = set()
            for net in self.design.output_nets(cell):
                if net in self.design.outputs:
                    reached |= set(self.backward(net))
                for sink, pin in self.design.sinks.get(net, []):
                    if self.combinational(sink):
                        reached |= set(self.forward_memo.get(sink, {}))
                    else:
                        reached |= set(self.endpoint(sink, pin, net))
            if not reached:
                reached = {WIRING}
            return {unit: 1.0 / len(reached) for unit in reached}
        return self.visit(cell, self.fanout, finish, self.forward_memo)

    def fanin(self, cell):
        for pin, nets in self.design.cells[cell][1].items():
            for net in nets:
                driver = self.design.drivers.get(net, (None, None))[0]
                if driver is not None and self.combinational(driver) and driver != cell:
                    yield driver

    def backward(self, net):
        driver = self.design.drivers.get(net, (None, None))[0]
        if driver is None or self.kinds[driver] == "lane":
            return {WIRING: 1.0}
        if self.kinds[driver] in ("flop", "sram"):
            return {unit_of(driver, self.units): 1.0}
        if not self.combinational(driver):
            return {WIRING: 1.0}

        def finish(cell):
            reached = set()
            for pin, nets in self.design.cells[cell][1].items():
                for other in nets:
                    source = self.design.drivers.get(other, (None, None))[0]
                    if source is None or source == cell or self.kinds[source] == "lane":
                        continue
                    if self.combinational(source):
                        reached |= set(self.backward_memo.get(source, {}))
                    elif self.kinds[source] in ("flop", "sram"):
                        reached.add(unit_of(source, self.units))
            reached = reached or {WIRING}
            return {unit: 1.0 / len(reached) for unit in reached}
        return self.visit(driver, self.fanin, finish, self.backward_memo)

    def clock_leaves(self):
        """Per clock cell, the sink kinds and units below it, a clock gate counting as one
        sink of its own kind."""
        children = defaultdict(list)
        for name, (clock, parent) in self.tree.items():
            if parent is not None:
                children[parent].append(name)
        direct = defaultdict(list)
        for name, pin, clock, parent in self.clock_sinks:
            direct[parent].append(name)
        leaves = {}

        def finish(cell):
            kinds = Counter()
            units = Counter()
            for sink in direct[cell]:
                kind = self.kinds[sink]
                kinds[kind] += 1
                units["lane clock pins" if kind == "lane" else unit_of(sink, self.units)] += 1
            for child in children[cell]:
                if self.kinds[child] == "gate":
                    kinds["gate"] += 1
                    for unit, share in spread(self.gated[child] or Counter({WIRING: 1})).items():
                        units[unit] += share
                else:
                    kinds.update(leaves[child][0])
                    units.update(leaves[child][1])
            return kinds, units
        for name in self.tree:
            self.visit(name, lambda cell: iter(children[cell]), finish, leaves)
        return leaves


def profile_level(build, level, units, clocks, lane_figures=None):
    design_path = build / level / "6_final.v"
    outputs_of = {}
    if lane_figures is not None:
        lane = netlist.Netlist(build / "eq_lane" / "6_final.v", "eq_lane")
        outputs_of["eq_lane"] = {re.sub(r"\[.*", "", port) for port in lane.outputs}
    design = netlist.Netlist(design_path, level, outputs_of)
    attribution = Attribution(design, units, clocks)
    power = read_power(build / "signoff" / level / "power" / "instances.tsv")
    figures = read_figures(build / "signoff" / level / "report.json")
    leaves = attribution.clock_leaves()

    table = defaultdict(lambda: defaultdict(float))
    clock_split = defaultdict(lambda: [0, 0.0])
    clock_cells = defaultdict(Counter)
    holds = {"cells": Counter(), "units": defaultdict(float), "parts": [0.0, 0.0, 0.0], "count": 0,
             "sources": defaultdict(lambda: [0, 0.0])}
    srams = {}
    flop_power = defaultdict(float)
    unlisted = [name for name in design.cells if name not in power]
    if unlisted:
        raise ProfileError(f"{len(unlisted)} cells of the netlist have no power, such as {unlisted[0]}")
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = attribution.kinds.get(name)
        if kind is None:
            if total != 0:
                raise ProfileError(f"{name} ({cell}) has {total} mW and is not in the netlist")
            continue
        if kind == "lane":
            continue
        if kind == "flop":
            table[unit_of(name, units)]["flops"] += total
            flop_power[activity.group_key(re.sub(r"\$_.*$", "", name))] += total
        elif kind == "sram":
            unit = unit_of(name, units)
            table[unit]["SRAM view"] += total
            base = netlist.cell_base(cell)
            table[unit]["SRAM specification"] += SPECIFICATION_MW[base]
            srams[name] = (base, internal, switching, leakage, total)
        elif name in attribution.tree:
            clock = attribution.tree[name][0]
            clock_cells[clock][netlist.cell_base(cell)] += 1
            kinds, reached = leaves[name]
            upper = name
            while not reached and upper is not None:
                upper = attribution.tree[upper][1]
                reached = leaves[upper][1] if upper is not None else Counter({WIRING: 1})
            for unit, share in spread(reached).items():
                table[unit]["clock tree"] += total * share
            if kind == "gate":
                clock_split[(clock, "clock gates")][0] += 1
                clock_split[(clock, "clock gates")][1] += total
                continue
            below_gate = attribution.tree[name][1]
            while below_gate is not None and attribution.kinds[below_gate] != "gate":
                below_gate = attribution.tree[below_gate][1]
            if below_gate is not None:
                clock_split[(clock, "tree below the clock gates")][0] += 1
                clock_split[(clock, "tree below the clock gates")][1] += total
                continue
            labels = {"sram": "tree to SRAM clock pins", "gate": "tree to clock gates",
                      "flop": "tree to ungated flops", "lane": "tree to lane clock pins"}
            if not kinds:
                clock_split[(clock, "loads with no sink")][0] += 1
                clock_split[(clock, "loads with no sink")][1] += total
            for sink_kind, share in spread(kinds).items():
                clock_split[(clock, labels[sink_kind])][1] += total * share
            for sink_kind in kinds:
                clock_split[(clock, labels[sink_kind])][0] += 1
        else:
            reached = attribution.forward(name)
            group = "hold buffers" if name.startswith("hold") else "combinational"
            for unit, share in reached.items():
                table[unit][group] += total * share
            if group == "hold buffers":
                holds["count"] += 1
                holds["cells"][netlist.cell_base(cell)] += 1
                for unit, share in reached.items():
                    holds["units"][unit] += total * share
                for index, part in enumerate((internal, switching, leakage)):
                    holds["parts"][index] += part
                source = "port delay cells (hold_pad)" if name.startswith("hold_pad") else "timing repair"
                holds["sources"][source][0] += 1
                holds["sources"][source][1] += total
    if lane_figures is not None:
        lanes = sum(1 for kind in attribution.kinds.values() if kind == "lane")
        table["lanes"]["lanes"] = lanes * lane_figures["power_mw"]
    return {"design": design, "attribution": attribution, "table": table, "figures": figures,
            "clock_split": clock_split, "clock_cells": clock_cells, "holds": holds, "srams": srams,
            "flop_power": flop_power}


def gating(build, level):
    """Register groups of the synthesized netlist: bits, gated bits and clock."""
    design = netlist.Netlist(build / level / "1_synth.v", level)
    gated_nets = {}
    for name, (cell, pins) in design.cells.items():
        if design.kind(name) == "gate":
            gated_nets[pins["GCLK"][0]] = pins["CLK"][0]
    groups = {}
    for name, (cell, pins) in design.cells.items():
        if design.kind(name) != "flop":
            continue
        clock = pins["CLK"][0]
        gated = clock in gated_nets
        clock = gated_nets.get(clock, clock)
        if clock not in CLOCKS:
            raise ProfileError(f"{level} 1_synth.v: {name} is clocked by {clock}")
        key = activity.group_key(re.sub(r"\$_.*$", "", name))
        entry = groups.setdefault(key, {"bits": 0, "gated": 0, "clock": clock})
        entry["bits"] += 1
        entry["gated"] += gated
    return groups


def hold_shares(build, level, work, source, units):
    groups = gating(build, level)
    vcd, design = activity.simulate(level, work / level, source)
    signals = activity.dump_signals(vcd)
    prefix = "power_profile_dump.bench.dut."
    codes = defaultdict(set)
    for name, code in signals.items():
        if name.startswith(prefix):
            codes[activity.group_key(name[len(prefix):])].add(code)
    watched = {key: (entry["clock"], codes[key]) for key, entry in groups.items() if key in codes}
    missing = sorted(key for key in groups if key not in codes)
    clocks = {f"power_profile_dump.bench.{clock['port']}": clock["port"] for clock in design["clocks"]}
    strobes = {}
    lanes = [""] if level == "eq_lane" else [f"u_lane{lane}." for lane in range(8)]
    for lane in lanes:
        for sram, path in LANE_SRAMS.items():
            for pin in SRAM_PINS[sram]:
                strobes[(lane.rstrip("."), sram, pin)] = f"{prefix}{lane}{path}.{pin}"
    reset = f"power_profile_dump.bench.{design['reset']['port']}"
    edges, changed, high = activity.count_edges(vcd, clocks, reset, watched, strobes)
    rows = []
    for key, entry in groups.items():
        if key not in watched:
            continue
        clock_edges = edges[entry["clock"]]
        share = 1 - changed[key] / clock_edges
        rows.append((key, unit_of(key, units), entry["clock"], entry["bits"], share, entry["gated"]))
    return {"rows": rows, "missing": [(key, groups[key]["bits"]) for key in missing],
            "edges": edges, "access": {key: count / edges["dsp_clk"] for key, count in high.items()}}


def list_table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


def print_power(level, result, order):
    table = result["table"]
    columns = [group for group in GROUPS if any(table[unit][group] for unit in table)]
    if "lanes" in table:
        columns.append("lanes")
    rows = []
    totals = defaultdict(float)
    for unit in order + sorted(unit for unit in table if unit not in order):
        if unit not in table:
            continue
        row_total = sum(table[unit].values())
        rows.append([unit] + [f"{table[unit][group]:.3f}" for group in columns] + [f"{row_total:.3f}"])
        for group in columns:
            totals[group] += table[unit][group]
    total = sum(totals.values())
    rows.append(["total"] + [f"{totals[group]:.3f}" for group in columns] + [f"{total:.3f}"])
    print(heading(f"{level}: power by unit and group (mW)"))
    print(list_table(["unit"] + columns + ["total"], rows))
    reported = result["figures"]["power_mw"]
    print(f"The table adds up to {total:.3f} mW against the report's power_mw of {reported:.3f} mW.\n")
    if abs(total - reported) > 0.0005 * max(reported, 1):
        raise ProfileError(f"{level}: table total {total:.4f} mW is not the report's {reported:.4f} mW")
    return totals


def print_holds(level, shares, limit, flop_power):
    rows = sorted(shares["rows"], key=lambda row: -row[3] * row[4])
    print(heading(f"{level}: cycles in which each register keeps its value"))
    edges = ", ".join(f"{count} {clock}" for clock, count in shares["edges"].items())
    print(f"Rising edges after reset release: {edges}. "
          f"{len(rows)} registers, {sum(row[3] for row in rows)} bits.\n")
    table = []
    for key, unit, clock, bits, share, gated in rows[:limit]:
        state = "yes" if gated == bits else ("no" if gated == 0 else f"{gated} of {bits} bits")
        table.append([f"``{key}``", unit, clock, str(bits), f"{100 * share:.1f}", f"{bits * share:.0f}",
                      f"{1000 * flop_power.get(key, 0):.0f}", state])
    print(list_table(["register", "unit", "clock", "bits", "hold %", "bits x hold", "flops (uW)", "gated"], table))
    if len(rows) > limit:
        rest = rows[limit:]
        print(f"{len(rest)} more registers with {sum(row[3] for row in rest)} bits, whose bits times hold "
              f"share add up to {sum(row[3] * row[4] for row in rest):.0f}, are left out of this table.\n")
    if shares["missing"]:
        names = ", ".join(f"``{key}`` ({bits})" for key, bits in shares["missing"])
        print(f"Flops of the synthesized netlist with no register of that name in the dump: {names}.\n")
    by_unit = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for key, unit, clock, bits, share, gated in rows:
        by_unit[unit][0] += bits
        by_unit[unit][1] += bits * share
        by_unit[unit][2] += gated
        if not gated:
            by_unit[unit][3] += flop_power.get(key, 0) * share
    table = [[unit, str(bits), f"{100 * hold / bits:.1f}", f"{hold:.0f}", str(gated), f"{held:.3f}"]
             for unit, (bits, hold, gated, held) in sorted(by_unit.items(), key=lambda item: -item[1][1])]
    total = sum(entry[3] for entry in by_unit.values())
    table.append(["total", str(sum(entry[0] for entry in by_unit.values())), "",
                  f"{sum(entry[1] for entry in by_unit.values()):.0f}",
                  str(sum(entry[2] for entry in by_unit.values())), f"{total:.3f}"])
    print(heading(f"{level}: hold share by unit", "~"))
    print(list_table(["unit", "bits", "mean hold %", "bits x hold", "gated bits",
                      "ungated flop power x hold (mW)"], table))


def print_access(level, shares):
    print(heading(f"{level}: SRAM access rates on dsp_clk"))
    rows = defaultdict(dict)
    for (lane, sram, pin), rate in shares["access"].items():
        rows[(lane or level, sram)][pin] = rate
    table = []
    for (lane, sram), pins in rows.items():
        read_pin, write_pin = SRAM_PINS[sram]
        table.append([lane, sram, f"``{read_pin}`` {100 * pins[read_pin]:.1f}", f"``{write_pin}`` {100 * pins[write_pin]:.1f}"])
    print(list_table(["lane", "SRAM", "read or enable %", "write %"], table))


def print_clock(level, result):
    print(heading(f"{level}: clock network (mW)"))
    split = result["clock_split"]
    rows = []
    for (clock, part), (cells, mw) in sorted(split.items(), key=lambda item: (CLOCKS.index(item[0][0]), item[0][1])):
        rows.append([clock, part, str(cells), f"{mw:.3f}"])
    total = sum(mw for cells, mw in split.values())
    rows.append(["all", "clock tree", str(len(result["attribution"].tree)), f"{total:.3f}"])
    print(list_table(["clock", "part", "cells", "power"], rows))
    print(f"The report's clock_power_mw is {result['figures']['clock_power_mw']:.3f}. A cell that feeds "
          "several kinds of sink is counted in each row and its power split by sink count.\n")
    rows = []
    for clock in CLOCKS:
        if clock in result["clock_cells"]:
            cells = result["clock_cells"][clock]
            text = ", ".join(f"{count} {cell}" for cell, count in cells.most_common())
            rows.append([clock, str(sum(cells.values())), text])
    print(list_table(["clock", "cells", "cell types"], rows))


def print_holds_buffers(level, result):
    holds = result["holds"]
    print(heading(f"{level}: hold buffers"))
    if not holds["count"]:
        print("The netlist has no hold buffer.\n")
        return
    internal, switching, leakage = holds["parts"]
    total = internal + switching + leakage
    text = ", ".join(f"{count} {cell}" for cell, count in holds["cells"].most_common())
    print(f"{holds['count']} hold buffers ({text}) take {total:.3f} mW, of which {internal:.3f} mW is "
          f"internal, {switching:.3f} mW switching and {leakage:.3f} mW leakage.\n")
    rows = [[source, str(count), f"{mw:.3f}"] for source, (count, mw) in holds["sources"].items()]
    print(list_table(["inserted by", "cells", "power (mW)"], rows))
    rows = [[unit, f"{mw:.3f}", f"{100 * mw / total:.1f}"]
            for unit, mw in sorted(holds["units"].items(), key=lambda item: -item[1])]
    print(list_table(["unit reached", "power (mW)", "share %"], rows))


def print_srams(level, result):
    rows = []
    for name, (cell, internal, switching, leakage, total) in sorted(result["srams"].items()):
        rows.append([f"``{name}``", cell, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                     f"{total:.3f}", f"{SPECIFICATION_MW[cell]:.1f}"])
    if rows:
        print(heading(f"{level}: SRAM view power (mW, estimates)", "~"))
        print(list_table(["instance", "view", "internal", "switching", "leakage", "view total",
                          "specification"], rows))


def main():
    parser = argparse.ArgumentParser(prog="power_profile")
    parser.add_argument("build", type=Path, help="build folder with eq_lane, visor_eq and signoff")
    parser.add_argument("--work", type=Path, required=True, help="folder for the workload simulations")
    parser.add_argument("--source", type=Path, default=Path(__file__).resolve().parents[2],
                        help="checkout whose RTL and bench are simulated")
    parser.add_argument("--rows", type=int, default=40, help="registers listed per level")
    arguments = parser.parse_args()
    try:
        lane = profile_level(arguments.build, "eq_lane", LANE_UNITS, ["dsp_clk"])
        top = profile_level(arguments.build, "visor_eq", TOP_UNITS, list(CLOCKS), lane["figures"])
        lane_order = [unit for prefix, unit in LANE_UNITS]
        top_order = [unit for prefix, unit in TOP_UNITS] + [WIRING]
        for level, result, order in (("eq_lane", lane, lane_order), ("visor_eq", top, top_order)):
            print_power(level, result, list(dict.fromkeys(order)))
            print_srams(level, result)
        missing = 0
        for level, units in (("eq_lane", LANE_UNITS), ("visor_eq", TOP_UNITS)):
            shares = hold_shares(arguments.build, level, arguments.work, arguments.source, units)
            print_holds(level, shares, arguments.rows, (lane if level == "eq_lane" else top)["flop_power"])
            print_access(level, shares)
            missing += len(shares["missing"])
        for level, result in (("eq_lane", lane), ("visor_eq", top)):
            print_clock(level, result)
            print_holds_buffers(level, result)
    except (ProfileError, netlist.NetlistError, activity.ActivityError, OSError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    if missing:
        print(f"FAIL {missing} registers of the synthesized netlists are not in the dumps")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
