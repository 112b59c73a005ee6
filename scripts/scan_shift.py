#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a level
# ============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")
PROJECT_MODELS = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
SLICE = "kdir_slice"

CLOCKS = ("clk", "ring_clk")
HELD_HIGH = ("scan_en", "test_mode")
SCAN_PORTS = ("scan_in", "scan_out")

# Background pattern and marker. The marker holds runs of three, which the
# 0011 background never has, so a chain of the wrong length or polarity
# cannot line up with the expected stream.
MARKER = (1, 1, 1, 0, 1, 0, 0, 0)
LEAD = 16
TAIL = 24

# Icarus built and ran the 29,000-cell slice in 25 s against Verilator's 60 s,
# and the top with eight slices (455,000 instances) in 19 minutes against
# Verilator's 9.
ICARUS_LIMIT = 100000

SCAN_LIMIT = 2500

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Failure(Exception):
    pass


def say(message):
    print("scan_shift: %s" % message, flush=True)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure("%s ran past %d s, see %s" % (command[0], timeout, log))
    if result.returncode != 0:
        with open(log) as output:
            tail = output.read()[-2500:]
        raise Failure("%s exited with %d, see %s\n%s" % (command[0], result.returncode, log, tail))


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
# Reads the structural Verilog that OpenROAD's write_verilog and Yosys's
# write_verilog produce: port declarations, cell instances with named pins,
# and plain assigns. Anything else is an error.

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, msb, lsb)
        self.order = []
        self.instances = []      # (master, name, {pin: [bits]})
        self.assigns = []        # (target bits, source bits)


