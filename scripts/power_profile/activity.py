import json
import re
import subprocess
from pathlib import Path

MODELS = ["rtl/models/fakeram_256x64.sv", "rtl/models/fakeregfile_32x46.sv"]
# Release 1.1's clock gate wrapper instantiates the kit's ICG cell, which the benches take from
# the output comparison's cell model; an RTL without the wrapper leaves the model unused.
CELL_MODELS = [Path(__file__).resolve().parents[1] / "output_compare" / "icg_model.sv"]

WRAPPER = """module power_profile_dump;
  {bench} bench ();

  initial begin
    $dumpfile("{vcd}");
    $dumpvars(0, bench);
  end
endmodule
"""


class ActivityError(Exception):
    pass


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        raise ActivityError(f"{command[0]} ended with status {result.returncode}, see {log}")


def passed(log):
    lines = log.read_text().splitlines()
    return "BENCH PASS" in lines and not any("BENCH FAIL" in line or "%Error" in line for line in lines)


def simulate(level, work, source):
    """Build the bench of one level with a dump wrapper and run its workload."""
    design = json.loads((source / "designs" / f"{level}.json").read_text())
    work.mkdir(parents=True, exist_ok=True)
    vcd = work / "workload.vcd"
    log = work / "run.log"
    if vcd.exists() and log.exists() and passed(log):
        return vcd, design

    wrapper = work / "power_profile_dump.sv"
    wrapper.write_text(WRAPPER.format(bench=design["bench"]["top"], vcd=vcd))

    # the top traces only its own logic and the lanes' SRAM pins, to keep the dump small
    control = work / "tracing.vlt"
    lines = ["`verilator_config"]
    if design["top"] != "eq_lane":
        lines.append('tracing_off -scope "power_profile_dump.bench.dut.u_lane*"')
        lines.append('tracing_on -scope "power_profile_dump.bench.dut.u_lane*.u_sram.u_macro"')
    control.write_text("\n".join(lines) + "\n")

    sources = [str(source / name) for name in MODELS + design["files"] + design["bench"]["files"]]
    sources += [str(model) for model in CELL_MODELS]
    command = ["verilator", "--binary", "--timing", "--trace", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", "4", "--Mdir", str(work / "obj"),
               "--top-module", "power_profile_dump", "-o", "bench",
               f"-I{source / 'tb'}", str(control), *sources, str(wrapper)]
    run(command, work / "build.log", source)

    period = design["clocks"][0]["period_ns"]
    run([str(work / "obj" / "bench"), "+test=workload", f"+period_ns={period}"], log, source)
    if not passed(log):
        raise ActivityError(f"the workload run did not end in BENCH PASS, see {log}")
    return vcd, design


def read_header(handle):
    """Identifier code of each signal of the dump, by full name without its index range."""
    scopes = []
    signals = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            signals[".".join(scopes + [words[4]])] = words[3]
        elif words[0] == "$enddefinitions":
            return signals
    raise ActivityError("the dump has no $enddefinitions")


def count_edges(vcd, clocks, reset, groups, strobes):
    """Rising edges of each clock after the reset port is released, the edges of its own
    clock at which each register group changed, and the dsp_clk edges at which each strobe
    was 1 just before the edge. A group is a clock label and a set of codes."""
    edges = dict.fromkeys(clocks.values(), 0)
    changed = dict.fromkeys(groups, 0)
    high = dict.fromkeys(strobes, 0)
    groups_of = {}
    for group, (clock, codes) in groups.items():
        for code in codes:
            groups_of.setdefault(code, []).append((group, clock))
    with open(vcd) as handle:
        signals = read_header(handle)
        missing = [name for name in list(clocks) + [reset] + list(strobes.values()) if name not in signals]
        if missing:
            raise ActivityError(f"{vcd}: no signal {', '.join(missing)}")
        clock_of = {signals[name]: label for name, label in clocks.items()}
        strobe_codes = {label: signals[name] for label, name in strobes.items()}
        reset_code = signals[reset]
        value = {}
        before = {}
        moved = set()
        rose = set()
        released = False
        for line in handle:
            first = line[0]
            if first == "#":
                if released and rose:
                    for label in rose:
                        edges[label] += 1
                    hit = {group for code in moved for group, clock in groups_of.get(code, ()) if clock in rose}
                    for group in hit:
                        changed[group] += 1
                    if "dsp_clk" in rose:
                        for label, code in strobe_codes.items():
                            if before.get(code) == "1":
                                high[label] += 1
                for code in strobe_codes.values():
                    before[code] = value.get(code)
                moved.clear()
                rose.clear()
                continue
            if first in "01xz":
                code, bits = line[1:].rstrip("\n"), first
            elif first == "b":
                bits, code = line[1:].split()
            else:
                continue
            if code in clock_of and bits == "1" and value.get(code) == "0":
                rose.add(clock_of[code])
            elif code == reset_code:
                released = bits == "1"
            if value.get(code) != bits:
                moved.add(code)
            value[code] = bits
    for label, count in edges.items():
        if count == 0:
            raise ActivityError(f"{vcd}: no rising edge of {label} after reset release")
    return edges, changed, high


def dump_signals(vcd):
    with open(vcd) as handle:
        return read_header(handle)


def group_key(name):
    """A signal or flop name with the indices of its last part removed."""
    scope, _, last = name.rpartition(".")
    last = re.sub(r"\[[^\]]*\]", "", last)
    return f"{scope}.{last}" if scope else last
