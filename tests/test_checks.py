# ============================================================================
# test_checks.py  Bad inputs for the scan, reset and layout checks
# ============================================================================

import hashlib
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tomllib

import pytest

ROOT    = pathlib.Path(__file__).resolve().parent.parent
CASES   = ROOT / "tests" / "cases" / "checks"
SCRIPTS = ROOT / "scripts"
TIMEOUT = 300

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEF = [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "SL", "R")]


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def require(*paths):
    for path in paths:
        if not pathlib.Path(path).exists():
            pytest.fail(f"input {path} is missing")


def run(command, cwd=ROOT):
    try:
        result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT)
    except FileNotFoundError as error:
        pytest.fail(f"tool missing: {error}")
    except subprocess.TimeoutExpired:
        pytest.fail(f"{command[0]} {command[1]} ran past {TIMEOUT} s")
    return result.returncode, result.stdout


def assert_pass(code, output, name):
    assert code == 0 and f"{name}: PASS" in output, output


def assert_fail(code, output, name, reason):
    assert code != 0, output
    assert f"{name}: FAIL" in output, output
    assert f"{name}: PASS" not in output, output
    assert reason in output, output


def check_scan(netlist, work):
    return run([sys.executable, SCRIPTS / "check_scan.py", "--netlist", netlist, "--work", work])


def check_xprop(tree, work):
    return run([sys.executable, SCRIPTS / "check_xprop.py", "--rtl", tree, "--work", work])


def check_layout(database, *extra):
    return run(["openroad", "-no_splash", "-exit", "-python", SCRIPTS / "check_layout.py",
                "--odb", database, "--synth", database, *extra])


def build_database(netlist, folder):
    """Floorplanned database of a small netlist, core 1.6:1"""
    require(netlist, TECH_LEF, *CELL_LEF)
    database = folder / (netlist.stem + ".odb")
    script = folder / (netlist.stem + ".tcl")
    lines = [f"read_lef {TECH_LEF}"] + [f"read_lef {path}" for path in CELL_LEF]
    lines += [
        f"read_verilog {netlist}",
        "link_design -hier dfu",
        "initialize_floorplan -die_area {0 0 18 12} -core_area {1 1 17 11} -site asap7sc7p5t",
        f"write_db {database}",
    ]
    script.write_text("\n".join(lines) + "\n")
    code, output = run(["openroad", "-no_splash", "-exit", script])
    if code != 0 or not database.is_file():
        pytest.fail(f"openroad could not build {database}:\n{output}")
    return database


def rtl_copy(folder):
    """Design description, RTL and models of this tree, to be mutated"""
    require(ROOT / "design.json", ROOT / "rtl", ROOT / "tb" / "models")
    tree = folder / "tree"
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    shutil.copytree(ROOT / "tb" / "models", tree / "tb" / "models")
    shutil.copy(ROOT / "design.json", tree / "design.json")
    return tree


def mutate(path, old, new):
    text = path.read_text()
    assert text.count(old) == 1, f"mutation site not found once in {path.name}: {old!r}"
    path.write_text(text.replace(old, new))


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

def test_scan_passes_whole_chains(tmp_path):
    require(CASES / "scan_good.v")
    code, output = check_scan(CASES / "scan_good.v", tmp_path)
    assert_pass(code, output, "check_scan")
    assert "scan_out[1] shows the pattern after 2 cycles, inverted" in output, output


@pytest.mark.parametrize("case, reason", [
    ("scan_open_si.v",  "chain 0: after flop0_0$_DFF_P_ the scan path reaches nothing"),
    ("scan_swapped.v",  "1 scan flops on no chain"),
    ("scan_crossing.v", "chain 6: mixes clocks clk, hclk"),
    ("scan_sync_end.v", "chain 7: ends on synchronizer first stage bus.acknowledge_sync.stage1"),
])
def test_scan_fails_on_bad_chain(tmp_path, case, reason):
    require(CASES / case)
    code, output = check_scan(CASES / case, tmp_path)
    assert_fail(code, output, "check_scan", reason)


