#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# The cell models exist for RVT only, and every flavor has the same function.
def simulation_copy(netlist, copy):
    if not os.path.exists(netlist):
        fail(f"{netlist} is missing")
    with open(netlist) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(re.sub(r"\b(\w+_ASAP7_75t)_(L|SL|SRAM)\b", r"\1_R", text))


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of a synthesized netlist after reset")
    parser.add_argument("--block", required=True)
    parser.add_argument("--netlist", help="default: build/BLOCK/1_synth.v")
    parser.add_argument("--block-netlist", action="append", default=[], metavar="MASTER=NETLIST",
                        help="netlist of a hardened block that this level instantiates")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    bench = os.path.join(HERE, f"{arguments.block}_tb.sv")
    if not os.path.exists(bench):
        fail(f"no four-state bench for {arguments.block}")
    sources = []
    netlists = [arguments.netlist or f"build/{arguments.block}/1_synth.v"]
    netlists += [entry.partition("=")[2] for entry in arguments.block_netlist]
    for index, netlist in enumerate(netlists):
        sources.append(os.path.join(arguments.out, f"netlist_{index}.v"))
        simulation_copy(netlist, sources[-1])

    models = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(models) != 5:
        fail(f"expected 5 cell model files in {CELL_MODELS}, found {len(models)}")
    macro_models = sorted(glob.glob("rtl/models/*.sv"))
    program = os.path.join(arguments.out, "four_state.vvp")
    log = os.path.join(arguments.out, "compile.log")
    with open(log, "w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", program, bench]
                                + sources + macro_models + models, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"iverilog ended with status {result.returncode}, see {log}")

    log = os.path.join(arguments.out, "simulation.log")
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", program], stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith(("unknown ", "note: ")):
            print(line)
    # a bench whose outputs start known is not seeing four states
    start = re.search(r"four-state: control bits unknown before reset: (\d+)", text)
    if not start or int(start.group(1)) == 0:
        fail("no control bit was unknown before reset, so unknowns are not simulated")
    summary = re.search(r"four-state: (\d+) cycles checked, (\d+) unknown control bits", text)
    if result.returncode != 0 or not summary:
        fail(f"the simulation did not finish, see {log}")
    cycles, unknown = int(summary.group(1)), int(summary.group(2))
    if cycles == 0:
        fail("no cycle was checked")
    verdict = "PASS" if unknown == 0 else "FAIL"
    print(f"{verdict} {arguments.block}: {cycles} cycles checked, {unknown} unknown control bits")
    sys.exit(1 if unknown else 0)


if __name__ == "__main__":
    main()
