#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import glob
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CELL_MODELS = [HERE / "icg_model.sv"]
RUN_MINUTES = 10


class CannotRun(Exception):
    pass


def git(*args):
    done = subprocess.run(["git", "-C", str(ROOT), *args], capture_output=True)
    if done.returncode:
        raise CannotRun(f"git {' '.join(args)}: {done.stderr.decode(errors='replace').strip()}")
    return done.stdout


class Side:
    """One version of the design: the working tree, or a commit."""

    def __init__(self, name, commit, folder):
        self.name = name
        self.commit = commit
        self.folder = folder
        self.overrides = {}
        self.fingerprint = ""

    def origin(self):
        return self.commit or "working tree"

    def label(self):
        return f"{self.origin()} (sources {self.fingerprint})"

    def read(self, path):
        if path in self.overrides:
            return self.overrides[path].read_bytes()
        if self.commit:
            return git("show", f"{self.commit}:{path}")
        source = ROOT / path
        if not source.is_file():
            raise CannotRun(f"{path} is missing from the working tree")
        return source.read_bytes()

    def listed(self, pattern):
        if self.commit:
            names = git("ls-tree", "-r", "--name-only", self.commit).decode().split("\n")
            return sorted(name for name in names if name and fnmatch.fnmatch(name, pattern))
        return sorted(str(Path(path).relative_to(ROOT)) for path in glob.glob(str(ROOT / pattern)))


def design_of(side, level):
    text = side.read(f"designs/{level}.json")
    return json.loads(text)


def macro_models(side, level):
    config = tomllib.loads(side.read(f"signoff/{level}.toml").decode())
    models = []
    for macro in config.get("macro", []):
        for pattern in macro.get("model", []):
            found = side.listed(pattern)
            if not found:
                raise CannotRun(f"macro {macro['name']}'s model {pattern} names no file in the {side.origin()}")
            models += found
    return models


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def output_ports(text, top):
    code = strip_comments(text)
    start = re.search(rf"\bmodule\s+{top}\b", code)
    if not start:
        raise CannotRun(f"module {top} is not declared in its file")
    position = start.end()

    # skip the parameter list
    header = code[position:].lstrip()
    if header.startswith("#"):
        depth = 0
        for index, character in enumerate(header):
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    header = header[index + 1:].lstrip()
                    break

    if not header.startswith("("):
        raise CannotRun(f"module {top} has no port list")
    depth = 0
    for index, character in enumerate(header):
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                body = header[1:index]
                break
    else:
        raise CannotRun(f"the port list of {top} does not close")

    outputs = []
    direction = None
    for entry in body.split(","):
        entry = entry.strip()
        parts = re.fullmatch(r"(input|output|inout)?\s*(?:wire|logic|reg|var)?\s*(?:signed\s*)?((?:\[[^\]]*\]\s*)*)(\w+)", entry)
        if not parts:
            raise CannotRun(f"the port entry {entry!r} of {top} cannot be read")
        direction = parts[1] or direction
        if direction is None:
            raise CannotRun(f"the port list of {top} is not in ANSI style")
        if direction == "output":
            outputs.append(parts[3])
    if not outputs:
        raise CannotRun(f"module {top} has no output port")
    return outputs


def clock_groups(design, outputs):
    """Every output on the main clock; on another clock, the outputs that share its prefix."""
    clocks = [clock["port"] for clock in design["clocks"]]
    groups = {clocks[0]: outputs}
    for clock in clocks[1:]:
        prefix = re.sub(r"clk$", "", clock)
        ports = [port for port in outputs if port.startswith(prefix)]
        if ports:
            groups[clock] = ports
    return groups