# Shift failures that the trace alone cannot see, or sees only in part
@pytest.mark.parametrize("case, reason", [
    ("scan_open_si.v",     "chain 0: expected 1 cycles, inverted, simulation shows no shifted copy"),
    ("scan_gate_closed.v", "chain 2: expected 2 cycles, simulation shows no shifted copy"),
])
def test_scan_fails_in_simulation(tmp_path, case, reason):
    require(CASES / case)
    code, output = check_scan(CASES / case, tmp_path)
    assert_fail(code, output, "check_scan", reason)


def test_scan_fails_on_timeout(tmp_path):
    require(CASES / "scan_good.v")
    code, output = run([sys.executable, SCRIPTS / "check_scan.py", "--netlist", CASES / "scan_good.v",
                        "--work", tmp_path, "--timeout", "1"])
    assert_fail(code, output, "check_scan", "check_scan: FAIL")
    assert "timed out" in output or "time limit" in output, output


def test_scan_fails_on_missing_netlist(tmp_path):
    code, output = check_scan(tmp_path / "absent.v", tmp_path)
    assert_fail(code, output, "check_scan", "not found")


# ----------------------------------------------------------------------------
# Unknown outputs after reset
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("source, old, new, reason", [
    ("dfu.sv",
     "assign result_next = rst_n & stage_valid[LATENCY-1];",
     "assign result_next = stage_valid[LATENCY-1];",
     "UNKNOWN power_up clk"),
    ("dfu_ahb.sv",
     "      hresp     <= 1'b0;\n      request   <= 1'b0;",
     "      request   <= 1'b0;",
     "UNKNOWN power_up hclk"),
])
def test_xprop_fails_on_unreset_output(tmp_path, source, old, new, reason):
    tree = rtl_copy(tmp_path)
    code, output = check_xprop(tree, tmp_path / "original")
    assert_pass(code, output, "check_xprop")

    mutate(tree / "rtl" / source, old, new)
    code, output = check_xprop(tree, tmp_path / "mutant")
    assert_fail(code, output, "check_xprop", reason)


def test_xprop_fails_on_missing_design(tmp_path):
    code, output = check_xprop(tmp_path, tmp_path / "work")
    assert_fail(code, output, "check_xprop", "design.json not found")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def test_layout_fails_on_slvt_share(tmp_path):
    heavy = build_database(CASES / "slvt_heavy.v", tmp_path)
    code, output = check_layout(heavy)
    assert_fail(code, output, "check_layout", "FAIL slvt share: 6 of 8 standard cells, 75.0%")
    assert "PASS flat level" in output, output

    light_netlist = tmp_path / "slvt_light.v"
    light_netlist.write_text((CASES / "slvt_heavy.v").read_text().replace("_ASAP7_75t_SL", "_ASAP7_75t_L"))
    light = build_database(light_netlist, tmp_path)
    code, output = check_layout(light)
    assert "PASS slvt share: 0 of 8" in output, output


def test_layout_fails_on_hierarchy(tmp_path):
    hierarchical = build_database(CASES / "hierarchical.v", tmp_path)
    code, output = check_layout(hierarchical)
    assert_fail(code, output, "check_layout", "FAIL flat level: 1 module instances, first part")

    flat = build_database(CASES / "slvt_heavy.v", tmp_path)
    code, output = check_layout(flat, "--netlist", CASES / "hierarchical.v")
    assert_fail(code, output, "check_layout", "netlist modules dfu_part, dfu")


def test_layout_fails_on_missing_database(tmp_path):
    code, output = check_layout(tmp_path / "absent.odb")
    assert_fail(code, output, "check_layout", "not found")


# ----------------------------------------------------------------------------
# Port traces
# ----------------------------------------------------------------------------

TRACE_PORTS = 17
PORT_NAMES  = ("iss_ready", "gnt_valid", "gnt_op", "gnt_dst", "ld_ready", "res_valid", "res_tag",
               "res_data", "res_flags", "res_trap", "st_valid", "st_id", "st_data", "hreadyout",
               "hresp", "hrdata", "scan_out")
EXPECTED = """
[demo]
runs = 2

[[demo.ignore]]
port   = "res_data"
cycles = "before_first_result"
reason = "no reset"

[[demo.differ]]
run    = "test=wakeup"
cycle  = 4
ports  = ["gnt_valid"]
reason = "kept wakeup"
"""


