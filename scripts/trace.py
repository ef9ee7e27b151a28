#!/usr/bin/env python3
# ============================================================================
# trace.py  Record and compare testbench port traces
# ============================================================================

import argparse
import glob
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

# dfu output ports in declaration order, as the testbench prints them
PORT_NAMES = (
    "iss_ready", "gnt_valid", "gnt_op", "gnt_dst", "ld_ready",
    "res_valid", "res_tag", "res_data", "res_flags", "res_trap",
    "st_valid", "st_id", "st_data", "hreadyout", "hresp", "hrdata", "scan_out",
)

VERILATOR_FLAGS = ["--binary", "--timing", "-j", "4", "-Wno-fatal"]
MODULE_PATTERN  = re.compile(r"^\s*(?:module|primitive)\s+(\w+)", re.MULTILINE)

# lines the simulator adds after the testbench's own last line
SIMULATOR_REPORT = re.compile(r"^- (S i m u l a t i o n|Verilator:|\S+:\d+: Verilog \$finish)")

# verdict of a run that failed checks but ran to its end
COMPLETED_FAIL = re.compile(r"^BENCH FAIL \d+ errors$")


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

def load_design(tree):
    path = tree / "design.json"
    if not path.is_file():
        raise TraceError(f"{path} not found")
    design = json.loads(path.read_text())
    bench  = design.get("bench") or {}
    for key in ("top", "files", "plusargs"):
        if not bench.get(key):
            raise TraceError(f"{path}: bench.{key} missing or empty")
    if not design.get("clocks"):
        raise TraceError(f"{path}: clocks missing")
    return design


def expand(tree, entries):
    """Paths under the tree, glob patterns expanded in sorted order."""
    paths = []
    for entry in entries or []:
        if any(character in entry for character in "*?["):
            matches = sorted(glob.glob(str(tree / entry)))
            if not matches:
                raise TraceError(f"pattern {entry} matches nothing")
            paths += [pathlib.Path(match) for match in matches]
        else:
            path = tree / entry
            if not path.is_file():
                raise TraceError(f"{path} not found")
            paths.append(path)
    return paths


def module_names(path):
    return set(MODULE_PATTERN.findall(path.read_text(errors="replace")))


def define_flags(defines):
    if isinstance(defines, dict):
        return [f"+define+{key}" if value is None else f"+define+{key}={value}"
                for key, value in defines.items()]
    return [f"+define+{define}" for define in defines or []]


def run_name(plusargs):
    """Run name as the sign-off tool forms it, kept safe as a file name."""
    name = ",".join(argument.lstrip("+") for argument in plusargs.split())
    return name.replace("/", "_")


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

def sources(tree, design, bench_tree, bench, netlist, cells):
    # The macro and clock-gate models are the bench's, as sign-off takes
    # them from its macro table and the kit.
    models      = sorted((bench_tree / "tb" / "models").glob("*.sv"))
    bench_files = models + expand(bench_tree, bench["files"])
    if netlist is None:
        return expand(tree, design["files"]) + bench_files

    # cell models replace bench models of the same cells
    cell_files = [pathlib.Path(cell).resolve() for cell in cells]
    for path in [pathlib.Path(netlist).resolve()] + cell_files:
        if not path.is_file():
            raise TraceError(f"{path} not found")
    cell_modules = set()
    for path in cell_files:
        cell_modules |= module_names(path)

    kept = []
    for path in bench_files:
        defined = module_names(path)
        if defined and defined <= cell_modules:
            print(f"note: {path.relative_to(bench_tree)} left out, its modules come from the cell models")
            continue
        kept.append(path)
    return [pathlib.Path(netlist).resolve()] + cell_files + kept


