#!/usr/bin/env python3
# ==============================================================================
# check_view_timing.py  Hand-off constraints timed against sign-off
# ==============================================================================

import argparse
import concurrent.futures
import fnmatch
import pathlib
import re
import subprocess
import sys

MODES   = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
TIMEOUT = 3600

# Port groups of flow/report_groups.tcl, by start point
PORT_GROUPS = (
    ("wakeup",       ("wk_*",)),
    ("scan",         ("scan_*",)),
    ("issue_inputs", ("iss_*", "rst_n")),
    ("load_inputs",  ("ld_*",)),
    ("ahb_inputs",   ("h*",)),
)
GROUPS = [name for name, _ in PORT_GROUPS] + ["outputs"]
SIDES  = {"max": "setup", "min": "hold"}

# The rows are written as sign-off keeps its own, so that one reader serves both
SESSION = r"""
set out [open {rows} w]

foreach library {{{liberty}}} {{
  read_liberty $library
}}
read_verilog {netlist}
link_design dfu
read_sdc {sdc}
read_spef {spef}

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

if {{[info commands at_mean_arrival] ne ""}} {{
  puts $out "sourced"
}}

# The timer infers its gating checks only once arrivals are asked for
sta::worst_slack_cmd max

foreach side {{max min}} {{
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000] {{
    set slack [format %.6f [expr {{[$path_end slack] * 1e9}}]]
    set fields [list slack $side [$path_end check_role] [[$path_end pin] is_top_level_port] $slack \
                  [get_full_name [$path_end pin]] [get_full_name [get_property $path_end startpoint]]]
    puts $out [join $fields \t]
  }}
}}
puts $out end
close $out
"""

failures = []


def report(item, problems, detail):
    if problems:
        failures.append(item)
        print(f"FAIL {item}: {len(problems)} problems")
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more")
    else:
        print(f"PASS {item}: {detail}")


def require(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} not found")
    return path


# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

def read_rows(path):
    """Slack rows (side, slack in ps, end, start) and the chosen reference pins"""
    rows = []
    references = []
    ended = False
    sourced = False
    for number, line in enumerate(require(path).read_text().splitlines(), 1):
        kind, *fields = line.split("\t")
        if kind == "slack":
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: unparsed slack row")
            side, _, _, value, end, start = fields
            rows.append((side, float(value) * 1000, end.replace("\\", ""), start.replace("\\", "")))
        elif kind == "nearest":
            references.append(fields[0])
        elif kind == "sourced":
            sourced = True
        elif kind == "end":
            ended = True
    if not ended:
        raise ValueError(f"{path} is cut off")
    if not rows:
        raise ValueError(f"{path} holds no timed path")
    return rows, references, sourced


def group_of(start, end):
    if "/" not in start:
        for name, patterns in PORT_GROUPS:
            if any(fnmatch.fnmatchcase(start, pattern) for pattern in patterns):
                return name
    if "/" not in end:
        return "outputs"
    return None


def worst(rows):
    """{(side, group): slack} of the port groups, and {(side, end): slack} of every end point"""
    groups = {}
    ends = {}
    for side, slack, end, start in rows:
        group = group_of(start, end)
        if group:
            groups[side, group] = min(slack, groups.get((side, group), slack))
        ends[side, end] = min(slack, ends.get((side, end), slack))
    return groups, ends


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def sdc_lines(path):
    """Lines of a view SDC that would read another file"""
    found = []
    for number, line in enumerate(require(path).read_text().splitlines(), 1):
        if re.match(r"\s*(source|read_sdc|include)\b", line) or "/opt/signoff" in line:
            found.append(f"{path.name}:{number}: {line.strip()}")
    return found


def reference_pins(path):
    """clock,pin of every reference pin that the view names"""
    found = re.findall(r"-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]", path.read_text())
    return sorted({f"{clock},{pin}" for clock, pin in found})


def run_session(views, work, mode, corner, liberty):
    folder = work / mode / CORNERS[corner]
    folder.mkdir(parents=True, exist_ok=True)
    rows = folder / "view.tsv"
    rows.unlink(missing_ok=True)
    script = folder / "view.tcl"
    script.write_text(SESSION.format(
        rows=rows, liberty=" ".join(str(path) for path in liberty), netlist=views / "dfu.v",
        sdc=views / f"dfu_{mode}_{corner}.sdc", spef=views / f"dfu_{corner}.spef"))
    log = folder / "view.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(script)], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except FileNotFoundError as error:
        raise FileNotFoundError(f"sta is missing: {error}") from error
    except subprocess.TimeoutExpired as error:
        raise ValueError(f"{mode}/{CORNERS[corner]}: sta ran past {TIMEOUT} s") from error
    lines = log.read_text(errors="replace").splitlines()
    if result.returncode != 0:
        errors = [line for line in lines if line.startswith("Error")]
        raise ValueError(f"{mode}/{CORNERS[corner]}: sta ended with {result.returncode} "
                         f"({errors[0] if errors else 'no error line'}), see {log}")
    names = (f"dfu_{mode}_{corner}.sdc", f"dfu_{corner}.spef", "dfu.v")
    warnings = [line for line in lines if line.startswith(("Warning", "Error")) and any(name in line for name in names)]
    return rows, warnings


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def shown(slack):
    return "none" if slack is None else f"{slack:.1f}"


