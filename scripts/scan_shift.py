#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT        = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH       = os.path.join(ROOT, "tests", "scan_shift", "scan_shift_tb.sv")
MACRO_DIR   = os.path.join(ROOT, "tests", "models")
FLAVOURS    = ("R", "L", "SL")
FLOP_DELAY  = "0.01"
MARGIN      = 64

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def fail(message):
    print(f"SCAN SHIFT FAILED: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.buses     = {}
        self.instances = []
        self.assigns   = []

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def read_expression(module, stream, position):
    # Returns the bits of one connection expression, MSB first
    kind, value = stream[position]
    if value == "{":
        bits = []
        position += 1
        while stream[position][1] != "}":
            more, position = read_expression(module, stream, position)
            bits += more
            if stream[position][1] == ",":
                position += 1
        return bits, position + 1
    if kind == "const":
        width, digits = value.split("'")
        return [f"1'b{digits[1:]}"] * int(width), position + 1
    if kind == "name":
        if stream[position + 1][1] == "[":
            first = int(stream[position + 2][1])
            if stream[position + 3][1] == ":":
                last = int(stream[position + 4][1])
                step = -1 if first >= last else 1
                return [f"{value}[{i}]" for i in range(first, last + step, step)], position + 6
            return [f"{value}[{first}]"], position + 4
        return module.bits(value), position + 1
    fail(f"cannot read the netlist near '{value}'")


def read_netlist(path, modules):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    stream.append(("symbol", ";"))
    position = 0
    module = None
    while position < len(stream):
        kind, value = stream[position]
        if value == "module":
            module = Module(stream[position + 1][1])
            modules[module.name] = module
            while stream[position][1] != ";":
                position += 1
        elif value == "endmodule":
            module = None
        elif module is None:
            pass
        elif value in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if stream[position][1] == "[":
                width = (int(stream[position + 1][1]), int(stream[position + 3][1]))
                position += 5
            while stream[position][1] != ";":
                if stream[position][0] == "name":
                    name = stream[position][1]
                    if width:
                        module.buses[name] = width
                    if value != "wire":
                        module.ports[name] = value
                position += 1
        elif value == "assign":
            left, position = read_expression(module, stream, position + 1)
            right, position = read_expression(module, stream, position + 1)
            module.assigns += list(zip(left, right))
        elif kind == "name" and stream[position + 1][0] == "name":
            cell, name = value, stream[position + 1][1]
            position += 3
            pins = {}
            while stream[position][1] != ")":
                if stream[position][1] == ".":
                    pin = stream[position + 1][1]
                    if stream[position + 3][1] == ")":
                        pins[pin] = []
                        position += 4
                    else:
                        pins[pin], position = read_expression(module, stream, position + 3)
                        position += 1
                else:
                    position += 1
            module.instances.append((cell, name, pins))
        position += 1


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
def index_loads(module):
    loads = {}
    for instance in module.instances:
        cell, name, pins = instance
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                loads.setdefault(bit, []).append((instance, pin, position))
    module.loads = loads
    module.aliases = {}
    for left, right in module.assigns:
        module.aliases.setdefault(right, []).append(left)
    module.outputs = set()
    for name, direction in module.ports.items():
        if direction == "output":
            module.outputs.update(module.bits(name))


def scan_successors(modules, module, net):
    # Scan ends reached from a net through buffers and inverters
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in module.outputs and net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for alias in module.aliases.get(net, []):
            stack.append((alias, inversions))
        for instance, pin, position in module.loads.get(net, []):
            cell, name, pins = instance
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif re.match(r"(BUF|HB)", cell) and pin == "A":
                stack.append((pins["Y"][0], inversions))
            elif cell.startswith("INV") and pin == "A":
                stack.append((pins["Y"][0], inversions + 1))
            elif pin == "scan_in" and cell in modules:
                found.append(("enter", instance, inversions, position))
            elif pin == "scan_in":
                found.append(("blackbox", instance, inversions, position))
    return found


def trace_chain(modules, top, chain):
    # Length, inversion count and end port of the chain from scan_in[chain]
    module = top
    net = f"scan_in[{chain}]"
    context = []
    length = 0
    inversions = 0
    visited = set()
    while True:
        found = scan_successors(modules, module, net)
        where = "/".join([c[1][1] for c in context] + [net])
        if not found:
            return None, f"chain {chain} is open after {length} flops, at net {where}"
        if len(found) > 1:
            return None, f"chain {chain} forks after {length} flops, at net {where}"
        kind, item, hops = found[0][0], found[0][1], found[0][2]
        inversions += hops
        if kind == "flop":
            key = (tuple(c[1][1] for c in context), item[1])
            if key in visited:
                return None, f"chain {chain} loops at flop {item[1]}"
            visited.add(key)
            length += 1
            inversions += 1
            net = item[2]["QN"][0]
        elif kind == "blackbox":
            return None, f"chain {chain} enters black box {item[1]} ({item[0]}); give its netlist"
        elif kind == "enter":
            cell, name, pins = item
            inner = modules[cell]
            msb, lsb = inner.buses["scan_in"]
            bit = msb - found[0][3] if msb >= lsb else msb + found[0][3]
            context.append((module, item))
            module = inner
            net = f"scan_in[{bit}]"
        elif context:
            parent, (cell, name, pins) = context.pop()
            msb, lsb = module.buses["scan_out"]
            bit = int(item[len("scan_out["):-1])
            position = msb - bit if msb >= lsb else bit - msb
            module = parent
            net = pins["scan_out"][position]
        else:
            return (length, inversions % 2, item), None


def count_flops(modules, module):
    total = 0
    for cell, name, pins in module.instances:
        if cell.startswith("SDFH"):
            total += 1
        elif cell in modules:
            total += count_flops(modules, modules[cell])
    return total


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# A run-time copy of the kit's models in every flavour. Scan flops get 10 ps
# from CLK to QN, so that a zero-delay clock tree cannot race the shift.
def write_cell_models(work):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(f for f in os.listdir(kit) if "_RVT_" in f) if os.path.isdir(kit) else []
    if len(sources) < 5 or not os.path.isfile(os.path.join(kit, "empty.v")):
        fail(f"ASAP7 cell models missing in {kit}")
    text = ""
    for source in sources + ["empty.v"]:
        with open(os.path.join(kit, source)) as handle:
            text += handle.read() + "\n"
    text, delayed = re.subn(r"(module SDFH\w+.*?)buf \(QN, int_fwire_IQN\);",
                            r"\1buf #(" + FLOP_DELAY + r") (QN, int_fwire_IQN);", text, flags=re.S)
    if delayed < 4:
        fail("the kit's SDFH models no longer match the expected form")
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n?", flags=re.S | re.M)
    primitives = "".join(primitive.findall(text))
    cells = primitive.sub("", text)
    path = os.path.join(work, "asap7_cells.v")
    with open(path, "w") as handle:
        handle.write(primitives)
        for flavour in FLAVOURS:
            handle.write(cells.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    return path


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blackbox-ok", action="store_true",
                        help="chains into a black box are left to that block's own run")
    arguments = parser.parse_args()

    # Tools, bench and netlists
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in arguments.netlist + [BENCH]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(arguments.work, exist_ok=True)

    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    if arguments.top not in modules:
        fail(f"module {arguments.top} is not in the netlists")
    for module in modules.values():
        index_loads(module)
    top = modules[arguments.top]

    # Scan ports
    for port, direction in (("clk", "input"), ("scan_en", "input"), ("scan_in", "input"), ("scan_out", "output")):
        if top.ports.get(port) != direction:
            fail(f"{arguments.top} has no {direction} {port}")
    if "scan_in" not in top.buses or top.buses["scan_in"] != top.buses.get("scan_out"):
        fail("scan_in and scan_out are not buses of one width")
    msb, lsb = top.buses["scan_in"]
    width = msb - lsb + 1

    # Chains in the netlist
    chains = {}
    misses = []
    skipped = []
    for chain in range(lsb, msb + 1):
        result, problem = trace_chain(modules, top, chain)
        if problem and arguments.blackbox_ok and "black box" in problem:
            skipped.append(problem)
        elif problem:
            misses.append(problem)
        elif result[2] != f"scan_out[{chain}]":
            misses.append(f"chain {chain} ends at {result[2]}, not scan_out[{chain}]")
        else:
            chains[chain] = result
    flop_total = count_flops(modules, top)
    traced = sum(length for length, parity, port in chains.values())
    if not skipped and traced != flop_total:
        misses.append(f"{flop_total - traced} of {flop_total} scan flops are on no chain")
    for problem in skipped:
        print(f"note  {problem}")
    if not chains:
        misses.append("no chain to shift")
    if misses:
        for problem in misses:
            print(f"FAIL  {problem}")
        fail(f"{len(misses)} chain faults in the netlist")

    # Stimulus: a pattern of length + margin bits per chain, then filler
    generator = random.Random(arguments.seed)
    patterns = {c: [generator.randint(0, 1) for _ in range(chains[c][0] + MARGIN)] for c in chains}
    cycles = max(2 * chains[c][0] + MARGIN for c in chains)
    stimulus_path = os.path.join(arguments.work, "stimulus.mem")
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            word = ["0"] * width
            for chain, pattern in patterns.items():
                bit = pattern[cycle] if cycle < len(pattern) else generator.randint(0, 1)
                word[msb - chain] = str(bit)
            handle.write("".join(word) + "\n")

    # Simulation
    trace_path = os.path.join(arguments.work, "scan_out.trace")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    models = write_cell_models(arguments.work)

    # Physical-only cells (bumps, taps) have no pins to simulate
    connected = set()
    bare = set()
    for module in modules.values():
        for cell, name, pins in module.instances:
            (connected if pins else bare).add(cell)
    with open(models, "a") as handle:
        for cell in sorted(bare - connected - set(modules)):
            if not cell.endswith(tuple(f"_ASAP7_75t_{flavour}" for flavour in FLAVOURS)):
                handle.write(f"module {cell};\nendmodule\n")
    macros = [os.path.join(MACRO_DIR, f) for f in sorted(os.listdir(MACRO_DIR)) if f.startswith("fakeram_")]
    binary = os.path.join(arguments.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
                       f"-DSCAN_DUT={arguments.top}", f"-DSCAN_WIDTH={width}", f"-DSCAN_CYCLES={cycles}",
                       f'-DSCAN_STIMULUS="{stimulus_path}"', f'-DSCAN_TRACE="{trace_path}"',
                       BENCH, *arguments.netlist, models, *macros]
    print(f"Compile: {len(chains)} chains, {cycles} cycles")
    result = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode or errors:
        print(result.stderr[-4000:])
        fail("iverilog could not build the netlist")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    with open(os.path.join(arguments.work, "vvp.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode or f"SHIFT DONE {cycles} cycles" not in result.stdout:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("the simulation did not finish")
    with open(trace_path) as handle:
        observed = [line.strip() for line in handle if line.strip()]
    if len(observed) != cycles or any(len(line) != width for line in observed):
        fail(f"trace has {len(observed)} lines for {cycles} cycles")

    # Each pattern back after exactly the chain's length
    faults = 0
    for chain in sorted(chains):
        length, parity, port = chains[chain]
        pattern = patterns[chain]
        column = "".join(line[msb - chain] for line in observed)
        expected = "".join(str(bit ^ parity) for bit in pattern)
        window = column[length:length + len(pattern)]
        if window == expected:
            print(f"PASS  chain {chain:2d}: {length} flops, {'odd' if parity else 'even'} inversions, "
                  f"{len(pattern)} bits back after {length} cycles")
            continue
        faults += 1
        unknown = sum(1 for bit in window if bit not in "01")
        wrong = sum(1 for got, want in zip(window, expected) if got != want)
        message = f"FAIL  chain {chain:2d}: {wrong} of {len(pattern)} bits wrong, {unknown} unknown"
        for delay in range(cycles - len(pattern) + 1):
            shifted = column[delay:delay + len(pattern)]
            for sense, bits in (("inverted", "".join(str(b ^ 1) for b in pattern)),
                                ("true", "".join(str(b) for b in pattern))):
                if shifted == bits:
                    message += f"; the pattern returns {sense} after {delay} cycles, expected {length}"
        print(message)
    if faults:
        fail(f"{faults} of {len(chains)} chains")
    print(f"SCAN SHIFT PASSED: {arguments.top}, {len(chains)} chains, {traced} flops, {cycles} cycles")


if __name__ == "__main__":
    main()