def trace_line(cycle, changes=None):
    fields = ["0"] * TRACE_PORTS
    if cycle >= 5:
        fields[5] = "1"
        fields[7] = f"{cycle:x}"
    for index, value in (changes or {}).items():
        fields[index] = value
    return f"TRACE {cycle} " + " ".join(fields)


def trace_record(folder, runs, changes=None, failed=(), cycles=8):
    folder.mkdir(parents=True)
    changes = changes or {}
    for name in runs:
        lines = [trace_line(cycle, changes.get((name, cycle))) for cycle in range(1, cycles + 1)]
        (folder / f"{name}.trace").write_text("\n".join(lines) + "\n")
        (folder / f"{name}.log").write_text("\n".join(lines) + "\nBENCH PASS\n")
    statuses = {name: "fail, BENCH FAIL printed" if name in failed else "pass" for name in runs}
    (folder / "record.json").write_text(json.dumps({"tree": str(folder), "netlist": None, "runs": statuses}))
    return folder


def trace_check(tmp_path, changes_b, failed_b=(), runs=("test=ahb", "test=wakeup")):
    expected = tmp_path / "expected.toml"
    expected.write_text(EXPECTED)
    record_a = trace_record(tmp_path / "a", runs, {("test=wakeup", 4): {1: "1"}})
    record_b = trace_record(tmp_path / "b", runs, changes_b, failed_b)
    return run([sys.executable, SCRIPTS / "trace.py", "check", record_a, record_b,
                "--expected", expected, "--comparison", "demo"])


def test_traces_pass_with_expected_differences(tmp_path):
    code, output = trace_check(tmp_path, {("test=ahb", 2): {7: "ff"}})
    assert code == 0 and "TRACE CHECK PASS demo" in output, output
    assert "res_data, before the first result 1" in output, output


@pytest.mark.parametrize("changes, failed, runs, reason", [
    ({("test=ahb", 6): {7: "ff"}}, (), None, "DIFFER from cycle 6 in res_data, not expected"),
    ({("test=ahb", 3): {14: "1"}}, (), None, "DIFFER from cycle 3 in hresp, not expected"),
    ({("test=wakeup", 2): {0: "1"}}, (), None, "DIFFER from cycle 2 in iss_ready, expected cycle 4 in gnt_valid"),
    ({}, ("test=ahb",), None, "test=ahb: B fail, BENCH FAIL printed"),
    ({}, (), ("test=ahb",), "runs: 1 in A, 1 in B, 2 expected"),
])
def test_traces_fail_on_other_differences(tmp_path, changes, failed, runs, reason):
    code, output = trace_check(tmp_path, changes, failed, runs or ("test=ahb", "test=wakeup"))
    assert code != 0 and "TRACE CHECK FAIL demo" in output, output
    assert reason in output, output


def test_traces_fail_on_missing_record(tmp_path):
    expected = tmp_path / "expected.toml"
    expected.write_text(EXPECTED)
    record = trace_record(tmp_path / "a", ["test=ahb", "test=wakeup"])
    code, output = run([sys.executable, SCRIPTS / "trace.py", "check", record, tmp_path / "absent",
                        "--expected", expected, "--comparison", "demo"])
    assert code != 0 and "record.json not found" in output, output


# The sections of the project's own table, on made-up records
TRACE_TABLE = ROOT / "tests" / "cases" / "traces" / "expected.toml"


def bench_runs():
    design = json.loads((ROOT / "design.json").read_text())
    return [",".join(part.lstrip("+") for part in plusargs.split()) for plusargs in design["bench"]["plusargs"]]


# The differences that the table lists for the frozen RTL, as changes of
# made-up records, and the runs that the frozen RTL fails
def frozen_listed():
    with open(TRACE_TABLE, "rb") as handle:
        frozen = tomllib.load(handle)["frozen"]
    changes = {}
    for entry in frozen.get("differ", []):
        changes[(entry["run"], entry["cycle"])] = {PORT_NAMES.index(port): "1" for port in entry["ports"]}
    cycles = max([8] + [cycle for _, cycle in changes])
    return changes, tuple(frozen.get("fails_a", {})), cycles


