#!/usr/bin/env python3
# ==============================================================================
# eco_mutants.py  Hand-made mutants of the ECO increment lines
# ==============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

AWAY = "RM_AWAY_FROM_ZERO:  round_increment = round_digit != 4'd0 | round_sticky;"
HALF = "RM_HALF_TO_ZERO:    round_increment = round_digit > 4'd5 | round_digit == 4'd5 & round_sticky;"

# One bit of one operator, condition, constant or signal of the two lines,
# inverted or stuck, as number, description, line and its mutated text
MUTANTS = [
    (1,  "'round_digit != 4'd0' stuck at 0",
     AWAY, "RM_AWAY_FROM_ZERO:  round_increment = 1'b0 | round_sticky;"),
    (2,  "'round_digit != 4'd0' stuck at 1",
     AWAY, "RM_AWAY_FROM_ZERO:  round_increment = 1'b1 | round_sticky;"),
    (3,  "'round_digit != 4'd0' inverted",
     AWAY, "RM_AWAY_FROM_ZERO:  round_increment = round_digit == 4'd0 | round_sticky;"),
    (4,  "round_sticky stuck at 0 in code 5",
     AWAY, "RM_AWAY_FROM_ZERO:  round_increment = round_digit != 4'd0 | 1'b0;"),
    (5,  "round_sticky inverted in code 5",
     AWAY, "RM_AWAY_FROM_ZERO:  round_increment = round_digit != 4'd0 | ~round_sticky;"),
    (6,  "'|' inverted in code 5",
     AWAY, "RM_AWAY_FROM_ZERO:  round_increment = ~(round_digit != 4'd0 | round_sticky);"),
    (7,  "bit 0 of constant 4'd0 inverted in code 5",
     AWAY, "RM_AWAY_FROM_ZERO:  round_increment = round_digit != 4'd1 | round_sticky;"),
    (8,  "bit 3 of constant 4'd0 inverted in code 5",
     AWAY, "RM_AWAY_FROM_ZERO:  round_increment = round_digit != 4'd8 | round_sticky;"),
    (9,  "bit 0 of case item 5 inverted (4)",
     AWAY, "3'd4:  round_increment = round_digit != 4'd0 | round_sticky;"),
    (10, "bit 1 of case item 5 inverted (7)",
     AWAY, "3'd7:  round_increment = round_digit != 4'd0 | round_sticky;"),
    (11, "'round_digit > 4'd5' stuck at 0",
     HALF, "RM_HALF_TO_ZERO:    round_increment = 1'b0 | round_digit == 4'd5 & round_sticky;"),
    (12, "'round_digit > 4'd5' stuck at 1",
     HALF, "RM_HALF_TO_ZERO:    round_increment = 1'b1 | round_digit == 4'd5 & round_sticky;"),
    (13, "'round_digit > 4'd5' inverted",
     HALF, "RM_HALF_TO_ZERO:    round_increment = round_digit <= 4'd5 | round_digit == 4'd5 & round_sticky;"),
    (14, "'round_digit == 4'd5' inverted",
     HALF, "RM_HALF_TO_ZERO:    round_increment = round_digit > 4'd5 | round_digit != 4'd5 & round_sticky;"),
    (15, "round_sticky stuck at 0 in code 6",
     HALF, "RM_HALF_TO_ZERO:    round_increment = round_digit > 4'd5 | round_digit == 4'd5 & 1'b0;"),
    (16, "round_sticky stuck at 1 in code 6",
     HALF, "RM_HALF_TO_ZERO:    round_increment = round_digit > 4'd5 | round_digit == 4'd5 & 1'b1;"),
    (17, "'&' stuck at 1 in code 6",
     HALF, "RM_HALF_TO_ZERO:    round_increment = round_digit > 4'd5 | 1'b1;"),
    (18, "'|' inverted in code 6",
     HALF, "RM_HALF_TO_ZERO:    round_increment = ~(round_digit > 4'd5 | round_digit == 4'd5 & round_sticky);"),
    (19, "bit 0 of constant 4'd5 inverted in '>' (4)",
     HALF, "RM_HALF_TO_ZERO:    round_increment = round_digit > 4'd4 | round_digit == 4'd5 & round_sticky;"),
    (20, "bit 1 of constant 4'd5 inverted in '==' (7)",
     HALF, "RM_HALF_TO_ZERO:    round_increment = round_digit > 4'd5 | round_digit == 4'd7 & round_sticky;"),
    (21, "bit 0 of case item 6 inverted (7)",
     HALF, "3'd7:    round_increment = round_digit > 4'd5 | round_digit == 4'd5 & round_sticky;"),
    (22, "bit 1 of case item 6 inverted (4)",
     HALF, "3'd4:    round_increment = round_digit > 4'd5 | round_digit == 4'd5 & round_sticky;"),
]