def build(tree, design, bench_tree, bench, files, work, log_path):
    includes = ([f"-I{tree / folder}" for folder in design.get("inc") or []]
                + [f"-I{bench_tree / folder}" for folder in bench.get("inc") or []])
    command  = (["verilator"] + VERILATOR_FLAGS
                + ["--top-module", bench["top"], "--Mdir", str(work)]
                + ["--timescale", bench.get("timescale") or "1ns/1ps"]
                + includes
                + define_flags(design.get("defines"))
                + define_flags(bench.get("defines"))
                + [str(path) for path in files])

    result = subprocess.run(command, cwd=bench_tree, capture_output=True, text=True)
    log_path.write_text(" ".join(command) + "\n\n" + result.stdout + result.stderr)
    binary = work / f"V{bench['top']}"
    if result.returncode != 0 or not binary.is_file():
        raise TraceError(f"verilator failed (exit {result.returncode}), see {log_path}")
    return binary


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def run_failure(returncode, output, trace_lines):
    """Reason a run cannot give a trace, or None."""
    lines = [line.strip() for line in output.splitlines()
             if line.strip() and not SIMULATOR_REPORT.match(line)]
    if isinstance(returncode, str):
        return returncode
    if returncode != 0:
        return f"exit code {returncode}"
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL printed"
    if any(line.startswith("%Error") or "Assertion failed" in line for line in lines):
        return "error or failed assertion printed"
    if not lines or not lines[-1].startswith("BENCH PASS"):
        return "last line is not BENCH PASS"
    if not trace_lines:
        return "no TRACE lines"
    return None


def ran_to_end(returncode, output, trace_lines):
    """True for a failing run that still reached its own verdict."""
    lines = [line.strip() for line in output.splitlines()
             if line.strip() and not SIMULATOR_REPORT.match(line)]
    return (returncode == 0 and bool(trace_lines) and bool(lines)
            and COMPLETED_FAIL.match(lines[-1]) is not None)


def record(options):
    tree       = pathlib.Path(options.rtl).resolve()
    design     = load_design(tree)
    bench_tree = pathlib.Path(options.bench or options.rtl).resolve()
    bench      = load_design(bench_tree)["bench"]
    files      = sources(tree, design, bench_tree, bench, options.netlist, options.cells)
    period     = design["clocks"][0]["period_ns"]
    out        = pathlib.Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # stale traces would pass a later compare
    for stale in out.glob("*.trace"):
        stale.unlink()

    if options.work:
        work_folder = pathlib.Path(options.work).resolve()
    else:
        work_folder = pathlib.Path(tempfile.mkdtemp(prefix="trace-"))
    try:
        binary   = build(tree, design, bench_tree, bench, files, work_folder, out / "build.log")
        failures = 0
        for plusargs in bench["plusargs"]:
            name      = run_name(plusargs)
            arguments = plusargs.split() + ["+trace", f"+period_ns={period}"]
            try:
                result     = subprocess.run([str(binary)] + arguments, cwd=bench_tree, stdout=subprocess.PIPE,
                                            stderr=subprocess.STDOUT, timeout=options.timeout)
                returncode = result.returncode
                output     = result.stdout.decode(errors="replace")
            except subprocess.TimeoutExpired as expired:
                returncode = f"timeout after {options.timeout} s"
                output     = (expired.stdout or b"").decode(errors="replace")

            trace_lines = [line.strip() for line in output.splitlines() if line.startswith("TRACE ")]
            (out / f"{name}.log").write_text(output)
            reason = run_failure(returncode, output, trace_lines)
            if reason is None:
                (out / f"{name}.trace").write_text("\n".join(trace_lines) + "\n")
                print(f"{name:40s}  {len(trace_lines):8d} cycles")
            elif options.keep_failed and ran_to_end(returncode, output, trace_lines):
                failures += 1
                (out / f"{name}.trace").write_text("\n".join(trace_lines) + "\n")
                print(f"{name:40s}  {len(trace_lines):8d} cycles, FAILED, {reason}, trace kept")
            else:
                failures += 1
                print(f"{name:40s}  FAILED, {reason}, see {out / (name + '.log')}")
    finally:
        if not options.work:
            shutil.rmtree(work_folder, ignore_errors=True)

    (out / "record.json").write_text(json.dumps({
        "tree":    str(tree),
        "bench":   str(bench_tree),
        "netlist": str(pathlib.Path(options.netlist).resolve()) if options.netlist else None,
        "sources": [str(path) for path in files],
    }, indent=2) + "\n")

    if failures:
        print(f"RECORD FAILED  {failures} of {len(bench['plusargs'])} runs")
        return 1
    print(f"RECORD DONE  {len(bench['plusargs'])} runs in {out}")
    return 0


# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

def field_label(index, count):
    if count == len(PORT_NAMES):
        return PORT_NAMES[index]
    return f"field {index}"


def normalize(token):
    try:
        return int(token, 16)
    except ValueError:
        return token.lower()


def ignored_indexes(ignore, count):
    indexes = set()
    for item in ignore:
        if item.isdigit():
            indexes.add(int(item))
        elif count == len(PORT_NAMES) and item in PORT_NAMES:
            indexes.add(PORT_NAMES.index(item))
        else:
            raise TraceError(f"--ignore {item} names no field")
    return indexes


