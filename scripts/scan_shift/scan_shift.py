#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{' '.join(command[:3])} ended with status {result.returncode}, see {log}")


def write_netlist(block, database, out, inner=False):
    if not os.path.exists(database):
        fail(f"{database} is missing")
    os.makedirs(out, exist_ok=True)
    env = dict(os.environ, BLOCK=block, DATABASE=database, SIM_OUT=out)
    # a block inside this level reads its own settings, not those given for the level
    if inner:
        env.pop("BLOCK_DIR", None)
        env.pop("OUT", None)
    run(["openroad", "-no_init", "-exit", os.path.join(HERE, "netlist.tcl")],
        os.path.join(out, "netlist.log"), env)
    return read_chains(os.path.join(out, "chains.txt"))


def read_chains(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    chains = {"design": None, "clocks": {}, "chains": [], "block_chains": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "design":
                chains["design"] = words[1]
            elif words[0] == "flops":
                chains["clocks"][words[1]] = int(words[2])
            elif words[0] == "chain":
                chains["chains"].append({"in": words[1], "out": words[2], "length": int(words[3])})
            elif words[0] == "block_chain":
                chains["block_chains"].append({"in": words[1], "out": words[2], "master": words[3], "pin": words[4]})
            else:
                fail(f"{path}: unparsed line: {line.strip()}")
    return chains


# The cell models exist for RVT only, and every flavor has the same function.
def simulation_copy(netlist, copy):
    if not os.path.exists(netlist):
        fail(f"{netlist} is missing")
    with open(netlist) as handle:
        text = handle.read()
    text = re.sub(r"\b(\w+_ASAP7_75t)_(L|SL|SRAM)\b", r"\1_R", text)
    with open(copy, "w") as handle:
        handle.write(text)
    return text


# The cell models switch their outputs in the same instant as their inputs, so a flop whose clock
# passes more buffers than its neighbour's takes the neighbour's new output on the same edge. The
# simulation reads copies in which every register and latch output follows its clock by 50 ps,
# while the clock tree keeps no delay. Skew and hold in shift are for the shift-mode timing.
def cell_model_copies(out):
    models = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(models) != 5:
        fail(f"expected 5 cell model files in {CELL_MODELS}, found {len(models)}")
    folder = os.path.join(out, "cells")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for model in models:
        with open(model) as handle:
            text = handle.read()
        registers = len(re.findall(r"^module (?!ICG)\w+", text, re.M)) if "_SEQ_" in model else 0
        text, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.05) (\2, \3);", text, flags=re.M)
        if delayed != registers:
            fail(f"{model}: {delayed} register outputs delayed, expected {registers}")
        copies.append(os.path.join(folder, os.path.basename(model)))
        with open(copies[-1], "w") as handle:
            handle.write(text)
    return copies


def module_ports(text, module):
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {module} is not in the netlist")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;",
                                                match.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        ports[name.lstrip("\\")] = (direction, width)
    if not ports:
        fail(f"no ports found for {module}")
    return ports


def shift_constants(sdc):
    if not os.path.exists(sdc):
        fail(f"{sdc} is missing")
    constants = {}
    with open(sdc) as handle:
        for value, name in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\s\]\}]+)\}?\]", handle.read()):
            constants[name] = value
    if not constants:
        fail(f"{sdc} holds no port by case analysis")
    return constants


def bit_name(name, ports):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match and match.group(1) in ports:
        return match.group(1), int(match.group(2))
    if name in ports:
        return name, None
    fail(f"port {name} is not in the netlist")


