#!/usr/bin/env python3
# ==============================================================================
# gate_mutants.py  Clock-gate test enables held at 0, one by one
# ==============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

# Gates whose copies are loaded in exactly the cycles in which they are used,
# so that no port sequence can tell an open gate from a closed one
EQUIVALENT = {
    "register_file.load_gate": "load write register, written to a macro only in the cycle after its load",
    "pack.write_a_gate":       "write data copy A, written to a macro only in the cycle after its load",
    "pack.write_b_gate":       "write data copy B, written to a macro only in the cycle after its load",
}

# Gates whose test enable the RTL ties low, so that holding it at 0 changes
# nothing. Each must be connected as below in the RTL text.
TIED = "1'b0"
TIED_REASON = "test enable tied to 1'b0 in the RTL, as scan mode keeps the macro clocks stopped"

SE_LINE = "    .SE   (test_enable),\n"

# ------------------------------------------------------------------------------
# Clock gate wrapper with one instance selectable
# ------------------------------------------------------------------------------

# The instance named by +gate_mutant=PATH holds its test enable at 0, and
# +gate_list prints every instance path at time 0.
SELECT = """  string selected = "";
  logic  stuck     = 1'b0;

  initial begin
    void'($value$plusargs("gate_mutant=%s", selected));
    stuck = selected == $sformatf("%m");
    if ($test$plusargs("gate_list"))
      $display("GATE %m");
  end

"""


def selectable_gate(text):
    if text.count(SE_LINE) != 1:
        sys.exit("gate_mutants: test enable connection not found once in dfu_icg.sv")
    text = text.replace(SE_LINE, "    .SE   (test_enable & ~stuck),\n")
    return text.replace("  ICGx2_ASAP7_75t_L icg (", SELECT + "  ICGx2_ASAP7_75t_L icg (", 1)


def declared_gates(files):
    """Test enable connection of each dfu_icg in the RTL text, by module.instance"""
    gates = {}
    for path in files:
        module = path.stem
        for found in re.finditer(r"^\s*dfu_icg\s+(\w+)\s*\((.*?)\);", path.read_text(), re.M | re.S):
            connection = re.search(r"\.test_enable\s*\(\s*([^()]*?)\s*\)", found.group(2))
            gates[f"{module}.{found.group(1)}"] = connection.group(1) if connection else None
    return gates


def instances(files):
    """Submodule instances of each module in the RTL text, as name to module"""
    modules = {path.stem for path in files}
    found = {}
    for path in files:
        text = path.read_text()
        pattern = r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\("
        found[path.stem] = {name: kind for kind, name in re.findall(pattern, text, re.M) if kind in modules}
    return found


def declaring_gate(path, top, hierarchy):
    """module.instance of an elaborated gate path, walking the instances below the top"""
    module = top
    parts = re.sub(r"^.*?\.dut\.", "", path).split(".")
    for part in parts[:-1]:
        name = re.sub(r"\[\d+\]$", "", part)
        module = hierarchy.get(module, {}).get(name, module)
    return f"{module}.{parts[-1]}"


def classify(connection):
    if connection == "test_enable":
        return "functional"
    if connection == TIED:
        return "tied"
    return None


# ------------------------------------------------------------------------------
# Bench build and runs
# ------------------------------------------------------------------------------

def build(root, design, rtl, work, cores):
    (work / "rtl").mkdir(parents=True, exist_ok=True)
    sources = []
    for name in design["files"]:
        source = root / rtl / pathlib.Path(name).name
        target = work / "rtl" / source.name
        text = source.read_text()
        if source.name == "dfu_icg.sv":
            text = selectable_gate(text)
        target.write_text(text)
        sources.append(target)
    bench = design["bench"]
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "--prefix", "Vbench", "--top-module", bench["top"], "-o", "bench", "--Mdir", str(work / "obj"),
               *[f"-I{root / folder}" for folder in bench["inc"]],
               str(root / "tb/models/ICGx2_ASAP7_75t_L.sv"), str(root / "tb/models/fakeregfile_64x64.sv"),
               *map(str, sources), *[str(root / name) for name in bench["files"]]]
    with open(work / "build.log", "w") as log:
        subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT, check=True)
        # The bench's tasks take many minutes to optimise, so the model is
        # compiled without optimisation, as for the ECO mutants
        subprocess.run(["make", "-s", "-C", str(work / "obj"), "-f", "Vbench.mk", "-j", str(cores),
                        "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"],
                       cwd=root, stdout=log, stderr=subprocess.STDOUT, check=True)
    return work / "obj" / "bench"