@pytest.mark.parametrize("changes, reason", [
    ({}, None),
    ({("test=workload", 6): {1: "1"}}, "DIFFER from cycle 6 in gnt_valid, not expected"),
    ({("test=core_reset", 3): {16: "1"}}, "DIFFER from cycle 3 in scan_out, expected cycle"),
])
def test_traces_frozen_allows_only_listed_differences(tmp_path, changes, reason):
    require(TRACE_TABLE, ROOT / "design.json")
    listed, failed, cycles = frozen_listed()
    record_a = trace_record(tmp_path / "frozen", bench_runs(), failed=failed, cycles=cycles)
    record_b = trace_record(tmp_path / "checkout", bench_runs(), {**listed, **changes}, cycles=cycles)
    code, output = run([sys.executable, SCRIPTS / "trace.py", "check", record_a, record_b,
                        "--expected", TRACE_TABLE, "--comparison", "frozen"])
    if reason is None:
        assert code == 0 and "TRACE CHECK PASS frozen" in output, output
    else:
        assert code != 0 and "TRACE CHECK FAIL frozen: 1 problems" in output, output
        assert reason in output, output


CLOSED_GATE = "CASE FAIL read_gate edge 9: copy 0 bank 0010 took no read clock"


def case_record(folder, counts):
    """Record of a monitored run set, with the read gate case counted per run"""
    folder.mkdir(parents=True)
    cases = {name: {"read_gate": count} for name, count in counts.items() if count is not None}
    (folder / "record.json").write_text(json.dumps({"tree": str(folder), "netlist": None,
                                                    "runs": {name: "pass" for name in counts},
                                                    "cases": cases}))
    return folder


def case_check(tmp_path, spoil=None):
    counts = {name: {"reached": 2, "failed": 0, "failures": []} for name in bench_runs()}
    if spoil:
        spoil(counts)
    record = case_record(tmp_path / "record", counts)
    return run([sys.executable, SCRIPTS / "trace.py", "cases", record, "--expected", TRACE_TABLE,
                "--comparison", "read-gate"])


def test_read_gate_case_passes(tmp_path):
    require(TRACE_TABLE, ROOT / "design.json")
    code, output = case_check(tmp_path)
    assert code == 0 and "CASE CHECK PASS read-gate" in output, output
    assert "24 occurrences in 12 runs" in output, output


@pytest.mark.parametrize("spoil, reason", [
    (lambda counts: counts["test=workload"].update(reached=0), "test=workload: case not reached"),
    (lambda counts: counts["test=wakeup"].update(failed=1, failures=[CLOSED_GATE]), f"test=wakeup: {CLOSED_GATE}"),
    (lambda counts: counts.update({"test=ahb": None}), "no count of read_gate"),
    (lambda counts: counts.pop("test=special"), "runs: 11 recorded, 12 expected"),
])
def test_read_gate_case_fails(tmp_path, spoil, reason):
    require(TRACE_TABLE, ROOT / "design.json")
    code, output = case_check(tmp_path, spoil)
    assert code != 0 and "CASE CHECK FAIL read-gate" in output, output
    assert reason in output, output


# A read enable formed a cycle early from the queue's registers misses a
# multiply granted in the cycle after it entered an empty queue
EARLY_ENABLE = """
  logic [1:0][3:0] early_next;
  logic [1:0][3:0] early_bank;

  always_comb begin
    early_next = '0;
    for (int entry = 0; entry < 8; entry++) begin
      if (queue.entry_valid[entry] && !queue.grant[entry]) begin
        early_next[0] = early_next[0] | queue.entry_bank_a[entry];
        early_next[1] = early_next[1] | queue.entry_bank_b[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    early_bank <= early_next;
  end
"""


