#!/usr/bin/env python3
# ==============================================================================
# check_scan.py  Scan chain trace and shift simulation
# ==============================================================================
"""Run as: python3 scripts/check_scan.py --odb DATABASE.odb [--work FOLDER]
or:     python3 scripts/check_scan.py --netlist NETLIST.v [--work FOLDER]
"""

import argparse
import glob
import os
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

CHAIN_CLOCKS     = ["clk"] * 7 + ["hclk"]
SHIFT_CLOCKS     = ["clk", "hclk"]
SHIFT_PERIOD_NS  = 10
PATTERN_MARGIN   = 160
FIRST_STAGE_NAME = re.compile(r"(acknowledge_sync|request_sync).*stage1")

# Inputs in shift, every other input held at 0
SHIFT_VALUES = {
    "scan_en":   1,
    "scan_mode": 1,
    "rst_n":     1,
    "hresetn":   1,
    "scan_in":   0,
}

# Cell classes of the kit, by master name
SCAN_FLOP     = re.compile(r"^SDFH")
REGISTER      = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE    = re.compile(r"^ICG")
BUFFER        = re.compile(r"^(BUF|HB)")
INVERTER      = re.compile(r"^(INV|CKINV)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

MACRO_MODELS  = ["tb/models/fakeregfile_64x64.sv", "tb/models/ICGx2_ASAP7_75t_L.sv"]
LIBERTY_GLOB  = "asap7sc7p5t_*_SS_*.lib*"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

def run(command, log_path, timeout, cwd=None):
    """Run a tool, keep its output, and fail on an exit code or a timeout"""
    started = time.time()
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired as expired:
        pathlib.Path(log_path).write_bytes(expired.stdout or b"")
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    output = result.stdout.decode(errors="replace")
    pathlib.Path(log_path).write_text(" ".join(str(part) for part in command) + "\n\n" + output)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with exit code {result.returncode}, see {log_path}")
    return output, time.time() - started


def write_netlist(odb, work, timeout):
    """Netlist of a database, written by OpenROAD"""
    netlist = work / f"{pathlib.Path(odb).stem}.v"
    script  = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    if netlist.exists():
        netlist.unlink()
    run(["openroad", "-no_splash", "-exit", str(script)], work / "write_netlist.log", timeout)
    if not netlist.is_file():
        raise CheckError(f"openroad wrote no netlist for {odb}")
    return netlist


def liberty_files(liberty_dir):
    files = sorted(path for path in glob.glob(os.path.join(liberty_dir, LIBERTY_GLOB))
                   if "FAKE" not in path)
    if not files:
        raise CheckError(f"no Liberty files {LIBERTY_GLOB} in {liberty_dir}")
    return files


def cell_models(cells, work, liberty_dir, timeout):
    """Verilog models of the cells in use, from the kit's Liberty functions.
    Liberty leaves out the clock gate, whose model comes with the macro's.
    Cells without pins get empty modules. Returns the model files and the
    port directions of every cell."""
    cells_file = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty_files(liberty_dir))
    script += f"write_verilog -noattr {cells_file}\n"
    (work / "cells.ys").write_text(script)
    run(["yosys", "-q", "-s", str(work / "cells.ys")], work / "cells.log", timeout)

    files = [cells_file] + [ROOT / path for path in MACRO_MODELS]
    directions = {}
    for path in files:
        if not path.is_file():
            raise CheckError(f"{path} not found")
        directions.update(port_directions(path.read_text()))

    empty = work / "physical.v"
    stubs = []
    for cell, pins in sorted(cells.items()):
        if cell in directions:
            continue
        if pins or not PHYSICAL_ONLY.match(cell):
            raise CheckError(f"no model for cell {cell}")
        stubs.append(f"module {cell};\nendmodule\n")
        directions[cell] = {}
    empty.write_text("".join(stubs))
    return files + [empty], directions


def port_directions(text):
    """Port directions of every module in a Verilog source, one port a
    declaration as Yosys and the project's models write them"""
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.DOTALL):
        ports = {}
        for direction, declaration in re.findall(r"\b(input|output|inout)\b([^;,)]*)", match.group(2)):
            names = re.findall(r"\w+", declaration)
            if names:
                ports[names[-1]] = direction
        modules[match.group(1)] = ports
    return modules


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\].,:=#]")