def wrapper_text(bench_top, groups):
    lines = ["module output_compare_top;", "", f"  {bench_top} bench ();", "", "  string prefix;"]
    for clock in groups:
        lines += [f"  int {clock}_file;", f"  longint {clock}_cycle;"]

    lines += ["", "  initial begin",
              '    if (!$value$plusargs("output_compare=%s", prefix)) begin',
              '      $fatal(1, "output_compare: the run has no +output_compare=PREFIX");',
              "    end"]
    for clock, ports in groups.items():
        lines += [f'    {clock}_file = $fopen({{prefix, ".{clock}.txt"}}, "w");',
                  f'    $fwrite({clock}_file, "cycle {" ".join(ports)}\\n");']
    lines += ["  end"]

    for clock, ports in groups.items():
        formats = " ".join(["%0d"] + ["%h"] * len(ports))
        values = ", ".join([f"{clock}_cycle"] + [f"bench.dut.{port}" for port in ports])
        lines += ["", f"  always @(posedge bench.dut.{clock}) begin",
                  f'    $fwrite({clock}_file, "{formats}\\n", {values});',
                  f"    {clock}_cycle = {clock}_cycle + 1;",
                  "  end"]

    lines += ["", "  final begin"] + [f"    $fclose({clock}_file);" for clock in groups] + ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def prepare(side, level, bench):
    """Write the side's sources and wrapper into its folder and return the Verilator file list."""
    design = design_of(side, level)
    sources = side.folder / "sources"
    if sources.exists():
        shutil.rmtree(sources)

    files = []
    digest = hashlib.sha256()
    for path in [*design["files"], *macro_models(side, level)]:
        text = side.read(path)
        digest.update(path.encode() + b"\0" + text + b"\0")
        target = sources / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_bytes(text)
        files.append(target)
    side.fingerprint = "sha256 " + digest.hexdigest()[:12]

    unused = set(side.overrides) - {str(path.relative_to(sources)) for path in files}
    if unused:
        raise CannotRun(f"--override names {', '.join(sorted(unused))}, which the {level} design does not list")

    top_file = next((path for path in files if re.search(rf"\bmodule\s+{design['top']}\b", path.read_text())), None)
    if top_file is None:
        raise CannotRun(f"no file of the {side.origin()} declares module {design['top']}")
    outputs = output_ports(top_file.read_text(), design["top"])
    groups = clock_groups(design, outputs)

    wrapper = side.folder / "output_compare_top.sv"
    wrapper.write_text(wrapper_text(bench["top"], groups))
    includes = sorted({str(path.parent) for path in files} | {str(sources / path) for path in design.get("inc", [])})
    defines = design.get("defines", [])
    return design, groups, files, includes, defines, wrapper


def build(side, bench, files, includes, defines, wrapper, jobs):
    obj = side.folder / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    timescale = bench.get("timescale", "1ns/1ps")
    argv = ["verilator", "--binary", "--timing", "--timescale", timescale, "-j", str(jobs),
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
            "--top-module", "output_compare_top", "--Mdir", str(obj), "-o", "bench",
            *(f"-D{define}" for define in [*defines, *bench.get("defines", [])]),
            *(f"-I{path}" for path in [*includes, *(str(ROOT / path) for path in bench.get("inc", [])), str(ROOT)]),
            *(str(path) for path in CELL_MODELS), *(str(path) for path in files),
            *(str(ROOT / path) for path in bench["files"]), str(wrapper)]
    log = side.folder / "build.log"
    with open(log, "w") as output:
        output.write(" ".join(argv) + "\n")
        output.flush()
        done = subprocess.run(argv, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    program = obj / "bench"
    if done.returncode or not program.is_file():
        first = re.search(r"^%Error.*", log.read_text(errors="replace"), re.M)
        raise CannotRun(f"the {side.name} build failed: {first[0][:300] if first else 'exit ' + str(done.returncode)}; see {log}")
    return program


def verdict(output, code):
    """None for a run that passed, else the reason."""
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.split("\n")
             if line.strip() and not re.match(r"FIGURE |- (Verilator|S i m|.*: Verilog )", line)]
    if "BENCH FAIL" in output:
        return re.search(r"BENCH FAIL.*", output)[0].strip()
    stop = re.search(r"%(?:Error|Fatal).*|%Warning.*\$readmem file not found.*", output)
    if stop:
        return stop[0][:240]
    if code:
        return f"the bench exited with {code}"
    if lines[-1:] != ["BENCH PASS"]:
        return f"the last line is {lines[-1]!r}, not BENCH PASS" if lines else "the bench printed no verdict"
    return None


def run(program, plusargs, period, prefix):
    log = Path(f"{prefix}.log")
    argv = [str(program), "+verilator+seed+1", f"+output_compare={prefix}", *plusargs.split(), f"+period_ns={period}"]
    try:
        done = subprocess.run(argv, cwd=ROOT, capture_output=True, timeout=RUN_MINUTES * 60)
    except subprocess.TimeoutExpired:
        log.write_text(" ".join(argv) + "\n")
        return f"no verdict after {RUN_MINUTES} minutes"
    output = done.stdout.decode(errors="replace") + done.stderr.decode(errors="replace")
    log.write_text(" ".join(argv) + "\n" + output)
    return verdict(output, done.returncode)


def compare(reference_path, working_path):
    """Cycles compared and the first difference, or None."""
    if not reference_path.is_file() or not working_path.is_file():
        missing = reference_path if not reference_path.is_file() else working_path
        return 0, f"{missing} was not written"
    with open(reference_path) as reference, open(working_path) as working:
        header = reference.readline().split()
        if working.readline().split() != header:
            return 0, "the output ports differ"
        cycles = 0
        while True:
            reference_line = reference.readline()
            working_line = working.readline()
            if not reference_line or not working_line:
                break
            if reference_line != working_line:
                old = reference_line.split()
                new = working_line.split()
                if len(old) != len(header) or len(new) != len(header):
                    return cycles, f"line {cycles + 2} cannot be read"
                ports = [f"{name} {a}/{b}" for name, a, b in zip(header[1:], old[1:], new[1:]) if a != b]
                return cycles, f"cycle {old[0]}: " + ", ".join(ports) + " (reference/working)"
            cycles += 1
        if reference_line or working_line:
            longer = "reference" if reference_line else "working"
            return cycles, f"the {longer} run has more cycles after cycle {cycles - 1}"
    if cycles == 0:
        return 0, "no cycle was recorded"
    return cycles, None