def tokens(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastindex
        if kind == 1:
            yield ("id", match.group(1))
        elif kind == 2:
            yield ("id", match.group(2))
        elif kind in (3, 4):
            yield ("number", match.group(kind))
        else:
            yield ("symbol", match.group(5))


def statements(path):
    statement = []
    for token in tokens(path):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        elif token == ("id", "endmodule"):
            if statement:
                raise Failure("%s: text before endmodule: %s" % (path, statement[:6]))
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise Failure("%s: unterminated statement %s" % (path, statement[:6]))


class Cursor:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None or (value is not None and item[1] != value):
            raise Failure("%s: expected %s, found %s in %s" % (self.path, value or "more", item[1],
                                                              " ".join(word for _, word in self.items[:8])))
        self.index += 1
        return item

    def done(self):
        return self.index >= len(self.items)


def parse_range(cursor):
    cursor.take("[")
    msb = int(cursor.take()[1])
    cursor.take(":")
    lsb = int(cursor.take()[1])
    cursor.take("]")
    return msb, lsb


def bits_of_range(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def parse_expression(cursor, module):
    """Bits of a net expression, most significant first."""
    kind, word = cursor.peek()
    if word == "{":
        cursor.take("{")
        bits = []
        while True:
            bits.extend(parse_expression(cursor, module))
            if cursor.peek()[1] == ",":
                cursor.take(",")
                continue
            cursor.take("}")
            return bits
    if kind == "number":
        cursor.take()
        match = re.match(r"^(\d+)'[bB]([01xzXZ_]+)$", word)
        if not match:
            raise Failure("%s: constant %s is not a binary literal" % (cursor.path, word))
        digits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")
        return ["'%s" % digit for digit in digits[-int(match.group(1)):]]
    if kind != "id":
        raise Failure("%s: unexpected %s in a connection" % (cursor.path, word))
    cursor.take()
    if cursor.peek()[1] == "[":
        cursor.take("[")
        msb = int(cursor.take()[1])
        if cursor.peek()[1] == ":":
            cursor.take(":")
            lsb = int(cursor.take()[1])
            cursor.take("]")
            return bits_of_range(word, msb, lsb)
        cursor.take("]")
        return ["%s[%d]" % (word, msb)]
    if word in module.ports and module.ports[word][1] is not None:
        return bits_of_range(word, module.ports[word][1], module.ports[word][2])
    return [word]


def read_netlist(path):
    modules = {}
    module = None
    for statement in statements(path):
        cursor = Cursor(statement, path)
        kind, word = cursor.peek()
        if word == "endmodule":
            module = None
            continue
        if word == "module":
            cursor.take()
            module = Module(cursor.take()[1])
            modules[module.name] = module
            if cursor.peek()[1] == "(":
                cursor.take("(")
                while cursor.peek()[1] != ")":
                    kind, name = cursor.take()
                    if kind == "id":
                        module.order.append(name)
                cursor.take(")")
            continue
        if module is None:
            raise Failure("%s: statement outside a module: %s" % (path, word))
        if word in ("input", "output", "inout"):
            cursor.take()
            msb = lsb = None
            if cursor.peek()[1] == "[":
                msb, lsb = parse_range(cursor)
            while not cursor.done():
                name = cursor.take()[1]
                if name != ",":
                    module.ports[name] = (word, msb, lsb)
            continue
        if word in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if word == "assign":
            cursor.take()
            target = parse_expression(cursor, module)
            cursor.take("=")
            source = parse_expression(cursor, module)
            if len(target) != len(source) or not cursor.done():
                raise Failure("%s: assign in %s is not a plain net copy" % (path, module.name))
            module.assigns.append((target, source))
            continue
        if kind != "id":
            raise Failure("%s: unreadable statement in %s at %s" % (path, module.name, word))
        master = cursor.take()[1]
        name = cursor.take()[1]
        pins = {}
        cursor.take("(")
        while cursor.peek()[1] != ")":
            cursor.take(".")
            pin = cursor.take()[1]
            cursor.take("(")
            pins[pin] = parse_expression(cursor, module) if cursor.peek()[1] != ")" else []
            cursor.take(")")
            if cursor.peek()[1] == ",":
                cursor.take(",")
        cursor.take(")")
        if not cursor.done():
            raise Failure("%s: unreadable instance %s in %s" % (path, name, module.name))
        module.instances.append((master, name, pins))
    if module is not None:
        raise Failure("%s: module %s has no endmodule" % (path, module.name))
    return modules


def port_bits(module, name):
    direction, msb, lsb = module.ports[name]
    return [name] if msb is None else bits_of_range(name, msb, lsb)


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
class Tracer:
    """Walks a chain back from its scan_out bit to a scan_in bit."""

    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}

    def driver_index(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        index = {}
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in port_bits(module, name):
                    index[bit] = ("port", bit)
        for target, source in module.assigns:
            for target_bit, source_bit in zip(target, source):
                index[target_bit] = ("assign", source_bit)
        for master, name, pins in module.instances:
            directions = self.directions.get(master)
            if directions is None:
                continue
            for pin, bits in pins.items():
                if directions.get(pin) != "output":
                    continue
                width = len(bits)
                for position, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else "%s[%d]" % (pin, width - 1 - position)
                    index[bit] = ("cell", master, name, pin_bit, pins)
        self.drivers[module.name] = index
        return index

    def trace(self, module, net, path):
        """Flops, inverting stages and segments from the scan_in port to net."""
        index = self.driver_index(module)
        flops = 0
        since = 0
        inversions = 0
        segments = []
        for _ in range(1000000):
            entry = index.get(net)
            if entry is None:
                raise Failure("%s: net %s in %s has no driver" % (path, net, module.name))
            if entry[0] == "port":
                match = re.match(r"^scan_in\[(\d+)\]$", entry[1])
                if not match:
                    raise Failure("%s: reaches port %s of %s, not a scan_in" % (path, entry[1], module.name))
                segments.append((module.name, since))
                return int(match.group(1)), flops, inversions, segments[::-1]
            if entry[0] == "assign":
                net = entry[1]
                continue
            _, master, name, pin, pins = entry
            if FLOP.match(master) and pin == "QN":
                flops += 1
                since += 1
                inversions += 1
                net = self.single(pins, "SI", master, name, path)
            elif BUFFER.match(master) and pin == "Y":
                net = self.single(pins, "A", master, name, path)
            elif INVERTER.match(master) and pin == "Y":
                inversions += 1
                net = self.single(pins, "A", master, name, path)
            elif master in self.modules and master != module.name:
                inner = self.modules[master]
                match = re.match(r"^scan_out\[(\d+)\]$", pin)
                if not match:
                    raise Failure("%s: passes output %s of %s (%s)" % (path, pin, name, master))
                chain, inner_flops, inner_inversions, _ = self.trace(inner, pin, "%s/%s" % (path, name))
                segments.append((module.name, since))
                segments.append((name, inner_flops))
                since = 0
                flops += inner_flops
                inversions += inner_inversions
                net = self.single(pins, "scan_in", master, name, path, chain)
            else:
                raise Failure("%s: passes through %s (%s) pin %s, not a scan flop, buffer or inverter"
                              % (path, name, master, pin))
        raise Failure("%s: does not end" % path)

    def single(self, pins, pin, master, name, path, bit=None):
        bits = pins.get(pin)
        if not bits:
            raise Failure("%s: %s (%s) has no %s connection" % (path, name, master, pin))
        if bit is not None:
            width = len(bits)
            if bit >= width:
                raise Failure("%s: %s (%s) has no %s[%d]" % (path, name, master, pin, bit))
            return bits[width - 1 - bit]
        if len(bits) != 1 or bits[0].startswith("'"):
            raise Failure("%s: %s (%s) pin %s is tied or wide" % (path, name, master, pin))
        return bits[0]


def trace_chains(modules, top, directions, chains):
    """Own flop counts, slice segments and polarity of each named chain."""
    tracer = Tracer(modules, directions)
    for name in SCAN_PORTS:
        if name not in top.ports:
            raise Failure("%s has no port %s" % (top.name, name))
    outputs = set(port_bits(top, "scan_out"))
    inputs = set(port_bits(top, "scan_in"))
    traced = {}
    for chain in sorted(chains):
        out_bit = "scan_out[%d]" % chain
        if out_bit not in outputs or "scan_in[%d]" % chain not in inputs:
            raise Failure("chain %d is named in scan_chains.json but %s has no scan_in[%d] or scan_out[%d]"
                          % (chain, top.name, chain, chain))
        start, flops, inversions, segments = tracer.trace(top, out_bit, "chain %d" % chain)
        if start != chain:
            raise Failure("chain %d starts at scan_in[%d], not scan_in[%d]" % (chain, start, chain))
        traced[chain] = {"flops": flops, "inverted": inversions % 2 == 1, "segments": segments}
    unnamed = sorted(int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in outputs)
    unnamed = [chain for chain in unnamed if chain not in chains]
    if unnamed:
        raise Failure("%s has scan_out bits %s that scan_chains.json does not name" % (top.name, unnamed))
    return traced


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_chains(path):
    if not os.path.isfile(path):
        raise Failure("no chain report %s" % path)
    try:
        with open(path) as report:
            entries = json.load(report)
    except ValueError as error:
        raise Failure("%s is not JSON: %s" % (path, error))
    chains = {}
    for entry in entries:
        if not isinstance(entry.get("chain"), int) or not isinstance(entry.get("length"), int):
            raise Failure("%s: entry without an integer chain and length: %s" % (path, entry))
        if entry["chain"] in chains:
            raise Failure("%s: chain %d named twice" % (path, entry["chain"]))
        chains[entry["chain"]] = entry
    if not chains:
        raise Failure("%s names no chain" % path)
    return chains


def write_netlist(odb_path, netlist, log, case=None):
    if not os.path.isfile(odb_path):
        raise Failure("no database %s" % odb_path)
    script = netlist + ".tcl"
    with open(script, "w") as out:
        out.write("read_db {%s}\n" % os.path.abspath(odb_path))
        if case:
            out.write("source {%s}\n" % os.path.abspath(case))
        out.write("write_verilog {%s}\n" % os.path.abspath(netlist))
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_splash", "-exit", "-threads", "1", script], log, 1800)
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        raise Failure("OpenROAD wrote no netlist from %s, see %s" % (odb_path, log))


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def liberty_files(masters, library_dir):
    flavours = set()
    for master in masters:
        match = re.match(r"^\S+_ASAP7_75t_(L|SL|R|SRAM)$", master)
        if match:
            flavours.add(FLAVOURS[match.group(1)])
    files = []
    for flavour in sorted(flavours):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(library_dir, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, flavour))))
            if not found:
                raise Failure("no %s %s typical Liberty in %s" % (group, flavour, library_dir))
            files.append(found[-1])
    return files