def first_difference(lines_a, lines_b, ignore):
    """Description of the first differing line, or None."""
    for line_a, line_b in zip(lines_a, lines_b):
        tokens_a = line_a.split()
        tokens_b = line_b.split()
        if tokens_a[:1] != ["TRACE"] or tokens_b[:1] != ["TRACE"] or len(tokens_a) < 2:
            return f"malformed line: '{line_a}' / '{line_b}'"
        if tokens_a[1] != tokens_b[1]:
            return f"cycle numbers differ: {tokens_a[1]} / {tokens_b[1]}"
        if len(tokens_a) != len(tokens_b):
            return f"cycle {tokens_a[1]}: {len(tokens_a) - 2} / {len(tokens_b) - 2} fields"

        count = len(tokens_a) - 2
        skip  = ignored_indexes(ignore, count)
        for index, (field_a, field_b) in enumerate(zip(tokens_a[2:], tokens_b[2:])):
            if index not in skip and normalize(field_a) != normalize(field_b):
                return f"cycle {tokens_a[1]}: {field_label(index, count)} {field_a} / {field_b}"

    if len(lines_a) != len(lines_b):
        shorter = min(len(lines_a), len(lines_b))
        return f"lengths differ after {shorter} matching lines: {len(lines_a)} / {len(lines_b)}"
    return None


def compare(options):
    folder_a = pathlib.Path(options.a)
    folder_b = pathlib.Path(options.b)
    for folder in (folder_a, folder_b):
        if not folder.is_dir():
            raise TraceError(f"{folder} is not a folder")

    runs_a = {path.stem: path for path in folder_a.glob("*.trace")}
    runs_b = {path.stem: path for path in folder_b.glob("*.trace")}
    names  = sorted(set(runs_a) | set(runs_b))
    if not names:
        raise TraceError(f"no traces in {folder_a} or {folder_b}")

    print(f"A  {folder_a}")
    print(f"B  {folder_b}")
    matched = 0
    for name in names:
        if name not in runs_a or name not in runs_b:
            side = "A" if name not in runs_a else "B"
            print(f"{name:40s}  MISSING in {side}")
            continue

        lines_a = runs_a[name].read_text().splitlines()
        lines_b = runs_b[name].read_text().splitlines()
        if not lines_a or not lines_b:
            print(f"{name:40s}  EMPTY trace")
            continue

        difference = first_difference(lines_a, lines_b, options.ignore)
        if difference is None:
            matched += 1
            print(f"{name:40s}  match, {len(lines_a)} cycles")
        else:
            print(f"{name:40s}  DIFFER, {difference}")

    if matched == len(names):
        print(f"TRACE MATCH  {matched} runs")
        return 0
    print(f"TRACE MISMATCH  {len(names) - matched} of {len(names)} runs")
    return 1


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(arguments):
    parser   = argparse.ArgumentParser(description="Record and compare testbench port traces")
    commands = parser.add_subparsers(dest="command", required=True)

    recorder = commands.add_parser("record", help="build the testbench and record every run")
    recorder.add_argument("--rtl", default=str(ROOT), help="tree holding design.json (default: this checkout)")
    recorder.add_argument("--bench", help="tree holding the testbench (default: the --rtl tree)")
    recorder.add_argument("--netlist", help="gate netlist used in place of the RTL file list")
    recorder.add_argument("--cells", nargs="*", default=[], help="cell model files for the netlist")
    recorder.add_argument("--out", required=True, help="trace folder, its old .trace files removed")
    recorder.add_argument("--work", help="Verilator object folder, kept (default: temporary)")
    recorder.add_argument("--timeout", type=float, default=600, help="seconds per run")
    recorder.add_argument("--keep-failed", action="store_true",
                          help="keep the trace of a run that failed checks but reached its verdict")

    comparer = commands.add_parser("compare", help="compare two trace folders run by run")
    comparer.add_argument("a")
    comparer.add_argument("b")
    comparer.add_argument("--ignore", nargs="*", default=[], help="field names or indexes left out")

    options = parser.parse_args(arguments)
    if options.command == "record" and options.cells and not options.netlist:
        parser.error("--cells needs --netlist")

    try:
        return record(options) if options.command == "record" else compare(options)
    except TraceError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
