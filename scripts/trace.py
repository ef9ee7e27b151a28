#!/usr/bin/env python3
# ============================================================================
# trace.py  Record and compare testbench port traces
# ============================================================================

import argparse
import glob
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# dfu output ports in declaration order, as the testbench prints them
PORT_NAMES = (
    "iss_ready", "gnt_valid", "gnt_op", "gnt_dst", "ld_ready",
    "res_valid", "res_tag", "res_data", "res_flags", "res_trap",
    "st_valid", "st_id", "st_data", "hreadyout", "hresp", "hrdata", "scan_out",
)

# The testbench compiles into one function of about 18 MB of C++, which takes
# over ten minutes at the default -Os and under one minute unoptimized.
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-MAKEFLAGS", "OPT_FAST=-O0"]
MODULE_PATTERN  = re.compile(r"^\s*(?:module|primitive)\s+(\w+)", re.MULTILINE)

# lines the simulator adds after the testbench's own last line
SIMULATOR_REPORT = re.compile(r"^- (S i m u l a t i o n|Verilator:|\S+:\d+: Verilog \$finish)")

# lines of a bound case monitor, its count printed after the bench's verdict
CASE_LINE    = re.compile(r"^CASE ")
CASE_SUMMARY = re.compile(r"^CASE (\w+) (\d+) reached, (\d+) failed$")
CASE_FAILURE = re.compile(r"^CASE FAIL (\w+) ")

# verdict of a run that failed checks but ran to its end
COMPLETED_FAIL = re.compile(r"^BENCH FAIL \d+ errors$")


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

def load_design(tree, path=None):
    path = pathlib.Path(path).resolve() if path else tree / "design.json"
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

def kit_cells(netlist, liberty_dir, out):
    """Cell models of a netlist, made from the kit's Liberty as the scan check makes them"""
    sys.path.insert(0, str(ROOT / "scripts"))
    from check_scan import CheckError, Netlist, cell_models
    folder = out / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    try:
        cells = {}
        for cell, pins in Netlist(netlist, "dfu").instances.values():
            cells[cell] = cells.get(cell, False) or bool(pins)
        models, _ = cell_models(cells, folder, liberty_dir, 600)
    except CheckError as error:
        raise TraceError(f"cell models: {error}")
    return [str(path) for path in models]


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