class Netlist:
    """One flat module: ports, instances with their pin nets, and aliases"""

    def __init__(self, path, top):
        self.top = top
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}
        self.parse(pathlib.Path(path).read_text(errors="replace"))

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        found = re.search(r"\bmodule\s+" + re.escape(self.top) + r"\b(.*?)\bendmodule", text, re.DOTALL)
        if not found:
            raise CheckError(f"module {self.top} not found in the netlist")
        self.other_modules = [name for name in re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
                              if name != self.top]
        statements = found.group(1).split(";")
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declare(head, tokens[1:])
            elif head == "assign":
                self.assign(tokens[1:], statement)
            elif len(tokens) >= 3:
                self.instance(tokens, statement)
            else:
                raise CheckError(f"cannot parse statement: {statement.strip()[:120]}")

    def declare(self, kind, tokens):
        bits = None
        if tokens and tokens[0] == "[":
            try:
                msb, lsb = int(tokens[1]), int(tokens[3])
            except (IndexError, ValueError):
                raise CheckError(f"cannot parse range in {kind} {' '.join(tokens)}")
            bits = (msb, lsb)
            tokens = tokens[5:]
        for name in (token for token in tokens if token != ","):
            name = name.lstrip("\\")
            if bits:
                self.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def bus_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, tokens, position, statement):
        """Bit nets of an expression, most significant first"""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                more, position = self.expression(tokens, position, statement)
                bits += more
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if re.match(r"^\d+'[bB]", token):
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")], position + 1
        if re.match(r"^\d+'", token):
            raise CheckError(f"constant {token} not in binary: {statement.strip()[:120]}")
        name = token.lstrip("\\")
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == ":":
                raise CheckError(f"part select in {statement.strip()[:120]}")
            name = f"{name}[{tokens[position + 1]}]"
            return [name], position + 3
        return self.bus_bits(name), position

    def assign(self, tokens, statement):
        if "=" not in tokens:
            raise CheckError(f"cannot parse assign: {statement.strip()[:120]}")
        split = tokens.index("=")
        left, _ = self.expression(tokens[:split], 0, statement)
        right, _ = self.expression(tokens[split + 1:], 0, statement)
        if len(left) != len(right):
            raise CheckError(f"width mismatch in assign: {statement.strip()[:120]}")
        for target, source in zip(left, right):
            self.alias[target] = source

    def instance(self, tokens, statement):
        cell = tokens[0]
        position = 1
        if tokens[position] == "#":
            raise CheckError(f"parameterized instance in a flat netlist: {statement.strip()[:120]}")
        name = tokens[position].lstrip("\\")
        position += 1
        if tokens[position] != "(":
            raise CheckError(f"cannot parse instance: {statement.strip()[:120]}")
        position += 1
        pins = {}
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise CheckError(f"instance {name} connects by order: {statement.strip()[:120]}")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                bits = []
            else:
                bits, position = self.expression(tokens, position, statement)
            if tokens[position] != ")":
                raise CheckError(f"cannot parse pin {pin} of {name}")
            position += 1
            pins[pin] = bits
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