def module_blocks(path):
    """Module name and text of each module in a Verilog file."""
    with open(path) as source:
        text = source.read()
    blocks = {}
    for match in re.finditer(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule\b", text, flags=re.S | re.M):
        blocks[match.group(1).lstrip("\\")] = match.group(0)
    return blocks


def port_directions(text):
    directions = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", text, flags=re.M):
        for name in match.group(3).split(","):
            directions[name.strip().lstrip("\\")] = match.group(1)
    return directions


def build_models(masters, instances_without_pins, work, library_dir):
    """Writes cells.v with one model for every master; returns pin directions."""
    provided = {}
    for path in PROJECT_MODELS:
        for name, text in module_blocks(path).items():
            provided[name] = (path, text)
    libraries = liberty_files([master for master in masters if master not in provided], library_dir)
    generated = os.path.join(work, "liberty_models.v")
    script = os.path.join(work, "liberty_models.ys")
    with open(script, "w") as out:
        for library in libraries:
            out.write("read_liberty -ignore_miss_func %s\n" % library)
        out.write("write_verilog -noattr %s\n" % generated)
    run(["yosys", "-q", "-s", script], os.path.join(work, "liberty_models.log"), 900)
    from_liberty = module_blocks(generated)

    directions = {}
    kept = []
    missing = []
    for master in sorted(masters):
        if master in provided:
            directions[master] = port_directions(provided[master][1])
        elif master in from_liberty:
            kept.append(from_liberty[master])
            directions[master] = port_directions(from_liberty[master])
        elif PHYSICAL.match(master) and master in instances_without_pins:
            kept.append("module %s ();\nendmodule\n" % master)
            directions[master] = {}
        else:
            missing.append(master)
    if missing:
        raise Failure("no functional model for %s (the Liberty reader leaves out latches and clock gates; "
                      "tb/models holds the project's own)" % ", ".join(missing))
    cells = os.path.join(work, "cells.v")
    with open(cells, "w") as out:
        out.write("// Generated by scripts/scan_shift.py from the typical Liberty files\n")
        out.write("\n".join(kept) + "\n")
    return cells, directions


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
def stream(chain, cycles):
    """Bits driven into a chain, one per shift cycle."""
    start = LEAD + 2 * chain
    bits = [1 if (cycle + chain) % 4 >= 2 else 0 for cycle in range(cycles)]
    for offset, bit in enumerate(MARKER):
        bits[start + offset] = bit
    return bits, start


def declaration(module, name):
    direction, msb, lsb = module.ports[name]
    kind = "logic" if direction == "input" else "wire"
    width = "" if msb is None else " [%d:%d]" % (msb, lsb)
    return "  %s%s %s;\n" % (kind, width, verilog_name(name))


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\%s " % name


def write_bench_include(module, chain_count, cycles, path):
    for name in CLOCKS + HELD_HIGH + SCAN_PORTS:
        if name not in module.ports:
            raise Failure("%s has no port %s" % (module.name, name))
    lines = ["// Generated by scripts/scan_shift.py for %s\n" % module.name,
             "localparam int CHAINS = %d;\n" % chain_count,
             "localparam int CYCLES = %d;\n\n" % cycles]
    for name in module.order:
        lines.append(declaration(module, name))
    lines.append("\n  %s dut (\n" % module.name)
    lines.append(",\n".join("    .%s(%s)" % (verilog_name(name), verilog_name(name)) for name in module.order))
    lines.append("\n  );\n\n")
    lines.append("  task automatic drive_functional_inputs();\n")
    for name in module.order:
        direction, msb, lsb = module.ports[name]
        if direction != "input" or name in CLOCKS + HELD_HIGH + SCAN_PORTS:
            continue
        width = 1 if msb is None else abs(msb - lsb) + 1
        words = ", ".join(["$urandom"] * ((width + 31) // 32))
        lines.append("    %s = %d'({%s});\n" % (verilog_name(name), width, words))
    lines.append("  endtask\n")
    with open(path, "w") as out:
        out.write("".join(lines))


def simulate(args, work, sources, include_dir, stimulus, response):
    log_build = os.path.join(work, "build.log")
    log_run = os.path.join(work, "run.log")
    plusargs = ["+stimulus=%s" % stimulus, "+response=%s" % response]
    if args.simulator == "verilator":
        binary = os.path.join(work, "obj", "scan_shift_sim")
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_shift_tb", "-j", str(args.threads), "--build-jobs", str(args.threads),
             "--x-assign", "unique", "--x-initial", "unique",
             "-I%s" % include_dir, "-Mdir", os.path.join(work, "obj"), "-o", "scan_shift_sim"] + sources,
            log_build, args.timeout)
        run([binary, "+verilator+seed+1", "+verilator+rand+reset+2"] + plusargs, log_run, args.timeout)
    else:
        binary = os.path.join(work, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", include_dir, "-o", binary] + sources,
            log_build, args.timeout)
        run(["vvp", "-n", binary] + plusargs, log_run, args.timeout)
    with open(log_run) as output:
        if "scan_shift_tb: done" not in output.read():
            raise Failure("the bench did not finish, see %s" % log_run)


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def judge(chain, expected_length, inverted, response, cycles):
    """Measured length and polarity, and the mismatches against the stream."""
    bits, start = stream(chain, cycles)
    column = [line[-1 - chain] for line in response]
    text = "".join(column)

    # The marker with a byte of background on each side, upright or inverted
    first = start - 8
    pattern = "".join(str(bit) for bit in bits[first:start + len(MARKER) + 8])
    flipped = "".join("1" if bit == "0" else "0" for bit in pattern)
    measured = None
    polarity = None
    for position in range(first, len(text) - len(pattern) + 1):
        window = text[position:position + len(pattern)]
        if window in (pattern, flipped):
            measured = position - first + 1
            polarity = window == flipped
            break

    # Entry k of the response is seen after k + 1 shift edges.
    mismatches = []
    for entry in range(expected_length - 1, cycles):
        wanted = bits[entry + 1 - expected_length] ^ (1 if inverted else 0)
        if column[entry] != str(wanted):
            mismatches.append(entry + 1)
    return measured, polarity, mismatches


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched level")
    parser.add_argument("odb", help="stitched database of the level (3_place.odb or later)")
    parser.add_argument("--chains", help="its scan_chains.json; default beside the database")
    parser.add_argument("--slice-odb", help="database of kdir_slice, for a level that instantiates it")
    parser.add_argument("--slice-chains", help="the slice's scan_chains.json; default beside its database")
    parser.add_argument("--out", help="work folder; default build/measure/scan_shift/DESIGN-VARIANT")
    parser.add_argument("--simulator", choices=("auto", "verilator", "icarus"), default="auto",
                        help="auto takes Icarus below %d cell instances and Verilator above" % ICARUS_LIMIT)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool step")
    parser.add_argument("--library-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--case", help="Tcl file sourced on the level's database first, to damage it")
    args = parser.parse_args()
    begun = time.time()

    tools = ["openroad", "yosys"]
    if args.simulator in ("auto", "verilator"):
        tools.append("verilator")
    if args.simulator in ("auto", "icarus"):
        tools += ["iverilog", "vvp"]
    for tool in tools:
        if shutil.which(tool) is None:
            raise Failure("%s is not on the PATH" % tool)
    if not os.path.isfile(BENCH):
        raise Failure("no bench %s" % BENCH)
    # A flow result lies in results/PLATFORM/DESIGN/VARIANT, which names the folder.
    where = os.path.dirname(os.path.abspath(args.odb))
    label = "%s-%s" % (os.path.basename(os.path.dirname(where)), os.path.basename(where))
    work = os.path.abspath(args.out or os.path.join(ROOT, "build", "measure", "scan_shift", label))
    os.makedirs(work, exist_ok=True)

    # ------------------------------------------------------------------------
    # Netlists
    # ------------------------------------------------------------------------
    chains = read_chains(args.chains or os.path.join(os.path.dirname(args.odb), "scan_chains.json"))
    level_netlist = os.path.join(work, "level.v")
    write_netlist(args.odb, level_netlist, os.path.join(work, "write_level.log"), args.case)
    modules = read_netlist(level_netlist)
    if len(modules) != 1:
        raise Failure("%s holds modules %s, expected one" % (level_netlist, sorted(modules)))
    top = list(modules.values())[0]
    netlists = [level_netlist]

    masters = {}
    for module in list(modules.values()):
        for master, name, pins in module.instances:
            masters.setdefault(master, []).append(pins)
    slice_chains = None
    if SLICE in masters:
        if not args.slice_odb:
            raise Failure("%s instantiates %s: give --slice-odb" % (top.name, SLICE))
        slice_netlist = os.path.join(work, "kdir_slice.v")
        write_netlist(args.slice_odb, slice_netlist, os.path.join(work, "write_slice.log"))
        slice_modules = read_netlist(slice_netlist)
        if list(slice_modules) != [SLICE]:
            raise Failure("%s holds modules %s, expected %s" % (slice_netlist, sorted(slice_modules), SLICE))
        modules.update(slice_modules)
        netlists.append(slice_netlist)
        slice_chains = read_chains(args.slice_chains or
                                   os.path.join(os.path.dirname(args.slice_odb), "scan_chains.json"))
        for master, name, pins in slice_modules[SLICE].instances:
            masters.setdefault(master, []).append(pins)

        # The top must connect only pins that the slice has.
        slice_module = modules[SLICE]
        for pins in masters[SLICE]:
            unknown = sorted(set(pins) - set(slice_module.ports))
            if unknown:
                raise Failure("the top connects %s pins that the slice netlist lacks: %s"
                              % (SLICE, ", ".join(unknown[:10])))
            for pin, bits in pins.items():
                width = len(port_bits(slice_module, pin))
                if bits and len(bits) != width:
                    raise Failure("the top connects %d bits to %s.%s, which has %d" % (len(bits), SLICE, pin, width))
    instances = sum(len(module.instances) * max(1, len(masters.get(name, []))) for name, module in modules.items())
    if args.simulator == "auto":
        args.simulator = "icarus" if instances < ICARUS_LIMIT else "verilator"
    say("%s: %d cell instances in %s, simulated with %s" % (
        top.name, instances, ", ".join(os.path.basename(path) for path in netlists), args.simulator))

    # ------------------------------------------------------------------------
    # Models and chain structure
    # ------------------------------------------------------------------------
    cell_masters = [master for master in masters if master not in modules]
    without_pins = {master for master in cell_masters if all(not pins for pins in masters[master])}
    cells, directions = build_models(cell_masters, without_pins, work, args.library_dir)
    for name, module in modules.items():
        directions[name] = {port: direction for port, (direction, _, _) in module.ports.items()}

    traced = trace_chains(modules, top, directions, chains)
    problems = []
    for chain, entry in sorted(chains.items()):
        flops = traced[chain]["flops"]
        if flops > SCAN_LIMIT:
            problems.append("chain %d holds %d flops, over %d" % (chain, flops, SCAN_LIMIT))
        if flops != entry["length"]:
            problems.append("chain %d holds %d flops in the netlist, scan_chains.json says %d"
                            % (chain, flops, entry["length"]))
        if "slice_chain" in entry:
            if slice_chains is None or entry["slice_chain"] not in slice_chains:
                problems.append("chain %d: slice chain %s is not in the slice's scan_chains.json"
                                % (chain, entry["slice_chain"]))
                continue
            slice_length = slice_chains[entry["slice_chain"]]["length"]
            if entry["length"] != entry.get("top_flops", -1) + slice_length:
                problems.append("chain %d: %d top flops and the slice's chain %d of %d flops make %d, "
                                "not the %d recorded" % (chain, entry.get("top_flops", -1), entry["slice_chain"],
                                                        slice_length, entry.get("top_flops", -1) + slice_length,
                                                        entry["length"]))

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------
    chain_count = len(port_bits(top, "scan_in"))
    longest = max(entry["length"] for entry in chains.values())
    cycles = longest + LEAD + 2 * chain_count + len(MARKER) + TAIL
    write_bench_include(top, chain_count, cycles, os.path.join(work, "scan_shift_dut.svh"))
    stimulus = os.path.join(work, "stimulus.txt")
    response = os.path.join(work, "response.txt")
    streams = [stream(chain, cycles)[0] for chain in range(chain_count)]
    with open(stimulus, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")
    if os.path.exists(response):
        os.remove(response)
    sources = [BENCH] + netlists + [cells] + [path for path in PROJECT_MODELS if
                                              os.path.splitext(os.path.basename(path))[0] in masters]
    started = time.time()
    simulate(args, work, sources, work, stimulus, response)
    say("%s built and ran %d shift cycles in %.0f s" % (args.simulator, cycles, time.time() - started))

    with open(response) as result:
        lines = [line.strip() for line in result if line.strip()]
    if len(lines) != cycles or any(len(line) != chain_count for line in lines):
        raise Failure("%s holds %d lines, expected %d of %d bits" % (response, len(lines), cycles, chain_count))

    failing = 0
    for chain, entry in sorted(chains.items()):
        inverted = traced[chain]["inverted"]
        measured, polarity, mismatches = judge(chain, entry["length"], inverted, lines, cycles)
        faults = []
        if measured is None:
            faults.append("the marker never reached scan_out[%d]" % chain)
        elif measured != entry["length"] or polarity != inverted:
            faults.append("the marker came out after %d shifts %s" % (measured, "inverted" if polarity else "upright"))
        if mismatches:
            faults.append("%d mismatches from shift cycle %d" % (len(mismatches), mismatches[0]))
        verdict = "FAILED, " + ", ".join(faults) if faults else "passed"
        if faults:
            failing += 1
            problems.append("chain %d %s" % (chain, verdict))
        segments = " + ".join("%s %d" % segment for segment in traced[chain]["segments"] if segment[1])
        say("chain %2d %-8s %5d flops (%s), %s at scan_out, %s" % (
            chain, entry.get("domain", "?"), entry["length"], segments,
            "inverted" if inverted else "upright", verdict))

    print("FIGURE scan_chains %d" % len(chains))
    print("FIGURE scan_flops %d" % sum(entry["length"] for entry in chains.values()))
    print("FIGURE scan_longest_chain %d" % longest)
    print("FIGURE scan_failing_chains %d" % failing)
    for problem in problems:
        say("FAIL %s" % problem)
    if problems:
        say("FAIL, %d %s in %s (%.0f s)" % (len(problems), "problem" if len(problems) == 1 else "problems",
                                            top.name, time.time() - begun))
        return 1
    say("PASS, %d chains of %s shifted at 100 MHz (%.0f s)" % (len(chains), top.name, time.time() - begun))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        say("FAIL, %s" % error)
        sys.exit(1)
    except Exception as error:
        say("FAIL, crashed: %s: %s" % (type(error).__name__, error))
        raise