def run(root, program, arguments, log, timeout=300):
    try:
        done = subprocess.run([str(program), *arguments], cwd=root, capture_output=True, text=True,
                              timeout=timeout)
        output, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        output, code = f"time-out after {timeout} s\n", -1
    log.write_text(output)
    lines = [line for line in output.splitlines() if line.startswith("BENCH")]
    passed = code == 0 and lines[-1:] == ["BENCH PASS"] and "%Error" not in output
    first_failure = next((line for line in lines if line.startswith("BENCH FAIL")), "")
    return passed, first_failure, output


def main():
    parser = argparse.ArgumentParser(description="Run the capture test with each clock gate's test enable held at 0")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL under test")
    parser.add_argument("--work", default="build/mutants/gates")
    parser.add_argument("--test", default="core_reset", help="bench test that holds the capture phase")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    root = pathlib.Path.cwd()
    design = json.loads((root / arguments.design).read_text())
    work = root / arguments.work
    (work / "runs").mkdir(parents=True, exist_ok=True)
    runs = [line for line in design["bench"]["plusargs"] if line.split()[0] == f"+test={arguments.test}"]
    if len(runs) != 1:
        sys.exit(f"gate_mutants: {len(runs)} runs of +test={arguments.test} in {arguments.design}")
    plusargs = runs[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]

    program = build(root, design, pathlib.Path(arguments.rtl), work, arguments.jobs)

    # gate list from elaboration, checked against the instances in the text
    _, _, output = run(root, program, plusargs + ["+gate_list"], work / "runs" / "list.log")
    paths = [line.split()[1] for line in output.splitlines() if line.startswith("GATE ")]
    paths = list(dict.fromkeys(paths))
    short = {path: re.sub(r"^.*?\.dut\.", "", path) for path in paths}
    files = [root / arguments.rtl / pathlib.Path(name).name for name in design["files"]]
    declared = declared_gates(files)
    hierarchy = instances(files)
    declaring = {path: declaring_gate(path, design["top"], hierarchy) for path in paths}
    unmatched = sorted(set(declared) - set(declaring.values()))
    if not paths or unmatched:
        sys.exit(f"gate_mutants: {len(paths)} gates elaborated, declared but not elaborated: {unmatched}")
    for name in EQUIVALENT:
        if name not in short.values():
            sys.exit(f"gate_mutants: gate {name} named as equivalent is not in the design")

    # every gate is classified from its test enable connection in the text
    kind = {path: classify(declared.get(declaring[path])) for path in paths}
    unclassified = [f"{short[path]} ({declaring[path]}, test enable {declared.get(declaring[path])})"
                    for path in paths if kind[path] is None]
    if unclassified:
        sys.exit(f"gate_mutants: cannot classify {len(unclassified)} gates: {', '.join(unclassified)}")
    for name in EQUIVALENT:
        path = next(path for path in paths if short[path] == name)
        if kind[path] != "functional":
            sys.exit(f"gate_mutants: gate {name} named as equivalent has no functional test enable")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        jobs["clean"] = pool.submit(run, root, program, plusargs, work / "runs" / "clean.log")
        for index, path in enumerate(paths):
            jobs[path] = pool.submit(run, root, program, plusargs + [f"+gate_mutant={path}"],
                                     work / "runs" / f"{index:02d}.log")
    verdict = {key: job.result() for key, job in jobs.items()}

    # A tied gate is run as well, and must pass, as holding a tied pin
    # cannot change the design
    rows = ["gate,verdict,first failure"]
    states = {}
    for path in paths:
        passed, failure, _ = verdict[path]
        name = short[path]
        if kind[path] == "tied":
            state, failure = ("tied", TIED_REASON) if passed else ("tied but failed", failure)
        elif passed and name in EQUIVALENT:
            state, failure = "equivalent", EQUIVALENT[name]
        elif passed:
            state = "survived"
        else:
            state = "caught"
        states[name] = state
        rows.append(f"{name},{state},\"{failure}\"")
    (work / "gates.csv").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))

    clean_passed, clean_failure, _ = verdict["clean"]
    count = {state: sum(1 for value in states.values() if value == state)
             for state in ("caught", "equivalent", "tied", "survived", "tied but failed")}
    print(f"control: {'passed' if clean_passed else 'FAILED ' + clean_failure}")
    print(f"gates: {len(paths)} elaborated, {count['caught']} caught, {count['survived']} survived, "
          f"{count['equivalent']} equivalent, {count['tied']} tied to 0, {count['tied but failed']} tied but failed")
    held = len(paths) - count["tied"] - count["tied but failed"]
    print(f"reach: {count['caught']} of {held} gates with a functional test enable shown at a port, "
          f"{count['equivalent']} equivalent; {count['tied'] + count['tied but failed']} gates have it tied to 0")
    return 0 if clean_passed and not count["survived"] and not count["tied but failed"] else 1


if __name__ == "__main__":
    sys.exit(main())
