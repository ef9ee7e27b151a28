#!/usr/bin/env python3
# ==============================================================================
# check_layout.py  Threshold share, outline and flat level of a layout
# ==============================================================================
"""Run as: openroad -no_splash -exit -python scripts/check_layout.py
--odb FINAL.odb --synth SYNTH.odb [--netlist FINAL.v]
"""

import argparse
import ast
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

SLVT_LIMIT        = 0.32
SLVT_SUFFIX       = "_SL"
HEIGHT_OVER_WIDTH = 1 / 1.6
OUTLINE_TOLERANCE = 0.05
MACRO             = "fakeregfile_64x64"
TOP               = "dfu"

# Counted as standard cells: CORE masters, tie cells included. Excluded:
# macros, well taps, fillers, decaps, end caps, antenna cells and every
# other physical-only master.
STANDARD_TYPES    = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
PHYSICAL_NAMES    = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = []


def check(condition, item, detail=""):
    if condition:
        print(f"PASS {item}: {detail}")
    else:
        print(f"FAIL {item}: {detail}")
        failures.append(item)


def load(path):
    if not pathlib.Path(path).is_file():
        raise FileNotFoundError(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return chip.getBlock()


def floorplan_functions():
    """Helpers and targets of check_floorplan.py. That script calls main()
    on load, so its top-level calls are left out rather than imported."""
    path = ROOT / "scripts" / "check_floorplan.py"
    tree = ast.parse(path.read_text(), str(path))
    tree.body = [node for node in tree.body
                 if not (isinstance(node, ast.Expr) and isinstance(node.value, ast.Call))]
    namespace = {"__name__": "check_floorplan", "__file__": str(path)}
    exec(compile(tree, str(path), "exec"), namespace)
    return namespace


def is_standard(inst):
    master = inst.getMaster()
    return master.getType() in STANDARD_TYPES and not PHYSICAL_NAMES.match(master.getName())


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_threshold(block):
    counts = {}
    standard = 0
    slvt = 0
    excluded = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_standard(inst):
            excluded[master.getType()] = excluded.get(master.getType(), 0) + 1
            continue
        standard += 1
        flavor = master.getName().rsplit("_", 1)[-1]
        counts[flavor] = counts.get(flavor, 0) + 1
        if master.getName().endswith(SLVT_SUFFIX):
            slvt += 1
    print("INFO standard cells by threshold: "
          + ", ".join(f"{flavor} {count}" for flavor, count in sorted(counts.items())))
    print("INFO left out: " + (", ".join(f"{kind} {count}" for kind, count in sorted(excluded.items())) or "none"))
    if standard == 0:
        check(False, "slvt share", "no standard cells")
        return
    share = slvt / standard
    check(share <= SLVT_LIMIT, "slvt share", f"{slvt} of {standard} standard cells, {share:.1%} "
          f"(limit {SLVT_LIMIT:.0%})")


def check_outline(block, synth, floorplan):
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    width = core.dx() / scale
    height = core.dy() / scale
    if width <= 0 or height <= 0:
        check(False, "outline", "empty core area")
        return
    ratio = height / width
    error = abs(ratio - HEIGHT_OVER_WIDTH) / HEIGHT_OVER_WIDTH
    check(error <= OUTLINE_TOLERANCE, "outline height over width",
          f"core {width:.2f} x {height:.2f} um gives {ratio:.4f}, target {HEIGHT_OVER_WIDTH:.4f} "
          f"within {OUTLINE_TOLERANCE:.0%} (off by {error:.1%})")
    print(f"INFO die {die.dx() / scale:.2f} x {die.dy() / scale:.2f} um")

    # Starting utilization: synthesized cells and macros over the core
    cells, macros = floorplan["cell_area"](synth, synth.getDbUnitsPerMicron())
    start = (cells + macros) / (width * height)
    target = floorplan["START_UTILIZATION"]
    tolerance = floorplan["START_TOLERANCE"]
    check(abs(start - target) <= tolerance, "starting utilization",
          f"{cells:.0f} um2 of cells and {macros:.0f} um2 of macros over {width * height:.0f} um2 "
          f"is {start:.1%}, target {target:.0%} within {tolerance:.0%}")
    cells, macros = floorplan["cell_area"](block, scale)
    print(f"INFO utilization of this database {(cells + macros) / (width * height):.1%}, "
          f"cells {cells:.0f} um2, macros {macros:.0f} um2")


def check_flat(block, netlist_path):
    found = []
    children = list(block.getChildren())
    if children:
        found.append(f"{len(children)} child blocks, first {children[0].getName()}")
    module_instances = list(block.getModInsts())
    if module_instances:
        found.append(f"{len(module_instances)} module instances, first {module_instances[0].getName()}")
    modules = [module.getName() for module in block.getModules()]
    if len(modules) > 1:
        found.append(f"{len(modules)} modules: {', '.join(modules[:4])}")
    hierarchical = [inst.getName() for inst in block.getInsts() if inst.isHierarchical()]
    if hierarchical:
        found.append(f"{len(hierarchical)} instances of hardened blocks, first {hierarchical[0]}")
    others = sorted({inst.getMaster().getName() for inst in block.getInsts()
                     if inst.getMaster().getType() == "BLOCK" and inst.getMaster().getName() != MACRO})
    if others:
        found.append(f"block masters other than {MACRO}: {', '.join(others[:4])}")
    macros = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == MACRO)

    if netlist_path:
        found += netlist_levels(block, netlist_path)

    if found:
        check(False, "flat level", "; ".join(found))
        return
    source = f" and in {pathlib.Path(netlist_path).name}" if netlist_path else ""
    check(True, "flat level", f"one block {block.getName()}, no child block or module instance{source}, "
          f"{macros} {MACRO} macros")
    print(f"INFO {block.getName()} is one flat level, so the whole sign-off run is flat timing")


def netlist_levels(block, netlist_path):
    """Modules other than the top, and instances of anything but a library
    master, in a netlist"""
    path = pathlib.Path(netlist_path)
    if not path.is_file():
        return [f"{netlist_path} not found"]
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"(?m)//.*$", " ", text)
    modules = re.findall(r"(?m)^\s*module\s+(\\\S+|\w+)", text)
    found = []
    if modules != [block.getName()]:
        found.append(f"netlist modules {', '.join(modules[:4]) or 'none'}, expected {block.getName()} alone")
    masters = {master.getName() for library in block.getDb().getLibs() for master in library.getMasters()}
    used = set(re.findall(r"(?m)^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|\w+)\s*\(", text))
    used -= {"module", "input", "output", "inout", "wire", "assign", "reg"}
    unknown = sorted(used - masters)
    if unknown:
        found.append(f"netlist instances of {', '.join(unknown[:4])}, which are no library cell")
    return found


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--synth", required=True, help="synthesized database")
    parser.add_argument("--netlist", help="final netlist, checked for a single level too")
    arguments = parser.parse_args()

    try:
        floorplan = floorplan_functions()
        block = load(arguments.odb)
        synth = load(arguments.synth)
        print(f"INFO database {arguments.odb}, block {block.getName()}")
        check(block.getName() == TOP, "top block", block.getName())
        check_threshold(block)
        check_outline(block, synth, floorplan)
        check_flat(block, arguments.netlist)
    except (OSError, ValueError, KeyError, IndexError, AttributeError, SyntaxError) as error:
        check(False, "inputs", f"{type(error).__name__}: {error}")

    if failures:
        print(f"check_layout: FAIL ({len(failures)} checks failed)")
        sys.exit(1)
    print("check_layout: PASS")


main()