def build(tree, design, bench_tree, bench, files, work, log_path, jobs):
    includes = ([f"-I{tree / folder}" for folder in design.get("inc") or []]
                + [f"-I{bench_tree / folder}" for folder in bench.get("inc") or []])
    command  = (["verilator"] + VERILATOR_FLAGS + ["-j", str(jobs)]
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

def bench_lines(output):
    """Lines of the testbench itself"""
    return [line.strip() for line in output.splitlines()
            if line.strip() and not SIMULATOR_REPORT.match(line) and not CASE_LINE.match(line)]


def run_failure(returncode, output, trace_lines):
    """Reason a run cannot give a trace, or None."""
    lines = bench_lines(output)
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
    lines = bench_lines(output)
    return (returncode == 0 and bool(trace_lines) and bool(lines)
            and COMPLETED_FAIL.match(lines[-1]) is not None)


def case_counts(output):
    """Counts and first failures of each case monitor in one run"""
    cases = {}
    for line in output.splitlines():
        summary = CASE_SUMMARY.match(line.strip())
        failure = CASE_FAILURE.match(line.strip())
        if summary:
            case = cases.setdefault(summary.group(1), {"failures": []})
            case["reached"] = int(summary.group(2))
            case["failed"]  = int(summary.group(3))
        elif failure:
            case = cases.setdefault(failure.group(1), {"failures": []})
            if len(case["failures"]) < 5:
                case["failures"].append(line.strip())
    return cases


def record(options):
    tree       = pathlib.Path(options.rtl).resolve()
    design     = load_design(tree, options.design)
    bench_tree = pathlib.Path(options.bench or options.rtl).resolve()
    bench      = load_design(bench_tree, options.runs)["bench"]
    out        = pathlib.Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # stale traces would pass a later compare
    for stale in list(out.glob("*.trace")) + [out / "record.json"]:
        stale.unlink(missing_ok=True)

    cells = options.cells
    if options.monitor and options.netlist:
        raise TraceError("a case monitor names RTL signals and cannot be bound into a netlist")
    if options.netlist and options.liberty_dir:
        cells = cells + kit_cells(pathlib.Path(options.netlist).resolve(), options.liberty_dir, out)
    files  = sources(tree, design, bench_tree, bench, options.netlist, cells)
    for monitor in options.monitor:
        path = pathlib.Path(monitor).resolve()
        if not path.is_file():
            raise TraceError(f"{path} not found")
        files.append(path)
    period = design["clocks"][0]["period_ns"]

    if options.work:
        work_folder = pathlib.Path(options.work).resolve()
    else:
        work_folder = pathlib.Path(tempfile.mkdtemp(prefix="trace-"))
    runs  = {}
    cases = {}
    try:
        binary   = build(tree, design, bench_tree, bench, files, work_folder, out / "build.log", options.jobs)
        failures = 0
        for plusargs in bench["plusargs"]:
            name      = run_name(plusargs)
            arguments = plusargs.split() + options.plusargs + ["+trace", f"+period_ns={period}"]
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
            if options.monitor:
                cases[name] = case_counts(output)
            reason = run_failure(returncode, output, trace_lines)
            if reason is None:
                runs[name] = "pass"
                (out / f"{name}.trace").write_text("\n".join(trace_lines) + "\n")
                print(f"{name:40s}  {len(trace_lines):8d} cycles")
            elif trace_lines and (options.keep_partial
                                  or options.keep_failed and ran_to_end(returncode, output, trace_lines)):
                failures += 1
                runs[name] = f"fail, {reason}"
                (out / f"{name}.trace").write_text("\n".join(trace_lines) + "\n")
                print(f"{name:40s}  {len(trace_lines):8d} cycles, FAILED, {reason}, trace kept")
            else:
                failures += 1
                runs[name] = f"fail, {reason}, no trace"
                print(f"{name:40s}  FAILED, {reason}, see {out / (name + '.log')}")
    finally:
        if not options.work:
            shutil.rmtree(work_folder, ignore_errors=True)

    (out / "record.json").write_text(json.dumps({
        "tree":    str(tree),
        "design":  str(pathlib.Path(options.design).resolve()) if options.design else None,
        "bench":   str(bench_tree),
        "netlist": str(pathlib.Path(options.netlist).resolve()) if options.netlist else None,
        "sources": [str(path) for path in files],
        "runs":    runs,
        "cases":   cases,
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
# Check against the expected differences
# ----------------------------------------------------------------------------

PORT = {name: index for index, name in enumerate(PORT_NAMES)}

RESULT_PORTS  = {PORT["res_data"], PORT["res_flags"], PORT["res_trap"]}
ROUNDED_PORTS = RESULT_PORTS | {PORT["st_data"]}

RESULT_FAILURE = re.compile(r"^BENCH FAIL cycle (\d+): result tag \d+ \(.*, code \d as ([\d or]+)\)")
VERDICT        = re.compile(r"^BENCH FAIL (\d+ errors|stopped after \d+ errors)$")


def load_expected(path, name):
    with open(path, "rb") as handle:
        expected = tomllib.load(handle)
    if name not in expected:
        raise TraceError(f"{path} has no comparison [{name}]")
    section = expected[name]
    for rule in section.get("ignore", []):
        if rule.get("port") not in PORT or rule.get("cycles") not in ("all", "before_first_result"):
            raise TraceError(f"{path} [{name}]: ignore needs a port and cycles = all or before_first_result")
        if not rule.get("reason"):
            raise TraceError(f"{path} [{name}]: ignore of {rule['port']} gives no reason")
    for entry in section.get("differ", []):
        if not all(entry.get(key) for key in ("run", "cycle", "ports", "reason")):
            raise TraceError(f"{path} [{name}]: each differ entry needs run, cycle, ports and reason")
        if any(port not in PORT for port in entry["ports"]):
            raise TraceError(f"{path} [{name}]: run {entry['run']} names an unknown port")
    if "rounding" in section and not (section["rounding"].get("codes") and section["rounding"].get("reason")):
        raise TraceError(f"{path} [{name}]: rounding needs codes and a reason")
    if not isinstance(section.get("runs"), int):
        raise TraceError(f"{path} [{name}]: runs missing")
    return section


def describe_record(folder):
    record = json.loads((folder / "record.json").read_text())
    if record.get("netlist"):
        netlist = pathlib.Path(record["netlist"])
        digest  = hashlib.sha256(netlist.read_bytes()).hexdigest()[:16] if netlist.is_file() else "missing"
        return f"netlist {netlist} (sha256 {digest})"
    return f"RTL of {record.get('design') or pathlib.Path(record['tree']) / 'design.json'}"


def checkout_commit():
    result = subprocess.run(["git", "-C", str(ROOT), "describe", "--always", "--dirty", "--abbrev=7"],
                            capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


def read_record(folder):
    path = folder / "record.json"
    if not path.is_file():
        raise TraceError(f"{path} not found, the record did not finish")
    runs = json.loads(path.read_text()).get("runs")
    if not runs:
        raise TraceError(f"{path} lists no runs")
    return runs


def rounded_failures(log_path, codes):
    """Cycles of results failed under the given codes, and any other failure"""
    cycles, others = set(), []
    for line in log_path.read_text(errors="replace").splitlines():
        if not line.startswith("BENCH FAIL") or VERDICT.match(line):
            continue
        found = RESULT_FAILURE.match(line)
        if found and set(found.group(2).split(" or ")) <= codes:
            cycles.add(int(found.group(1)))
        else:
            others.append(line)
    return cycles, others


class RunComparison:
    """Cycle by cycle walk of two traces, with the narrow excuses of one comparison"""

    def __init__(self, section, failed_cycles):
        self.ignore_all   = {PORT[rule["port"]]: rule.get("a_value") for rule in section.get("ignore", [])
                             if rule["cycles"] == "all"}
        self.ignore_early = {PORT[rule["port"]] for rule in section.get("ignore", [])
                             if rule["cycles"] == "before_first_result"}
        self.rounding      = "rounding" in section
        self.failed_cycles = failed_cycles
        self.excused       = {}
        self.first         = None
        self.cycles        = 0

    def excuse(self, label, cycle):
        self.excused.setdefault(label, []).append(cycle)

    def walk(self, lines_a, lines_b):
        seen_result = False
        pairs       = set()
        held_result = held_store = False
        for line_a, line_b in zip(lines_a, lines_b):
            tokens_a, tokens_b = line_a.split(), line_b.split()
            if (tokens_a[:1] != ["TRACE"] or tokens_b[:1] != ["TRACE"]
                    or len(tokens_a) != len(PORT_NAMES) + 2 or len(tokens_b) != len(PORT_NAMES) + 2):
                self.first = (None, f"malformed line: '{line_a}' / '{line_b}'")
                return
            if tokens_a[1] != tokens_b[1]:
                self.first = (None, f"cycle numbers differ: {tokens_a[1]} / {tokens_b[1]}")
                return
            cycle    = int(tokens_a[1])
            fields_a = [normalize(token) for token in tokens_a[2:]]
            fields_b = [normalize(token) for token in tokens_b[2:]]
            differ   = {index for index in range(len(PORT_NAMES)) if fields_a[index] != fields_b[index]}
            self.cycles += 1

            for index in differ & set(self.ignore_all):
                if self.ignore_all[index] is None or fields_a[index] == self.ignore_all[index]:
                    self.excuse(f"{PORT_NAMES[index]}, every cycle", cycle)
                    differ.discard(index)
            if fields_a[PORT["res_valid"]]:
                seen_result = True
            if not seen_result:
                for index in differ & self.ignore_early:
                    self.excuse(f"{PORT_NAMES[index]}, before the first result", cycle)
                differ -= self.ignore_early

            if self.rounding:
                differ = self.rounded(cycle, fields_a, fields_b, differ, pairs, held_result, held_store)
                if fields_a[PORT["res_valid"]]:
                    held_result = bool(differ_result(fields_a, fields_b))
                if fields_a[PORT["st_valid"]]:
                    held_store = fields_a[PORT["st_data"]] != fields_b[PORT["st_data"]]

            if differ:
                ports = [PORT_NAMES[index] for index in sorted(differ)]
                self.first = (cycle, ports, line_a, line_b)
                return

        if len(lines_a) != len(lines_b):
            self.first = (None, f"lengths differ after {min(len(lines_a), len(lines_b))} "
                                f"matching lines: {len(lines_a)} / {len(lines_b)}")

    def rounded(self, cycle, fields_a, fields_b, differ, pairs, held_result, held_store):
        """Differences that carry a result rounded under the rule's codes"""
        result_differs = bool(differ & RESULT_PORTS)
        if fields_a[PORT["res_valid"]] and result_differs:
            pair = (fields_a[PORT["res_data"]], fields_b[PORT["res_data"]])
            if cycle in self.failed_cycles:
                pairs.add(pair)
                self.excuse("rounded result", cycle)
                differ -= RESULT_PORTS
            elif pair in pairs and fields_a[PORT["res_flags"]] == 0 == fields_b[PORT["res_flags"]]:
                self.excuse("copy of a rounded result", cycle)
                differ -= RESULT_PORTS
        elif not fields_a[PORT["res_valid"]] and held_result and differ & RESULT_PORTS == {PORT["res_data"]}:
            self.excuse("res_data held after a rounded result", cycle)
            differ -= RESULT_PORTS

        if PORT["st_data"] in differ:
            if fields_a[PORT["st_valid"]]:
                if (fields_a[PORT["st_data"]], fields_b[PORT["st_data"]]) in pairs:
                    self.excuse("store of a rounded result", cycle)
                    differ.discard(PORT["st_data"])
            elif held_store:
                self.excuse("st_data held after such a store", cycle)
                differ.discard(PORT["st_data"])
        return differ


def differ_result(fields_a, fields_b):
    return any(fields_a[index] != fields_b[index] for index in RESULT_PORTS)


def cycle_ranges(cycles):
    ranges, start, last = [], None, None
    for cycle in cycles:
        if start is None:
            start = last = cycle
        elif cycle == last + 1:
            last = cycle
        else:
            ranges.append(f"{start}" if start == last else f"{start}-{last}")
            start = last = cycle
    if start is not None:
        ranges.append(f"{start}" if start == last else f"{start}-{last}")
    return ", ".join(ranges)


def check(options):
    section  = load_expected(options.expected, options.comparison)
    folder_a = pathlib.Path(options.a).resolve()
    folder_b = pathlib.Path(options.b).resolve()
    status_a = read_record(folder_a)
    status_b = read_record(folder_b)
    differ   = {entry["run"]: entry for entry in section.get("differ", [])}
    fails_a  = section.get("fails_a", [])
    codes    = {str(code) for code in section.get("rounding", {}).get("codes", [])}
    title    = section.get("title", options.comparison)

    summary, report, problems = [], [], []
    summary.append(f"{title}")
    summary.append(f"Written by scripts/trace.py check, checkout {checkout_commit()}")
    for side, folder in (("A", folder_a), ("B", folder_b)):
        summary.append(f"{side}  {describe_record(folder)}")
    summary.append("")

    names = sorted(set(status_a) | set(status_b))
    if len(names) != section["runs"] or set(status_a) != set(status_b):
        problems.append(f"runs: {len(status_a)} in A, {len(status_b)} in B, {section['runs']} expected")
    listed = set(differ) | (set() if fails_a == "all" else set(fails_a))
    for name in sorted(listed - set(names)):
        problems.append(f"{name}: listed in [{options.comparison}] but not recorded")

    total_cycles = 0
    excused_total = {}
    for name in names:
        expect_fail = fails_a == "all" or name in fails_a
        verdict_a   = status_a.get(name, "missing")
        verdict_b   = status_b.get(name, "missing")
        if verdict_b != "pass":
            problems.append(f"{name}: B {verdict_b}")
        if expect_fail != verdict_a.startswith("fail") or verdict_a == "missing":
            problems.append(f"{name}: A {verdict_a}, expected to {'fail' if expect_fail else 'pass'}")
        trace_a, trace_b = folder_a / f"{name}.trace", folder_b / f"{name}.trace"
        if not trace_a.is_file() or not trace_b.is_file():
            problems.append(f"{name}: no trace in {'A' if not trace_a.is_file() else 'B'}")
            continue

        failed_cycles = set()
        if codes:
            failed_cycles, others = rounded_failures(folder_a / f"{name}.log", codes)
            for line in others[:3]:
                problems.append(f"{name}: A failed other than on a code {'/'.join(sorted(codes))} result: {line}")

        walk = RunComparison(section, failed_cycles)
        walk.walk(trace_a.read_text().splitlines(), trace_b.read_text().splitlines())
        total_cycles += walk.cycles
        excused = ", ".join(f"{label} {len(cycles)}" for label, cycles in sorted(walk.excused.items()))
        for label, cycles in walk.excused.items():
            excused_total[label] = excused_total.get(label, 0) + len(cycles)

        entry = differ.get(name)
        if walk.first is None and entry is None:
            line = f"{name:42s}  match, {walk.cycles} cycles"
        elif walk.first is not None and walk.first[0] is None:
            line = f"{name:42s}  DIFFER, {walk.first[1]}"
            problems.append(line)
        elif entry is None:
            cycle, ports = walk.first[0], walk.first[1]
            line = f"{name:42s}  DIFFER from cycle {cycle} in {' '.join(ports)}, not expected"
            problems.append(line)
        elif walk.first is None:
            line = f"{name:42s}  match, {walk.cycles} cycles, but expected to differ from cycle {entry['cycle']}"
            problems.append(line)
        else:
            cycle, ports = walk.first[0], walk.first[1]
            if cycle == entry["cycle"] and ports == sorted(entry["ports"], key=PORT.get):
                line = f"{name:42s}  differs from cycle {cycle} in {' '.join(ports)} as expected, {entry['reason']}"
            else:
                line = (f"{name:42s}  DIFFER from cycle {cycle} in {' '.join(ports)}, expected cycle "
                        f"{entry['cycle']} in {' '.join(entry['ports'])}")
                problems.append(line)
        if expect_fail and isinstance(fails_a, dict):
            line += f"; A fails its checks, {fails_a[name]}"
        summary.append(line + (f"; left out: {excused}" if excused else ""))

        report.append(f"{name}")
        report.append(f"  A {verdict_a}, B {verdict_b}, {walk.cycles} cycles compared")
        if walk.first is not None and walk.first[0] is not None:
            report.append(f"  first difference, cycle {walk.first[0]}:")
            report.append(f"    A {walk.first[2]}")
            report.append(f"    B {walk.first[3]}")
        for label, cycles in sorted(walk.excused.items()):
            report.append(f"  left out, {label}: {len(cycles)} cycles: {cycle_ranges(cycles)}")

    summary.append("")
    for rule in section.get("ignore", []):
        held = f", while A holds {rule['a_value']}" if "a_value" in rule else ""
        summary.append(f"Left out: {rule['port']}, {rule['cycles'].replace('_', ' ')}{held}. {rule['reason']}")
    if codes:
        summary.append(f"Left out: result and store data carrying a code {'/'.join(sorted(codes))} result. "
                       f"{section['rounding']['reason']}")
    for label, count in sorted(excused_total.items()):
        summary.append(f"  {label}: {count} cycles")
    summary.append(f"{total_cycles} cycles compared in {len(names)} runs")
    for problem in problems:
        summary.append(f"FAIL {problem}")
    verdict = (f"TRACE CHECK FAIL {options.comparison}: {len(problems)} problems" if problems
               else f"TRACE CHECK PASS {options.comparison}")
    summary.append(verdict)

    text = "\n".join(summary) + "\n"
    print(text, end="")
    if options.summary:
        pathlib.Path(options.summary).write_text(text)
    if options.report:
        pathlib.Path(options.report).write_text(text + "\n" + "\n".join(report) + "\n")
    return 1 if problems else 0


# ----------------------------------------------------------------------------
# Case counts of a bound monitor
# ----------------------------------------------------------------------------

def load_case(path, name):
    with open(path, "rb") as handle:
        expected = tomllib.load(handle)
    if name not in expected:
        raise TraceError(f"{path} has no case [{name}]")
    section = expected[name]
    if not section.get("case") or not isinstance(section.get("runs"), int):
        raise TraceError(f"{path} [{name}]: case and runs needed")
    if not isinstance(section.get("reached"), list) or not section["reached"]:
        raise TraceError(f"{path} [{name}]: reached must list the runs that reach the case")
    return section


def cases(options):
    section = load_case(options.expected, options.comparison)
    folder  = pathlib.Path(options.record).resolve()
    status  = read_record(folder)
    counts  = json.loads((folder / "record.json").read_text()).get("cases") or {}
    case    = section["case"]
    title   = section.get("title", options.comparison)

    summary, problems = [f"{title}", f"Written by scripts/trace.py cases, checkout {checkout_commit()}",
                         f"Record  {describe_record(folder)}", ""], []
    if len(status) != section["runs"]:
        problems.append(f"runs: {len(status)} recorded, {section['runs']} expected")
    for name in sorted(set(section["reached"]) - set(status)):
        problems.append(f"{name}: listed in reached but not recorded")

    total = 0
    for name in sorted(status):
        entry  = (counts.get(name) or {}).get(case)
        needed = name in section["reached"]
        if status[name] != "pass":
            problems.append(f"{name}: {status[name]}")
        if entry is None or "reached" not in entry:
            line = f"{name:42s}  no count of {case}, the monitor was not built or the run stopped early"
            problems.append(line)
            summary.append(line)
            continue
        total += entry["reached"]
        line = f"{name:42s}  {entry['reached']:6d} reached, {entry['failed']} failed"
        if needed:
            line += ", must be reached"
        summary.append(line)
        if entry["failed"]:
            problems.append(f"{name}: {entry['failed']} failed")
            problems.extend(f"{name}: {failure}" for failure in entry["failures"])
        if needed and entry["reached"] == 0:
            problems.append(f"{name}: case not reached")

    summary.append("")
    summary.append(f"{total} occurrences in {len(status)} runs")
    if total == 0:
        problems.append(f"{case}: reached in no run")
    for problem in problems:
        summary.append(f"FAIL {problem}")
    summary.append(f"CASE CHECK FAIL {options.comparison}: {len(problems)} problems" if problems
                   else f"CASE CHECK PASS {options.comparison}")

    text = "\n".join(summary) + "\n"
    print(text, end="")
    if options.summary:
        pathlib.Path(options.summary).write_text(text)
    return 1 if problems else 0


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
    recorder.add_argument("--keep-partial", action="store_true",
                          help="keep the trace of any failed run, also one stopped early")
    recorder.add_argument("--design", help="design file of the --rtl tree (default: its design.json)")
    recorder.add_argument("--runs", help="design file whose bench runs are recorded (default: the bench tree's)")
    recorder.add_argument("--plusargs", nargs="*", default=[], help="arguments added to every run")
    recorder.add_argument("--liberty-dir", help="make the netlist's cell models from this Liberty folder")
    recorder.add_argument("--jobs", type=int, default=4, help="Verilator threads")
    recorder.add_argument("--monitor", nargs="*", default=[], help="case monitors bound into the RTL")

    comparer = commands.add_parser("compare", help="compare two trace folders run by run")
    comparer.add_argument("a")
    comparer.add_argument("b")
    comparer.add_argument("--ignore", nargs="*", default=[], help="field names or indexes left out")

    checker = commands.add_parser("check", help="compare two records against the expected differences")
    checker.add_argument("a")
    checker.add_argument("b")
    checker.add_argument("--expected", required=True, help="file of expected differences")
    checker.add_argument("--comparison", required=True, help="its section for these two records")
    checker.add_argument("--summary", help="summary, written whatever the verdict")
    checker.add_argument("--report", help="summary and every difference left out, written whatever the verdict")

    counter = commands.add_parser("cases", help="check the case counts of a record made with a monitor")
    counter.add_argument("record")
    counter.add_argument("--expected", required=True, help="file of expected differences and cases")
    counter.add_argument("--comparison", required=True, help="its section for this case")
    counter.add_argument("--summary", help="summary, written whatever the verdict")

    options = parser.parse_args(arguments)
    if options.command == "record" and options.cells and not options.netlist:
        parser.error("--cells needs --netlist")

    try:
        commands = {"record": record, "compare": compare, "check": check, "cases": cases}
        return commands[options.command](options)
    except TraceError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