def test_read_gate_case_fails_on_early_enable(tmp_path):
    tree = rtl_copy(tmp_path)
    rf = tree / "rtl" / "dfu_rf.sv"
    mutate(rf, "  for (genvar copy = 0; copy < COPIES; copy++) begin : read_copy\n",
           EARLY_ENABLE + "\n  for (genvar copy = 0; copy < COPIES; copy++) begin : read_copy\n")
    mutate(rf, ".enable      (read_bank[copy][bank] & ~scan_mode),",
           ".enable      (early_bank[copy][bank] & ~scan_mode),")

    design = json.loads((ROOT / "design.json").read_text())
    design["bench"]["plusargs"] = ["+test=workload"]
    runs = tmp_path / "workload.json"
    runs.write_text(json.dumps(design))
    expected = tmp_path / "expected.toml"
    expected.write_text('[read-gate]\ncase = "read_gate"\nruns = 1\nreached = ["test=workload"]\n')

    record = tmp_path / "record"
    monitor = ROOT / "tests" / "unit" / "read_gate_monitor.sv"
    run([sys.executable, SCRIPTS / "trace.py", "record", "--rtl", tree, "--bench", ROOT, "--runs", runs,
         "--out", record, "--jobs", "2", "--keep-failed", "--monitor", monitor])
    code, output = run([sys.executable, SCRIPTS / "trace.py", "cases", record, "--expected", expected,
                        "--comparison", "read-gate"])
    assert code != 0 and "CASE CHECK FAIL read-gate" in output, output
    assert "copy 0 bank 0001 took no read clock" in output, output


# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEW_PINS = [
    # name, direction, use, layer, rectangle in um
    ("a",   "INPUT",  "SIGNAL", "M4", (0.0, 4.0, 0.24, 4.024)),
    ("y",   "OUTPUT", "SIGNAL", "M5", (5.0, 7.76, 5.024, 8.0)),
    ("VDD", "INOUT",  "POWER",  "M7", (2.0, 1.0, 2.544, 7.0)),
]
VIEW_LAYERS = {"M4": 40, "M5": 50, "M7": 70}

LAYOUT_SCRIPT = """
import json
import pya
description = json.load(open(spec))
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dfu")
top.shapes(layout.layer(235, 0)).insert(pya.Box(0, 0, 10000, 8000))
for name, number, box, label in description:
    top.shapes(layout.layer(number, 251)).insert(pya.Box(*box))
    top.shapes(layout.layer(number, 2)).insert(pya.Text(name, *label))
layout.write(gds)
"""