def write_bench(path, design, ports, clocks, constants, chains, pattern_bits, seed):
    generator = random.Random(seed)
    total = max(chain["length"] for chain in chains) + pattern_bits
    lines = ["// generated by scripts/scan_shift/scan_shift.py", "`timescale 1ns/1ps", "module scan_shift_tb;", "",
             "  reg shift_clock = 1'b0;", "  always #5 shift_clock = ~shift_clock;", ""]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            if name in clocks:
                continue
            value = constants.get(name, "0")
            lines.append(f"  reg {vector}{name}_value = {{{max(width, 1)}{{1'b{value}}}}};")
        else:
            lines.append(f"  wire {vector}{name}_value;")
    lines.append("")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input" and name in clocks:
            connections.append(f"    .{name}(shift_clock)")
        else:
            connections.append(f"    .{name}({name}_value)")
    lines.append(f"  {design} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    for index, chain in enumerate(chains):
        pattern = "".join(str(generator.randint(0, 1)) for _ in range(pattern_bits))
        port, bit = bit_name(chain["in"], ports)
        chain["in_signal"] = f"{port}_value" + (f"[{bit}]" if bit is not None else "")
        port, bit = bit_name(chain["out"], ports)
        chain["out_signal"] = f"{port}_value" + (f"[{bit}]" if bit is not None else "")
        lines.append(f"  localparam [{pattern_bits - 1}:0] pattern_{index} = {pattern_bits}'b{pattern[::-1]};")
        lines.append(f"  integer errors_{index} = 0;")
        lines.append(f"  integer first_error_{index} = -1;")
    lines.append("  integer edges;")
    lines.append("")

    # Bit k is applied before rising edge k and, through a chain of L inverting flops, is
    # seen at scan-out after edge k + L - 1, inverted when L is odd.
    lines.append("  initial begin")
    for index, chain in enumerate(chains):
        lines.append(f"    {chain['in_signal']} = pattern_{index}[0];")
    lines.append(f"    for (edges = 1; edges <= {total}; edges = edges + 1) begin")
    lines.append("      @(negedge shift_clock);")
    for index, chain in enumerate(chains):
        length = chain["length"]
        inversion = length % 2
        lines.append(f"      if (edges >= {length} && edges < {length + pattern_bits}) begin")
        lines.append(f"        if ({chain['out_signal']} !== (pattern_{index}[edges - {length}] ^ 1'b{inversion})) begin")
        lines.append(f"          if (errors_{index} == 0) first_error_{index} = edges;")
        lines.append(f"          errors_{index} = errors_{index} + 1;")
        lines.append("        end")
        lines.append("      end")
        lines.append(f"      {chain['in_signal']} = edges < {pattern_bits} ? pattern_{index}[edges] : 1'b0;")
    lines.append("    end")
    for index, chain in enumerate(chains):
        lines.append(f"    $display(\"chain {chain['in']} {chain['out']} length {chain['length']} checked {pattern_bits} "
                     f"errors %0d first %0d\", errors_{index}, first_error_{index});")
    lines.append("    $display(\"scan shift done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a placed database")
    parser.add_argument("--block", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block-database", action="append", default=[], metavar="MASTER=DATABASE",
                        help="database of a hardened block whose chains pass through this level")
    parser.add_argument("--netlist", help="simulate this netlist in place of the one written from the database")
    parser.add_argument("--shift-sdc", help="default: constraints/BLOCK_shift.sdc")
    parser.add_argument("--pattern-bits", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    chains = write_netlist(arguments.block, arguments.database, arguments.out)
    netlist = arguments.netlist or os.path.join(arguments.out, "netlist.v")
    sources = [os.path.join(arguments.out, "simulation.v")]
    text = simulation_copy(netlist, sources[0])

    # chains through hardened blocks take that block's own chain length
    blocks = {}
    for entry in arguments.block_database:
        master, _, database = entry.partition("=")
        block_out = os.path.join(arguments.out, master)
        blocks[master] = write_netlist(master, database, block_out, inner=True)
        sources.append(os.path.join(block_out, "simulation.v"))
        simulation_copy(os.path.join(block_out, "netlist.v"), sources[-1])
    simulated = list(chains["chains"])
    for chain in chains["block_chains"]:
        if chain["master"] not in blocks:
            fail(f"chain {chain['in']} passes through {chain['master']}: give --block-database {chain['master']}=DATABASE")
        inner = [c for c in blocks[chain["master"]]["chains"] if c["in"] == chain["pin"]]
        if len(inner) != 1:
            fail(f"{chain['master']} has no chain from {chain['pin']}")
        simulated.append({"in": chain["in"], "out": chain["out"], "length": inner[0]["length"]})
    if not simulated:
        fail("no chain is declared")
    for chain in simulated:
        if chain["length"] <= 0:
            fail(f"chain {chain['in']} has no flops")

    design = chains["design"]
    ports = module_ports(text, design)
    constants = shift_constants(arguments.shift_sdc or f"constraints/{arguments.block}_shift.sdc")
    clocks = set(chains["clocks"])
    for block in blocks.values():
        clocks |= set(block["clocks"]) & set(ports)
    bench = os.path.join(arguments.out, "scan_shift_tb.v")
    write_bench(bench, design, ports, clocks, constants, simulated, arguments.pattern_bits, arguments.seed)

    models = cell_model_copies(arguments.out)
    macro_models = sorted(glob.glob("rtl/models/*.sv"))
    program = os.path.join(arguments.out, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", program, bench] + sources + macro_models + models,
        os.path.join(arguments.out, "compile.log"))
    log = os.path.join(arguments.out, "simulation.log")
    run(["vvp", "-n", program], log)

    results = {}
    done = False
    model_errors = 0
    with open(log) as handle:
        for line in handle:
            model_errors += line.startswith("ERROR:")
            match = re.match(r"chain (\S+) (\S+) length (\d+) checked (\d+) errors (\d+) first (-?\d+)", line)
            if match:
                results[match.group(1)] = match
            elif line.startswith("scan shift done"):
                done = True
    if not done:
        fail(f"the simulation did not finish, see {log}")
    failures = 0
    for chain in simulated:
        match = results.get(chain["in"])
        if not match:
            fail(f"no result for chain {chain['in']}")
        errors = int(match.group(5))
        verdict = "PASS" if errors == 0 else "FAIL"
        failures += errors != 0
        detail = f", first at edge {match.group(6)}" if errors else ""
        print(f"{verdict} chain {chain['in']} -> {chain['out']}: length {chain['length']}, "
              f"{match.group(4)} bits, {errors} wrong{detail}")
    # Shift holds every SRAM enable off, so any error from a macro model fails the run.
    if model_errors:
        print(f"FAIL macro models: {model_errors} errors during shift, see {log}")
        failures += 1
    else:
        print("PASS macro models: no error during shift")
    total = sum(chain["length"] for chain in simulated)
    print(f"{len(simulated)} chains, {total} flops, {failures} failing")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