class Connectivity:
    """Drivers and loads of every bit net"""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.drivers = {}
        self.loads = {}
        self.port_nets = {}
        self.output_ports = {}
        for port, kind in netlist.ports.items():
            for bit in netlist.bus_bits(port):
                net = netlist.resolve(bit)
                self.port_nets[bit] = net
                if kind == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.output_ports.setdefault(net, []).append(bit)
        for name, (cell, pins) in netlist.instances.items():
            ports = directions.get(cell)
            if ports is None:
                raise CheckError(f"no model for cell {cell} of {name}")
            for pin, bits in pins.items():
                if pin not in ports:
                    raise CheckError(f"{cell} has no pin {pin} (instance {name})")
                for bit in bits:
                    net = netlist.resolve(bit)
                    if ports[pin] == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin) or []
        return self.netlist.resolve(bits[0]) if len(bits) == 1 else None

    def output_net(self, name):
        cell, pins = self.netlist.instances[name]
        outputs = [pin for pin in pins if self.directions[cell].get(pin) == "output"]
        return self.pin_net(name, outputs[0]) if len(outputs) == 1 else None

    def input_pin(self, name):
        cell, pins = self.netlist.instances[name]
        inputs = [pin for pin in pins if self.directions[cell].get(pin) == "input"]
        return inputs[0] if len(inputs) == 1 else None

    def source(self, net, through_gates=False):
        """Port or instance that drives net through buffers and inverters,
        with the number of inversions"""
        inversions = 0
        for _ in range(1000):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions
            name, pin = drivers[0]
            if name == "port":
                return ("port", pin), inversions
            cell = self.cell(name)
            if through_gates and CLOCK_GATE.match(cell):
                net = self.pin_net(name, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pin_net(name, self.input_pin(name))
            else:
                return ("cell", name), inversions
        return None, inversions

    def scan_successors(self, net, inversions=0, depth=0):
        """Scan inputs and scan outputs that net reaches through buffers and
        inverters, with the inversions on the way. Port registers also
        drive their functional port, which is not a chain end."""
        found = [("port", port, inversions) for port in self.output_ports.get(net, [])
                 if port.startswith("scan_out[")]
        if depth > 200:
            return found
        for name, pin in self.loads.get(net, []):
            cell = self.cell(name)
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and self.output_net(name):
                extra = 1 if INVERTER.match(cell) else 0
                found += self.scan_successors(self.output_net(name), inversions + extra, depth + 1)
        return found


# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

def trace_chains(connectivity, failures):
    """Flops of each chain in shift order and the chain's inversion parity"""
    netlist = connectivity.netlist
    scan_in = netlist.bus_bits("scan_in") if "scan_in" in netlist.ports else []
    if len(scan_in) != len(CHAIN_CLOCKS) or "scan_out" not in netlist.ports:
        raise CheckError(f"netlist has {len(scan_in)} scan inputs, planned {len(CHAIN_CLOCKS)}, "
                         f"scan_out {'present' if 'scan_out' in netlist.ports else 'missing'}")

    chains = []
    owner = {}
    for chain in range(len(CHAIN_CLOCKS)):
        members = []
        inversions = 0
        net = connectivity.port_nets[f"scan_in[{chain}]"]
        end = None
        while True:
            successors = connectivity.scan_successors(net)
            if len(successors) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                described = ", ".join(f"{kind} {name}" for kind, name, _ in successors[:4]) or "nothing"
                failures.append(f"chain {chain}: after {where} the scan path reaches {described}")
                break
            kind, name, extra = successors[0]
            inversions += extra
            if kind == "port":
                end = name
                break
            if name in owner:
                failures.append(f"chain {chain}: {name} already on chain {owner[name]}")
                break
            owner[name] = chain
            members.append(name)
            inversions += 1
            net = connectivity.pin_net(name, "QN")
            if net is None:
                failures.append(f"chain {chain}: {name} has no QN net")
                break
        if end is not None and end != f"scan_out[{chain}]":
            failures.append(f"chain {chain}: ends at {end}, not scan_out[{chain}]")
        chains.append({"members": members, "parity": inversions % 2, "complete": end == f"scan_out[{chain}]"})
    return chains, owner


def check_structure(connectivity, chains, owner, failures):
    netlist = connectivity.netlist
    scan_flops = []
    for name, (cell, _) in netlist.instances.items():
        if SCAN_FLOP.match(cell):
            scan_flops.append(name)
        elif REGISTER.match(cell):
            failures.append(f"register {name} ({cell}) has no scan twin")

    # One chain each
    missing = [name for name in scan_flops if name not in owner]
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {missing[:3]}")

    # Clock domain and scan enable of each flop
    domain = {}
    for name in scan_flops:
        source, inversions = connectivity.source(connectivity.pin_net(name, "CLK"), through_gates=True)
        domain[name] = source[1] if source and source[0] == "port" and inversions % 2 == 0 else None
        enable, inversions = connectivity.source(connectivity.pin_net(name, "SE"))
        if enable != ("port", "scan_en") or inversions % 2:
            failures.append(f"{name}: SE is not driven by scan_en")
    unclocked = [name for name in scan_flops if domain[name] not in ("clk", "hclk")]
    if unclocked:
        failures.append(f"{len(unclocked)} scan flops not clocked by clk or hclk through buffers "
                        f"and clock gates, first {unclocked[:3]}")

    for chain, record in enumerate(chains):
        members = record["members"]
        clocks = sorted({str(domain.get(name)) for name in members})
        record["clock"] = "+".join(clocks) if clocks else "none"
        if len(clocks) > 1:
            failures.append(f"chain {chain}: mixes clocks {', '.join(clocks)}")
        elif clocks and clocks[0] != CHAIN_CLOCKS[chain]:
            failures.append(f"chain {chain}: on {clocks[0]}, planned {CHAIN_CLOCKS[chain]}")
        if not members:
            continue

        # A synchronizer first stage by name, or by a source in the other domain
        last = members[-1]
        source, _ = connectivity.source(connectivity.pin_net(last, "D"))
        crossing = (source is not None and source[0] == "cell" and SCAN_FLOP.match(connectivity.cell(source[1]))
                    and domain.get(source[1]) != domain.get(last))
        if FIRST_STAGE_NAME.search(last) or crossing:
            failures.append(f"chain {chain}: ends on synchronizer first stage {last}")
    return scan_flops


# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------

def patterns(length, count):
    """Walking one, walking zero, then pseudo-random bits, per chain"""
    walking = [0] * 8 + [1] + [0] * 8 + [1] * 8 + [0] + [1] * 8
    streams = []
    for chain in range(count):
        generator = random.Random(1000 + chain)
        stream = walking + [generator.getrandbits(1) for _ in range(length - len(walking))]
        streams.append(stream[:length])
    return streams


def bench(netlist, cycles):
    for port in SHIFT_CLOCKS + list(SHIFT_VALUES) + ["scan_out"]:
        if port not in netlist.ports:
            raise CheckError(f"netlist has no port {port}")

    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    connections = []
    settings = []
    for port, kind in sorted(netlist.ports.items()):
        width = ""
        if port in netlist.ranges:
            msb, lsb = netlist.ranges[port]
            width = f"[{msb}:{lsb}] "
        lines.append(f"  {'reg' if kind == 'input' else 'wire'} {width}{port};")
        connections.append(f".{port}({port})")
        if kind == "input" and port not in SHIFT_CLOCKS:
            settings.append(f"    {port} = {SHIFT_VALUES.get(port, 0)};")

    half = SHIFT_PERIOD_NS // 2
    lines += [
        f"  reg [{len(CHAIN_CLOCKS) - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer out;",
        f"  {netlist.top} dut ({', '.join(connections)});",
        "",
    ]
    for clock in SHIFT_CLOCKS:
        lines.append(f"  always #{half} {clock} = ~{clock};")
    lines += ["", "  initial begin"]
    lines += [f"    {clock} = 0;" for clock in SHIFT_CLOCKS]
    lines += settings
    lines += [
        '    $readmemb("pattern.mem", pattern);',
        '    out = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #1 scan_in = pattern[cycle];",
        '      #3 $fdisplay(out, "%b", scan_out);',
        f"      #{SHIFT_PERIOD_NS - 4};",
        "    end",
        "    $fclose(out);",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def simulate(netlist, netlist_path, models, streams, work, timeout):
    cycles = len(streams[0])
    count = len(streams)
    with open(work / "pattern.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(count))) + "\n")
    (work / "scan_bench.v").write_text(bench(netlist, cycles))
    output = work / "scan_out.txt"
    if output.exists():
        output.unlink()

    started = time.time()
    run(["iverilog", "-g2012", "-o", str(work / "scan_bench.vvp"), "-s", "scan_bench",
         str(work / "scan_bench.v"), str(netlist_path)] + [str(path) for path in models],
        work / "iverilog.log", timeout)
    remaining = max(1, timeout - (time.time() - started))
    log, _ = run(["vvp", "-n", str(work / "scan_bench.vvp")], work / "vvp.log", remaining, cwd=work)
    if "SHIFT DONE" not in log or not output.is_file():
        raise CheckError(f"simulation did not finish, see {work / 'vvp.log'}")

    rows = [line.strip() for line in output.read_text().splitlines() if line.strip()]
    if len(rows) != cycles or any(len(row) != count for row in rows):
        raise CheckError(f"scan_out.txt has {len(rows)} rows, expected {cycles} of {count} bits")
    observed = [[row[count - 1 - chain] for row in rows] for chain in range(count)]
    return observed, time.time() - started


def matches(stream, observed, length, parity):
    for cycle in range(length, len(stream)):
        if observed[cycle] != str(stream[cycle - length] ^ parity):
            return False
    return True


def measured_length(stream, observed):
    """Shift and inversion that the simulation shows, or None"""
    for length in range(len(stream) - 16):
        for parity in (0, 1):
            if matches(stream, observed, length, parity):
                return length, parity
    return None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database with stitched chains")
    source.add_argument("--netlist", help="flat netlist with stitched chains")
    parser.add_argument("--top", default="dfu")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan"))
    parser.add_argument("--liberty-dir",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the whole check")
    arguments = parser.parse_args()

    started = time.time()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    def left():
        remaining = arguments.timeout - (time.time() - started)
        if remaining <= 0:
            raise CheckError(f"time limit of {arguments.timeout} s reached")
        return remaining

    try:
        if arguments.odb:
            if not pathlib.Path(arguments.odb).is_file():
                raise CheckError(f"{arguments.odb} not found")
            netlist_path = write_netlist(pathlib.Path(arguments.odb).resolve(), work, left())
        else:
            netlist_path = pathlib.Path(arguments.netlist).resolve()
            if not netlist_path.is_file():
                raise CheckError(f"{netlist_path} not found")
        print(f"INFO netlist {netlist_path}")

        netlist = Netlist(netlist_path, arguments.top)
        if netlist.other_modules:
            raise CheckError(f"netlist holds modules besides {arguments.top}: {netlist.other_modules[:3]}")
        cells = {}
        for cell, pins in netlist.instances.values():
            cells[cell] = cells.get(cell, False) or bool(pins)
        models, directions = cell_models(cells, work, arguments.liberty_dir, left())
        connectivity = Connectivity(netlist, directions)

        chains, owner = trace_chains(connectivity, failures)
        scan_flops = check_structure(connectivity, chains, owner, failures)
        print(f"INFO {len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
              f"{len(owner)} on chains")
        for chain, record in enumerate(chains):
            print(f"INFO chain {chain}: {record['clock']:5s} {len(record['members']):5d} flops, "
                  f"{'inverting' if record['parity'] else 'not inverting'}, "
                  f"ends at {record['members'][-1] if record['members'] else 'nothing'}")

        # Chain lengths and inversions come from the trace, never from the
        # simulation that is judged against them
        longest = max(len(record["members"]) for record in chains)
        streams = patterns(longest + PATTERN_MARGIN, len(chains))
        observed, seconds = simulate(netlist, netlist_path, models, streams, work, left())
        print(f"INFO shifted {len(streams[0])} cycles in {seconds:.0f} s")
        for chain, record in enumerate(chains):
            length = len(record["members"])
            if record["complete"] and matches(streams[chain], observed[chain], length, record["parity"]):
                print(f"INFO chain {chain}: scan_out[{chain}] shows the pattern after {length} cycles"
                      f"{', inverted' if record['parity'] else ''}")
                continue
            seen = measured_length(streams[chain], observed[chain])
            shown = (f"{seen[0]} cycles{', inverted' if seen[1] else ''}" if seen
                     else "no shifted copy of the pattern")
            failures.append(f"chain {chain}: expected {length} cycles"
                            f"{', inverted' if record['parity'] else ''}, simulation shows {shown}")
    except CheckError as error:
        failures.append(str(error))
    except (IndexError, KeyError, ValueError, OSError) as error:
        failures.append(f"{type(error).__name__}: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_scan: FAIL ({len(failures)} problems)")
        sys.exit(1)
    print(f"check_scan: PASS ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
