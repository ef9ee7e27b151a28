#!/usr/bin/env python3
# ==============================================================================
# check_xprop.py  Unknown outputs after each reset, in Icarus
# ==============================================================================
"""Run as: python3 scripts/check_xprop.py [--rtl TREE] [--work FOLDER]
or:     python3 scripts/check_xprop.py --netlist NETLIST.v [--work FOLDER]

Icarus reads the project's SystemVerilog directly with -g2012, so the RTL is
simulated as written, with the macro and clock gate models of tb/models. A
netlist is simulated with cell models made from the kit's Liberty.
"""

import argparse
import json
import os
import pathlib
import re
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from check_scan import CheckError, Netlist, cell_models, run

BENCH  = ROOT / "tb" / "xprop" / "xprop_bench.sv"
PHASES = ("power_up", "core_reset", "fabric_reset", "both_resets")

# Bench lines
PHASE_LINE   = re.compile(r"^PHASE (\w+) clk_cycles=(\d+) hclk_cycles=(\d+) unknowns=(\d+)$")
UNKNOWN_LINE = re.compile(r"^UNKNOWN ")


def rtl_sources(tree):
    design_path = tree / "design.json"
    if not design_path.is_file():
        raise CheckError(f"{design_path} not found")
    design = json.loads(design_path.read_text())
    if not design.get("files"):
        raise CheckError(f"{design_path}: files missing")
    files = [tree / name for name in design["files"]] + sorted((tree / "tb" / "models").glob("*.sv"))
    for path in files:
        if not path.is_file():
            raise CheckError(f"{path} not found")
    includes = [f"-I{tree / folder}" for folder in design.get("inc") or []]
    return files, includes


def netlist_sources(netlist_path, work, liberty_dir, timeout):
    netlist = Netlist(netlist_path, "dfu")
    cells = {}
    for cell, pins in netlist.instances.values():
        cells[cell] = cells.get(cell, False) or bool(pins)
    models, _ = cell_models(cells, work, liberty_dir, timeout)
    return [netlist_path] + models, []


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--rtl", default=str(ROOT), help="tree holding design.json and the RTL")
    source.add_argument("--netlist", help="flat netlist of dfu")
    parser.add_argument("--bench", default=str(BENCH))
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "xprop"))
    parser.add_argument("--liberty-dir",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the whole check")
    arguments = parser.parse_args()

    started = time.time()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    bench = pathlib.Path(arguments.bench).resolve()
    failures = []
    label = "netlist" if arguments.netlist else "RTL"

    try:
        if not bench.is_file():
            raise CheckError(f"{bench} not found")
        if arguments.netlist:
            netlist_path = pathlib.Path(arguments.netlist).resolve()
            if not netlist_path.is_file():
                raise CheckError(f"{netlist_path} not found")
            files, includes = netlist_sources(netlist_path, work, arguments.liberty_dir, arguments.timeout)
        else:
            files, includes = rtl_sources(pathlib.Path(arguments.rtl).resolve())

        binary = work / "xprop_bench.vvp"
        if binary.exists():
            binary.unlink()
        run(["iverilog", "-g2012", "-o", str(binary), "-s", "xprop_bench"] + includes
            + [str(bench)] + [str(path) for path in files], work / "iverilog.log",
            max(1, arguments.timeout - (time.time() - started)))
        output, seconds = run(["vvp", "-n", str(binary)], work / "vvp.log",
                              max(1, arguments.timeout - (time.time() - started)), cwd=work)

        lines = [line.strip() for line in output.splitlines()]
        phases = {}
        for line in lines:
            found = PHASE_LINE.match(line)
            if found:
                phases[found.group(1)] = tuple(int(value) for value in found.group(2, 3, 4))
        for line in lines:
            if UNKNOWN_LINE.match(line):
                failures.append(line)
            elif line.startswith("NOTE "):
                print(f"INFO {line[5:]}")
        for phase in PHASES:
            if phase not in phases:
                failures.append(f"phase {phase} missing from the simulation output")
                continue
            clk_cycles, hclk_cycles, unknowns = phases[phase]
            print(f"INFO {phase:13s} {clk_cycles:4d} clk and {hclk_cycles:3d} hclk cycles checked, "
                  f"{unknowns} unknown outputs")
            if clk_cycles == 0 or hclk_cycles == 0:
                failures.append(f"phase {phase}: no cycle checked")
        if "XPROP DONE" not in lines:
            failures.append(f"simulation did not finish, see {work / 'vvp.log'}")
        print(f"INFO {label} simulated in {seconds:.0f} s")
    except CheckError as error:
        failures.append(str(error))
    except (IndexError, KeyError, ValueError, OSError) as error:
        failures.append(f"{type(error).__name__}: {error}")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL ... {len(failures) - 40} more")
    if failures:
        print(f"check_xprop: FAIL on the {label} ({len(failures)} problems)")
        sys.exit(1)
    print(f"check_xprop: PASS on the {label}")


if __name__ == "__main__":
    main()