def write_views(folder, pins=VIEW_PINS, labels=None):
    folder.mkdir()
    lef = ["VERSION 5.8 ;", "MACRO dfu", "  CLASS BLOCK ;", "  SIZE 10 BY 8 ;"]
    for name, direction, use, layer, rect in pins:
        lef += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                f"      LAYER {layer} ;", "        RECT  " + " ".join(f"{value:g}" for value in rect) + " ;",
                "    END", f"  END {name}"]
    (folder / "dfu.lef").write_text("\n".join(lef + ["END dfu", "END LIBRARY", ""]))

    shapes = []
    for name, direction, use, layer, rect in VIEW_PINS:
        box = [round(value * 1000) for value in rect]
        label = (labels or {}).get(name, name)
        shapes.append((label, VIEW_LAYERS[layer], box, [(box[0] + box[2]) // 2, (box[1] + box[3]) // 2]))
    spec = folder.parent / "layout.json"
    spec.write_text(json.dumps(shapes))
    script = folder.parent / "layout.py"
    script.write_text(LAYOUT_SCRIPT)
    code, output = run(["klayout", "-b", "-r", script, "-rd", f"spec={spec}", "-rd", f"gds={folder / 'dfu.gds'}"])
    assert code == 0, output

    (folder / "dfu_pins.txt").write_text(
        "# dfu pin order, pin centres in um\n"
        "edge   order  pin                  layer         x         y\n"
        "west       1  a                    M4        0.120     4.012\n"
        "north      1  y                    M5        5.012     7.880\n")
    (folder / "dfu.v").write_text("module dfu (a,\n    y);\n input a;\n output y;\nendmodule\n")
    for corner, voltage in (("slow", 0.63), ("fast", 0.77)):
        (folder / f"dfu_{corner}.lib").write_text(
            f"library (dfu_{corner}) {{\n  nom_voltage : {voltage};\n  cell (\"dfu\") {{\n"
            "    pin(\"a\") {\n      direction : input;\n    }\n"
            "    pin(\"y\") {\n      direction : output;\n    }\n"
            "    pin(\"VDD\") {\n      direction : input;\n    }\n  }\n}\n")
        (folder / f"dfu_{corner}.spef").write_text(
            '*SPEF "ieee 1481-1999"\n*DESIGN "dfu"\n\n*NAME_MAP\n*1 a\n*2 y\n\n*PORTS\n*1 I\ny O\n\n'
            "*D_NET *1 0.1\n*CONN\n*P *1 I\n*END\n")
    for name in ("dfu_func.sdc", "dfu_shift.sdc", "dfu_traces_demo.txt"):
        (folder / name).write_text(f"{name}\n")
    write_sums(folder)
    return folder


def write_sums(folder):
    lines = [f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path.name}"
             for path in sorted(folder.glob("dfu*"))]
    (folder / "SHA256SUMS").write_text("\n".join(lines) + "\n")


def check_views(folder):
    return run(["klayout", "-b", "-r", SCRIPTS / "check_views.py", "-rd", f"views={folder}", "-rd", "traces=demo"])


def test_views_pass(tmp_path):
    code, output = check_views(write_views(tmp_path / "views"))
    assert_pass(code, output, "check_views")
    assert "PASS abstract and layout: outline, 3 pins, 3 shapes" in output, output
    assert "PASS abstract and pin order: 2 pins" in output, output


def edit(folder, name, old, new):
    path = folder / name
    text = path.read_text()
    assert old in text, text
    path.write_text(text.replace(old, new))


def moved_pin(folder):
    pins = [pin if pin[0] != "y" else ("y", "OUTPUT", "SIGNAL", "M5", (6.0, 7.76, 6.024, 8.0)) for pin in VIEW_PINS]
    shutil.rmtree(folder)
    write_views(folder, pins)


def wrong_label(folder):
    shutil.rmtree(folder)
    write_views(folder, labels={"a": "b"})


@pytest.mark.parametrize("spoil, reason", [
    (moved_pin, "y: no M5 pin shape at (6.0, 7.76, 6.024, 8.0) in the layout"),
    (moved_pin, "y: centre (5.012, 7.880) in the pin order, (6.012, 7.880) in the abstract"),
    (wrong_label, "M4 label b names no abstract pin"),
    (lambda folder: edit(folder, "dfu.lef", "SIZE 10 BY 8", "SIZE 10 BY 9"),
     "outline (0,0;10000,8000) in dbu, abstract SIZE 10 BY 9"),
    (lambda folder: edit(folder, "dfu_pins.txt", "a                    M4", "a                    M5"),
     "a: layer M5 in the pin order, M4 in the abstract"),
    (lambda folder: edit(folder, "dfu_pins.txt", "0.120     4.012", "0.120     4.100"),
     "a: centre (0.120, 4.100) in the pin order, (0.120, 4.012) in the abstract"),
    (lambda folder: edit(folder, "dfu_pins.txt", "north      1  y", "north      1  z"),
     "y is missing from the pin order"),
    (lambda folder: edit(folder, "dfu_fast.lib", "nom_voltage : 0.77", "nom_voltage : 0.63"),
     "dfu_fast.lib: nominal voltage 0.63, 0.77 expected"),
    (lambda folder: edit(folder, "dfu_slow.spef", "y O\n", ""), "dfu_slow.spef: y is missing"),
    (lambda folder: edit(folder, "dfu.v", "output y", "input y"), "dfu.v: y is input, output in the abstract"),
])
def test_views_fail_on_mismatch(tmp_path, spoil, reason):
    folder = write_views(tmp_path / "views")
    spoil(folder)
    write_sums(folder)
    code, output = check_views(folder)
    assert_fail(code, output, "check_views", reason)


@pytest.mark.parametrize("spoil, reason", [
    (lambda folder: edit(folder, "dfu.v", "endmodule", "endmodule\n"), "dfu.v does not match its sum"),
    (lambda folder: (folder / "dfu_extra.txt").write_text("extra\n"), "dfu_extra.txt is not listed"),
    (lambda folder: (folder / "dfu_fast.spef").unlink(), "dfu_fast.spef is missing"),
    (lambda folder: (folder / "dfu_traces_demo.txt").unlink(), "dfu_traces_demo.txt is missing"),
])
def test_views_fail_on_sums(tmp_path, spoil, reason):
    folder = write_views(tmp_path / "views")
    spoil(folder)
    code, output = check_views(folder)
    assert_fail(code, output, "check_views", reason)


# ----------------------------------------------------------------------------
# Hand-off constraints against sign-off
# ----------------------------------------------------------------------------

TIMING_MODES   = ("func", "shift")
TIMING_CORNERS = {"slow": "SS", "fast": "FF"}


def timing_liberty(corner):
    stem = PLATFORM / "lib" / "NLDM" / "asap7sc7p5t"
    code = TIMING_CORNERS[corner]
    return [f"{stem}_INVBUF_LVT_{code}_nldm_220122.lib.gz", f"{stem}_SEQ_LVT_{code}_nldm_220123.lib",
            f"{stem}_SIMPLE_LVT_{code}_nldm_211120.lib.gz"]


def timing_views(folder):
    require(CASES / "view_timing.v", CASES / "view_timing.sdc", CASES / "view_timing.spef")
    folder.mkdir()
    shutil.copy(CASES / "view_timing.v", folder / "dfu.v")
    for corner in TIMING_CORNERS:
        shutil.copy(CASES / "view_timing.spef", folder / f"dfu_{corner}.spef")
        for mode in TIMING_MODES:
            shutil.copy(CASES / "view_timing.sdc", folder / f"dfu_{mode}_{corner}.sdc")
    return folder


def check_view_timing(views, signoff, work):
    command = [sys.executable, SCRIPTS / "check_view_timing.py", "--views", views, "--signoff", signoff,
               "--work", work, "--slow-liberty", *timing_liberty("slow"), "--fast-liberty", *timing_liberty("fast")]
    return run(command)


def timing_reference(tmp_path):
    """Views and a sign-off folder whose rows were timed on those same views"""
    views = timing_views(tmp_path / "views")
    signoff = tmp_path / "signoff"
    code, output = check_view_timing(views, signoff, tmp_path / "reference")
    assert_fail(code, output, "check_view_timing", "sta.tsv not found")
    for mode in TIMING_MODES:
        for corner in TIMING_CORNERS.values():
            folder = signoff / "timing" / mode / corner
            folder.mkdir(parents=True)
            shutil.copy(tmp_path / "reference" / mode / corner / "view.tsv", folder / "sta.tsv")
    return views, signoff


def test_view_timing_passes_on_same_constraints(tmp_path):
    views, signoff = timing_reference(tmp_path)
    code, output = check_view_timing(views, signoff, tmp_path / "work")
    assert_pass(code, output, "check_view_timing")
    assert "PASS func/SS port groups: 6 groups within 1 ps" in output, output
    assert "PASS shift/FF end points: 8 end points within 1 ps at setup and hold" in output, output


@pytest.mark.parametrize("spoil, reason", [
    (lambda views: edit(views, "dfu_func_slow.sdc", "set_input_delay  720", "set_input_delay  725"),
     "wakeup setup: 332.742 ps in the view, 337.742 ps at sign-off, -5.000 ps apart"),
    (lambda views: edit(views, "dfu_shift_fast.sdc", "set_output_delay 0    -clock hclk -min",
                        "set_output_delay -5   -clock hclk -min"),
     "hold at hreadyout: 27.041 ps in the view, 32.041 ps at sign-off"),
    (lambda views: edit(views, "dfu_shift_fast.sdc", "create_clock -name clk ",
                        "source /opt/signoff/sdc.tcl\ncreate_clock -name clk "),
     "dfu_shift_fast.sdc:5: source /opt/signoff/sdc.tcl"),
    (lambda views: edit(views, "dfu_func_fast.sdc", "[get_pins select_flop/CLK] [get_ports hsel]",
                        "[get_pins absent_flop/CLK] [get_ports hsel]"),
     "Error 130: dfu_func_fast.sdc line 35, pin  not found"),
    (lambda views: (views / "dfu_shift_slow.sdc").unlink(), "dfu_shift_slow.sdc not found"),
])
def test_view_timing_fails_on_changed_constraints(tmp_path, spoil, reason):
    views, signoff = timing_reference(tmp_path)
    spoil(views)
    code, output = check_view_timing(views, signoff, tmp_path / "work")
    assert_fail(code, output, "check_view_timing", reason)


def test_view_timing_fails_on_cut_rows(tmp_path):
    views, signoff = timing_reference(tmp_path)
    edit(signoff / "timing" / "shift" / "FF", "sta.tsv", "\nend\n", "\n")
    code, output = check_view_timing(views, signoff, tmp_path / "work")
    assert_fail(code, output, "check_view_timing", "sta.tsv is cut off")