def compare(label, view, signoff, tolerance):
    view_rows, _, sourced = view
    signoff_rows, references, _ = signoff
    view_groups, view_ends = worst(view_rows)
    signoff_groups, signoff_ends = worst(signoff_rows)

    print(f"\n{label}: worst slack by port group in ps, view against sign-off")
    print(f"{'group':<13} {'setup':>9} {'sign-off':>9} {'apart':>7} {'hold':>9} {'sign-off':>9} {'apart':>7}")
    problems = []
    for group in GROUPS:
        cells = []
        for side, word in SIDES.items():
            mine = view_groups.get((side, group))
            theirs = signoff_groups.get((side, group))
            if mine is None and theirs is None:
                cells += [shown(mine), shown(theirs), ""]
                continue
            if mine is None or theirs is None:
                problems.append(f"{group} {word}: timed in {'sign-off' if mine is None else 'the view'} alone")
                cells += [shown(mine), shown(theirs), ""]
                continue
            apart = mine - theirs
            if abs(apart) > tolerance:
                problems.append(f"{group} {word}: {mine:.3f} ps in the view, {theirs:.3f} ps at sign-off, "
                                f"{apart:+.3f} ps apart")
            cells += [shown(mine), shown(theirs), f"{apart:+.2f}"]
        print(f"{group:<13} {cells[0]:>9} {cells[1]:>9} {cells[2]:>7} {cells[3]:>9} {cells[4]:>9} {cells[5]:>7}")
    if references:
        print(f"reference pins: {', '.join(references)} at sign-off")
    if sourced:
        problems.append("the view sourced the sign-off helper")
    report(f"{label} port groups", problems, f"{len(GROUPS)} groups within {tolerance:g} ps at setup and hold")

    problems = [f"{SIDES[side]} at {end}: timed in sign-off alone"
                for side, end in sorted(signoff_ends.keys() - view_ends.keys())]
    problems += [f"{SIDES[side]} at {end}: timed in the view alone"
                 for side, end in sorted(view_ends.keys() - signoff_ends.keys())]
    largest = (0.0, "")
    for key in sorted(view_ends.keys() & signoff_ends.keys()):
        apart = view_ends[key] - signoff_ends[key]
        if abs(apart) > tolerance:
            problems.append(f"{SIDES[key[0]]} at {key[1]}: {view_ends[key]:.3f} ps in the view, "
                            f"{signoff_ends[key]:.3f} ps at sign-off")
        if abs(apart) > abs(largest[0]):
            largest = (apart, f"{SIDES[key[0]]} at {key[1]}")
    detail = f"{len({end for _, end in view_ends})} end points within {tolerance:g} ps at setup and hold"
    if largest[1]:
        detail += f", largest difference {largest[0]:+.3f} ps ({largest[1]})"
    report(f"{label} end points", problems, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--signoff", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--slow-liberty", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--fast-liberty", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--jobs", type=int, default=1)
    options = parser.parse_args()
    liberty = {"slow": options.slow_liberty, "fast": options.fast_liberty}

    try:
        for corner in CORNERS:
            for path in liberty[corner]:
                require(path)
            require(options.views / f"dfu_{corner}.spef")
        require(options.views / "dfu.v")
        report("stand alone", [line for mode in MODES for corner in CORNERS
                               for line in sdc_lines(options.views / f"dfu_{mode}_{corner}.sdc")],
               f"{len(MODES) * len(CORNERS)} SDC views read no other file")

        pairs = [(mode, corner) for mode in MODES for corner in CORNERS]
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            sessions = dict(zip(pairs, pool.map(
                lambda pair: run_session(options.views, options.work, *pair, liberty[pair[1]]), pairs)))

        for mode, corner in pairs:
            label = f"{mode}/{CORNERS[corner]}"
            rows, warnings = sessions[mode, corner]
            report(f"{label} read", warnings, f"dfu_{mode}_{corner}.sdc, dfu_{corner}.spef and dfu.v without a warning")
            pins = reference_pins(options.views / f"dfu_{mode}_{corner}.sdc")
            print(f"reference pins: {', '.join(pins)} in the view")
            compare(label, read_rows(rows),
                    read_rows(options.signoff / "timing" / mode / CORNERS[corner] / "sta.tsv"),
                    options.tolerance)
    except (OSError, ValueError) as error:
        print(f"check_view_timing: FAIL ({error})")
        sys.exit(1)

    if failures:
        print(f"check_view_timing: FAIL ({len(failures)} checks failed)")
        sys.exit(1)
    print("check_view_timing: PASS")


main()