# ------------------------------------------------------------------------------
# Rounder with every mutant behind a select
# ------------------------------------------------------------------------------

DECISION = re.compile(r"^  always_comb begin\n    case \(round_rm\)\n.*?^    endcase\n  end\n", re.M | re.S)


def selectable_rounder(text):
    """The rounder with its increment decision chosen by +eco_mutant=N (0: none)."""
    match = DECISION.search(text)
    if not match:
        sys.exit("eco_mutants: increment decision not found in dfu_round.sv")
    block = match[0]
    case = block[len("  always_comb begin\n"):-len("  end\n")]
    arms = []
    for number, _, line, mutated in MUTANTS:
        if block.count(line) != 1:
            sys.exit(f"eco_mutants: line of mutant {number} not found once: {line}")
        arms.append(f"      {number}: begin\n{case.replace(line, mutated)}      end\n")
    select = ("  int eco_mutant = 0;\n\n"
              "  initial begin\n"
              "    void'($value$plusargs(\"eco_mutant=%d\", eco_mutant));\n"
              "  end\n\n"
              "  always_comb begin\n"
              "    case (eco_mutant)\n"
              + "".join(arms)
              + f"      default: begin\n{case}      end\n"
              "    endcase\n"
              "  end\n")
    return text.replace(block, select)


# ------------------------------------------------------------------------------
# Bench build and runs
# ------------------------------------------------------------------------------

def build(root, design, rtl, work, cores):
    sources = [work / "rtl" / pathlib.Path(name).name for name in design["files"]]
    (work / "rtl").mkdir(parents=True, exist_ok=True)
    for name, target in zip(design["files"], sources):
        text = (root / rtl / pathlib.Path(name).name).read_text()
        if target.name == "dfu_round.sv":
            text = selectable_rounder(text)
        target.write_text(text)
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
        # The bench's tasks become one long coroutine that takes many minutes
        # to optimise, so the whole model is compiled without optimisation.
        subprocess.run(["make", "-s", "-C", str(work / "obj"), "-f", "Vbench.mk", "-j", str(cores),
                        "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"],
                       cwd=root, stdout=log, stderr=subprocess.STDOUT, check=True)
    return work / "obj" / "bench"


def run(root, program, plusargs, period, mutant, log):
    command = [str(program), *plusargs.split(), f"+period_ns={period}", f"+eco_mutant={mutant}"]
    try:
        done = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=120)
        output, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out after 120 s\n", -1
    log.write_text(output)
    lines = [line for line in output.splitlines() if line.startswith("BENCH")]
    passed = code == 0 and lines[-1:] == ["BENCH PASS"] and not any("BENCH FAIL" in line for line in lines)
    return passed and "%Error" not in output


def main():
    parser = argparse.ArgumentParser(description="Run hand-made mutants of the ECO increment lines through the ECO bench")
    parser.add_argument("--design", default="eco/design.json")
    parser.add_argument("--rtl", default="build/eco/rtl", help="the patched RTL")
    parser.add_argument("--work", default="build/mutants/eco")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    root = pathlib.Path.cwd()
    design = json.loads((root / arguments.design).read_text())
    work = root / arguments.work
    (work / "runs").mkdir(parents=True, exist_ok=True)
    program = build(root, design, pathlib.Path(arguments.rtl), work, arguments.jobs)
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for mutant in [0] + [number for number, *_ in MUTANTS]:
            for index, plusargs in enumerate(runs):
                log = work / "runs" / f"{mutant}.{index}.log"
                jobs[mutant, index] = pool.submit(run, root, program, plusargs, period, mutant, log)
    verdict = {key: job.result() for key, job in jobs.items()}

    # control: every run passes with no mutant on
    failed = [runs[index] for index in range(len(runs)) if not verdict[0, index]]
    rows = ["number,verdict,run,change"]
    for number, text, *_ in MUTANTS:
        caught = [runs[index] for index in range(len(runs)) if not verdict[number, index]]
        rows.append(f"{number},{'caught' if caught else 'survived'},\"{caught[0] if caught else ''}\",\"{text}\"")
    (work / "mutants.csv").write_text("\n".join(rows) + "\n")
    survivors = [row for row in rows[1:] if ",survived," in row]
    print("\n".join(rows))
    print(f"control: {len(runs) - len(failed)} of {len(runs)} runs passed")
    print(f"mutants: {len(MUTANTS) - len(survivors)} of {len(MUTANTS)} caught")
    return 1 if failed or survivors else 0


if __name__ == "__main__":
    sys.exit(main())