def main():
    parser = argparse.ArgumentParser(description="Compare every output port of a level with a reference commit, cycle for cycle.")
    parser.add_argument("--level", required=True, choices=["eq_lane", "visor_eq"])
    parser.add_argument("--commit", default="4f909d3", help="reference commit")
    parser.add_argument("--working-commit", help="take the new side from this commit instead of the working tree")
    parser.add_argument("--override", action="append", default=[], metavar="PATH=FILE",
                        help="replace one file of the new side, by its path in the repository")
    parser.add_argument("--out", default="build/output_compare")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", action="append", default=[], metavar="PLUSARGS",
                        help="run only this plusargs entry of the bench")
    arguments = parser.parse_args()
    jobs = max(1, min(arguments.jobs, 4))

    folder = (ROOT / arguments.out / arguments.level).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    summary = folder / "summary.txt"
    summary.unlink(missing_ok=True)

    def stop(reason):
        lines = [f"FAIL: {reason}", "OUTPUT COMPARE FAIL"]
        summary.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1

    # the bench and its period come from the working tree for both versions
    working_design = json.loads((ROOT / f"designs/{arguments.level}.json").read_text())
    bench = working_design["bench"]
    period = working_design["clocks"][0]["period_ns"]
    plusargs = arguments.only or bench["plusargs"]
    unknown = set(plusargs) - set(bench["plusargs"])
    if unknown:
        return stop(f"{', '.join(sorted(unknown))} is no plusargs entry of the bench")

    sides = [Side("reference", arguments.commit, folder / "reference"),
             Side("working", arguments.working_commit, folder / "working")]
    for entry in arguments.override:
        path, _, file = entry.partition("=")
        if not file or not Path(file).is_file():
            return stop(f"--override {entry} does not name an existing file")
        sides[1].overrides[path] = Path(file).resolve()

    # sources and builds
    programs = {}
    groups = {}
    try:
        for side in sides:
            if side.commit:
                side.commit = git("rev-parse", "--short", "--verify", f"{side.commit}^{{commit}}").decode().strip()
            side.folder.mkdir(parents=True, exist_ok=True)
            _, groups[side.name], files, includes, defines, wrapper = prepare(side, arguments.level, bench)
            print(f"{side.name}: {side.label()}, {len(files)} files, outputs on "
                  + ", ".join(f"{clock} ({len(ports)})" for clock, ports in groups[side.name].items()))
            programs[side.name] = build(side, bench, files, includes, defines, wrapper, jobs)
    except CannotRun as reason:
        return stop(reason)
    if groups["reference"].keys() != groups["working"].keys():
        return stop("the two versions record their outputs on different clocks")

    # runs, side by side
    names = {entry: entry.replace("+", "").replace(" ", ",") for entry in plusargs}
    for side in sides:
        (side.folder / "runs").mkdir(exist_ok=True)
        for stale in (side.folder / "runs").glob("*"):
            stale.unlink()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        pending = {(side.name, entry): pool.submit(run, programs[side.name], entry, period, side.folder / "runs" / names[entry])
                   for entry in plusargs for side in sides}
        outcomes = {key: future.result() for key, future in pending.items()}

    # comparison
    items = 0
    failures = 0
    report = [f"level {arguments.level}, reference {sides[0].label()}, working {sides[1].label()}"]
    for entry in plusargs:
        name = names[entry]
        trouble = [f"{side} run: {outcomes[(side, entry)]}" for side in ("reference", "working") if outcomes[(side, entry)]]
        for clock in groups["reference"]:
            items += 1
            if trouble:
                failures += 1
                report.append(f"FAIL {name} {clock}: not compared, " + "; ".join(trouble))
                continue
            cycles, difference = compare(sides[0].folder / "runs" / f"{name}.{clock}.txt",
                                         sides[1].folder / "runs" / f"{name}.{clock}.txt")
            if difference:
                failures += 1
                report.append(f"FAIL {name} {clock}: {cycles} cycles equal, then {difference}")
            else:
                report.append(f"PASS {name} {clock}: {cycles} cycles equal")

    report.append(f"{items - failures} of {items} comparisons equal")
    report.append("OUTPUT COMPARE PASS" if failures == 0 and items else "OUTPUT COMPARE FAIL")
    summary.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if failures == 0 and items else 1


if __name__ == "__main__":
    sys.exit(main())
