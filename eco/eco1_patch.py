#!/usr/bin/env python3
# ============================================================================
# eco1_patch.py  Netlist patch of ECO 1 from the patched synthesis
# ============================================================================
"""Compare the routed top's netlist with the patched RTL's synthesis and
write the smallest cell and net changes that make the routed netlist compute
the patched functions.

    eco1_patch.py --routed ROUTED.v --patched 1_synth.v --liberty DIR \
                  --tcl PATCH.tcl --report REPORT.txt
"""

import argparse
import glob
import gzip
import hashlib
import re
import sys

import numpy as np

WORDS = 1024
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)

# AR addresses of the directed half of the vectors: every register, every
# counter and a few unmapped words, so that each read strobe fires often
READ_ADDRESSES = ([0x000 + 4 * word for word in range(11)]
                  + [0x040 + 4 * word for word in range(9)]
                  + [0x100 + 4 * word for word in range(32)]
                  + [0x064, 0x07C, 0x0FC, 0x180, 0x1FC, 0xFFC])

# Registers (RTL value) held in the last half of the vectors, so that a read
# is accepted in every pattern there
READ_REGISTERS = {"u_axi.s_axi_rvalid": 0, "u_axi.counter_clear": 0,
                  "u_clocks.axi_core_ready": 1, "u_clocks.u_axi_reset_sync.q": 1,
                  "u_clocks.axi_phase": 1, "u_clocks.core_reset_n": 1,
                  "u_clocks.u_divider_reset_sync.q": 1}

# Registers (RTL value) held in the second quarter, so that a registered
# read restarts one counter in every pattern there: with a quarter of the
# vectors the rare restart of each counter is seen in about 64 patterns
# (run eco1-3, with the restart only in random patterns, matched clears that
# differed in 209 registers)
RESTART_REGISTERS = {"u_axi.read_taken": 1, "u_clocks.axi_phase": 0,
                     "u_axi.counter_clear": 0, "u_clocks.core_reset_n": 1}

# Ports held in functional mode, and scan outputs, which the RTL ties low
HELD_PORTS = {"scan_en": 0}
SCAN_PORTS = ("scan_out",)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None        # (IQ name, IQN name, next_state)
        self.gate = False        # integrated clock gate
        self.latch = False


def read_liberty(directory):
    cells = {}
    paths = sorted(glob.glob(f"{directory}/*_SS_*.lib*"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = block(text, match.end() - 1)
            cell = Cell(name)
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if ff:
                ff_body = block(body, ff.end() - 1)
                next_state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", ff_body).group(1)
                cell.state = (ff.group(1), ff.group(2), next_state)
            if re.search(r"\blatch\s*\(", body):
                cell.latch = True
            if "clock_gating_integrated_cell" in body:
                cell.gate = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def python_expression(function):
    # Liberty: ! and ' invert, * & and space are AND, + | are OR, ^ is XOR
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_01(!]", token)
        if previous is not None and operand_start and (re.match(r"[A-Za-z0-9_)']", previous)):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "'":
            out.append("^ONES")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "1":
            out.append("ONES")
        elif token == "0":
            out.append("ZERO")
        elif token in ("(", ")"):
            out.append(token)
        else:
            out.append(f"v['{token}']")
        previous = token
    return " ".join(out)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}      # name -> (master, {pin: net})
        self.aliases = {}        # net -> net (assign)
        self.buses = {}          # name -> (high, low)

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def identifier(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
        if " " in token:
            base, rest = token.split(" ", 1)
            token = base + rest.strip()
    return token


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    netlist = Netlist()
    statements = re.split(r";", text)
    for raw in statements:
        statement = " ".join(raw.split())
        if not statement or statement.startswith("module") or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            continue
        head = statement.split(" ", 1)[0]
        if head in ("input", "output", "wire", "inout"):
            declaration = statement[len(head):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
            names = []
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for name in split_names(width.group(3)):
                    netlist.buses[name] = (max(high, low), min(high, low))
                    for bit in range(min(high, low), max(high, low) + 1):
                        names.append(f"{name}[{bit}]")
            else:
                names = split_names(declaration)
            if head == "input":
                netlist.inputs.extend(names)
            elif head == "output":
                netlist.outputs.extend(names)
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            netlist.aliases[identifier(left)] = constant_or_net(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement)
        if not match:
            continue
        master = match.group(1)
        name = identifier(match.group(2))
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            connection = pin.group(2)
            if not connection:
                continue
            if connection.startswith("{"):
                bits = split_names(connection.strip("{} "))
                for position, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - position}]"] = constant_or_net(bit)
            elif identifier(connection) in netlist.buses:
                high, low = netlist.buses[identifier(connection)]
                for bit in range(low, high + 1):
                    pins[f"{pin.group(1)}[{bit - low}]"] = f"{identifier(connection)}[{bit}]"
            else:
                pins[pin.group(1)] = constant_or_net(connection)
        netlist.instances[name] = (master, pins)
    return netlist


def split_names(text):
    return [constant_or_net(part) for part in re.findall(r"\\\S+\s|[^,\s]+", text) if part.strip() != ","]


def constant_or_net(token):
    token = token.strip()
    if re.fullmatch(r"1'b[01]", token):
        return "CONST" + token[-1]
    return identifier(token)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def register_name(instance):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", instance)


# Salt of every random word: the final check runs on vectors of its own
SALT = ""


def random_word(key, count):
    seed = int.from_bytes(hashlib.sha256((SALT + key).encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2**64, size=count, dtype=np.uint64)


def biased_word(key, group, count):
    # In each 64-pattern word every bus picks a bias for all its bits: half
    # the words uniform, a quarter mostly ones and a quarter mostly zeros, so
    # that long carry chains and wide ANDs and ORs toggle
    words = np.stack([random_word(f"{key}/{index}", count) for index in range(6)])
    mode = random_word("mode:" + group, count) % np.uint64(4)
    mostly_ones = words[1] | words[2] | words[3] | words[4] | words[5]
    mostly_zeros = words[1] & words[2] & words[3] & words[4] & words[5]
    return np.where(mode == 2, mostly_ones, np.where(mode == 3, mostly_zeros, words[0]))


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def port_values(name, rng_words):
    value = biased_word("port:" + name, "port:" + bus(name), WORDS)
    if name in HELD_PORTS:
        return ONES * np.ones(WORDS, np.uint64) if HELD_PORTS[name] else np.zeros(WORDS, np.uint64)
    quarter = WORDS // 4
    if name == "s_axi_arvalid":
        value[quarter:] = ONES
    bit = re.fullmatch(r"s_axi_araddr\[(\d+)\]", name)
    if bit:
        value[quarter:] = rng_words[int(bit.group(1))][quarter:]
    return value


def address_words(seed=7):
    rng = np.random.default_rng(seed)
    count = WORDS * 64
    choice = rng.choice(READ_ADDRESSES, size=count)
    words = []
    for bit in range(12):
        bits = ((choice >> bit) & 1).astype(np.uint64).reshape(-1, 64)
        weights = (np.uint64(1) << np.arange(64, dtype=np.uint64))
        words.append(np.bitwise_or.reduce(bits * weights, axis=1))
    return words


class Model:
    """Net values of one netlist, with registers, ports and macro outputs as
    free variables and scan_en held at 0."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                net = netlist.net(net)
                if cell is None:
                    # macro: outputs are not known from Liberty here
                    continue
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (master, pins) in netlist.instances.items():
            if master not in cells:
                for pin, net in pins.items():
                    net = netlist.net(net)
                    if net not in self.driver and net not in netlist.inputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def is_source(self, instance):
        master = self.netlist.instances[instance][0]
        cell = self.cells.get(master)
        return cell is None or cell.state is not None or cell.gate or cell.latch

    def simulate(self, addresses):
        netlist = self.netlist
        values = {"CONST0": np.zeros(WORDS, np.uint64), "CONST1": np.full(WORDS, ONES, np.uint64)}
        for port in netlist.inputs:
            values[port] = port_values(port, addresses)
        order = []
        pending = {}
        waiting = {}
        for name, (master, pins) in netlist.instances.items():
            cell = self.cells.get(master)
            if self.is_source(name):
                for pin, net in pins.items():
                    net = netlist.net(net)
                    if cell is None:
                        if self.driver.get(net) == (name, pin):
                            values[net] = random_word(f"macro:{name}/{pin}", WORDS)
                    elif pin in cell.outputs:
                        values[net] = self.source_value(name, cell, pin)
                continue
            inputs = [netlist.net(pins[pin]) for pin in cell.inputs if pin in pins]
            pending[name] = len(inputs)
            for net in inputs:
                waiting.setdefault(net, []).append(name)
        ready = [name for name, count in pending.items() if count == 0]
        for net in list(values):
            for name in waiting.get(net, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            for pin, function in cell.outputs.items():
                if pin not in pins:
                    continue
                net = netlist.net(pins[pin])
                values[net] = self.evaluate(cell, function, pins, values)
                for load in waiting.get(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            master, pins = netlist.instances[stuck[0]]
            for pin, net in pins.items():
                net = netlist.net(net)
                print(f"  {stuck[0]} {master} {pin} {net} valued={net in values} driver={self.driver.get(net)}", file=sys.stderr)
            raise RuntimeError(f"{len(stuck)} gates never evaluated (loop or undriven input), first {stuck[:5]}")
        self.values = values
        self.order = order
        return values

    def source_value(self, name, cell, pin):
        function = cell.outputs[pin]
        if cell.state is not None:
            state = biased_word("reg:" + register_name(name), "reg:" + bus(register_name(name)), WORDS)
            if register_name(name) in READ_REGISTERS:
                # the state variable is the inverted output (IQN)
                state[WORDS // 2:] = np.uint64(0) if READ_REGISTERS[register_name(name)] else ONES
            if register_name(name) in RESTART_REGISTERS:
                state[WORDS // 4:WORDS // 2] = np.uint64(0) if RESTART_REGISTERS[register_name(name)] else ONES
            iq, iqn, _ = cell.state
            v = {iq: state, iqn: ~state}
            return eval(python_expression(function), {"v": v, "ONES": ONES, "ZERO": np.uint64(0)})
        return random_word(f"source:{register_name(name)}/{pin}", WORDS)

    def evaluate(self, cell, function, pins, values):
        v = {}
        for pin in cell.inputs:
            if pin in pins:
                v[pin] = values[self.netlist.net(pins[pin])]
        if function is None:
            raise RuntimeError(f"{cell.name}: output without function")
        result = eval(python_expression(function), {"v": v, "ONES": ONES, "ZERO": np.zeros(WORDS, np.uint64)})
        if np.isscalar(result):
            result = np.full(WORDS, result, np.uint64)
        return result

    def next_states(self):
        """Next-state value of every register and clock gate, every primary
        output and every macro input, by a name common to both netlists."""
        netlist = self.netlist
        points = {}
        for name, (master, pins) in netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                for pin, net in pins.items():
                    net = netlist.net(net)
                    if self.driver.get(net) != (name, pin):
                        points[f"macro:{name}/{pin}"] = (name, pin, self.values[net])
                continue
            if cell.state is not None:
                v = {pin: self.values[netlist.net(pins[pin])] for pin in cell.inputs if pin in pins}
                value = eval(python_expression(cell.state[2]), {"v": v, "ONES": ONES, "ZERO": np.uint64(0)})
                data_pin = "D"
                points["reg:" + register_name(name)] = (name, data_pin, value)
            elif cell.gate:
                v = {pin: self.values[netlist.net(pins[pin])] for pin in cell.inputs if pin in pins}
                value = v.get("ENA", 0) | v.get("SE", 0)
                points["gate:" + register_name(name)] = (name, "ENA", value)
        for port in netlist.outputs:
            if port.startswith(SCAN_PORTS):
                continue
            points["port:" + port] = (None, port, self.values[netlist.net(port)])
        return points


def key(value):
    return value.tobytes()


def informative(value):
    ones = sum(int(word).bit_count() for word in value)
    total = WORDS * 64
    return total // 100 <= ones <= total - total // 100


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    addresses = address_words()

    routed = Model(read_verilog(arguments.routed), cells)
    patched = Model(read_verilog(arguments.patched), cells)
    routed.simulate(addresses)
    patched.simulate(addresses)
    routed_points = routed.next_states()
    patched_points = patched.next_states()

    # Registers only in the patched netlist are the ECO's new flops; any other
    # new compare point is an error
    missing = sorted(set(patched_points) - set(routed_points))
    added_registers = [point for point in missing if point.startswith("reg:")]
    unknown = [point for point in missing if not point.startswith("reg:")]
    if unknown:
        sys.exit(f"error: {len(unknown)} compare points only in the patched netlist, first {unknown[:5]}")

    changed = sorted(name for name in patched_points
                     if name in routed_points and key(patched_points[name][2]) != key(routed_points[name][2]))

    # Routed nets by value, the driver nearest the source first
    by_value = {}
    # A port that enters through one buffer is taken after it: new logic on
    # the port's own net breaks sign-off's port buffer rule (run eco1-4,
    # s_axi_araddr[7] to [11])
    port_buffered = {}
    for port in routed.netlist.inputs:
        loads = routed.loads.get(port, [])
        if len(loads) == 1:
            name, pin = loads[0]
            master, pins = routed.netlist.instances[name]
            cell = cells.get(master)
            if cell is not None and cell.inputs == ["A"] and list(cell.outputs.values()) == ["A"]:
                port_buffered[port] = routed.netlist.net(pins[list(cell.outputs)[0]])
    for net, value in routed.values.items():
        if net.startswith("CONST") or not informative(value) or net in port_buffered:
            continue
        by_value.setdefault(key(value), []).append(net)
    for nets in by_value.values():
        nets.sort(key=lambda net: (routed_depth(routed, net), net))

    # Cut points of the patched netlist map to routed nets by name
    routed_sources = {}
    for net, (name, pin) in routed.driver.items():
        if routed.is_source(name):
            routed_sources[(register_name(name), pin)] = net
    for port in routed.netlist.inputs:
        routed_sources[("port", port)] = port_buffered.get(port, port)

    new_cells = []
    new_nets = []
    imported = {}
    connections = []

    # New flops keep the patched register's name and scan cell. Their outputs
    # are sources for the cones below; their clock, scan enable and scan
    # input are chosen in the stage from placed registers of the same clock.
    routed_registers = {register_name(name): name for name in routed.netlist.instances
                        if routed.is_source(name)}
    new_flops = []
    for point in added_registers:
        name = patched_points[point][0]
        master, pins = patched.netlist.instances[name]
        cell = cells[master]
        outputs = [pin for pin in cell.outputs if pin in pins]
        if set(cell.inputs) != {"CLK", "D", "SE", "SI"} or outputs != ["QN"]:
            sys.exit(f"error: new register {name} is a {master}, not a scan flop with QN")
        output = f"eco1_flop_net_{len(new_flops)}"
        routed_sources[(register_name(name), "QN")] = output
        clock = patched.netlist.net(pins["CLK"])
        peers = sorted(routed_registers[register_name(other)]
                       for other, (other_master, other_pins) in patched.netlist.instances.items()
                       if other != name and other_pins.get("CLK") is not None
                       and patched.netlist.net(other_pins["CLK"]) == clock
                       and register_name(other) in routed_registers)
        if not peers:
            sys.exit(f"error: no routed register shares the clock {clock} of new register {name}")
        new_flops.append((name, master, pins["D"], output, peers))

    def bring(net):
        net = patched.netlist.net(net)
        if net in imported:
            return imported[net]
        if net in ("CONST0", "CONST1"):
            raise RuntimeError("constant in a changed cone")
        if net in patched.netlist.inputs:
            imported[net] = routed_sources[("port", net)]
            return imported[net]
        name, pin = patched.driver[net]
        if patched.is_source(name):
            imported[net] = routed_sources[(register_name(name), pin)]
            return imported[net]
        value = patched.values[net]
        if informative(value) and key(value) in by_value:
            imported[net] = by_value[key(value)][0]
            return imported[net]
        master, pins = patched.netlist.instances[name]
        cell = cells[master]
        if cell.outputs.get(pin) == "A" and cell.inputs == ["A"]:
            # synthesis buffers are left out; the stage repairs fanout itself
            imported[net] = bring(pins["A"])
            return imported[net]
        instance = f"eco1_cell_{len(new_nets)}"
        output = f"eco1_net_{len(new_nets)}"
        new_nets.append(output)
        imported[net] = output
        inputs = {}
        for input_pin in cell.inputs:
            if input_pin in pins:
                inputs[input_pin] = bring(pins[input_pin])
        out_pin = [p for p in cell.outputs if p in pins][0]
        new_cells.append((instance, master, inputs, out_pin, output))
        return output

    flop_cells = []
    for name, master, data, output, peers in new_flops:
        new_nets.append(output)
        flop_cells.append((name, master, {"D": bring(data)}, "QN", output))

    # A changed point keeps its routed gate where that gate has the patched
    # gate's function and drives nothing else: only the inputs whose values
    # differ are moved, to new or matching nets. Otherwise the patched cone
    # is brought in and the point is moved to it.
    reused = 0
    substituted = 0
    trace = []
    for point in changed:
        patched_name, pin, _ = patched_points[point]
        routed_name, routed_pin, _ = routed_points[point]
        if routed_name is None:
            raise RuntimeError(f"output port {routed_pin} changed")
        source_net = patched.netlist.net(patched.netlist.instances[patched_name][1][pin])
        routed_net = routed.netlist.net(routed.netlist.instances[routed_name][1][routed_pin])
        routed_gate = gate_behind(routed, routed_net, exclusive=True)
        patched_gate = gate_behind(patched, source_net, exclusive=False)
        target = patched.values[source_net]
        substitute = routed_gate and substitution(routed, routed_gate, patched, source_net, target)
        if substitute:
            input_pin, new_net = substitute
            connections.append((routed_gate[0], input_pin, bring(new_net)))
            substituted += 1
            continue
        if routed_gate and patched_gate and same_function(routed, routed_gate, patched, patched_gate):
            for input_pin, new_net in assign_inputs(routed, routed_gate, patched, patched_gate):
                connections.append((routed_gate[0], input_pin, bring(new_net)))
            reused += 1
            continue
        before = len(new_cells)
        connections.append((routed_name, routed_pin, bring(source_net)))
        trace.append(f"{point} not kept (routed {routed_gate}, patched {patched_gate}), {len(new_cells) - before} cells")

    # Apply to a copy of the routed netlist and sweep dead gates
    netlist = routed.netlist
    for instance, master, inputs, out_pin, output in new_cells:
        pins = dict(inputs)
        pins[out_pin] = output
        netlist.instances[instance] = (master, pins)
    for instance, master, inputs, out_pin, output in flop_cells:
        # functional view: scan enable held low, scan input on its own output
        netlist.instances[instance] = (master, {"D": inputs["D"], "QN": output,
                                                "SE": "scan_en", "SI": output})
    for name, pin, net in connections:
        if name is None:
            netlist.aliases[pin] = net
        else:
            netlist.instances[name][1][pin] = net
    removed = sweep(netlist, cells)

    kinds = {}
    for point in changed:
        kinds[point.split(":")[0]] = kinds.get(point.split(":")[0], 0) + 1
    print(f"changed points {len(changed)} {kinds}, cells added {len(new_cells)}, removed {len(removed)}", flush=True)
    print("  changed ports:", [point for point in changed if point.startswith("port:")], flush=True)
    check = Model(netlist, cells)
    check.simulate(addresses)
    check_points = check.next_states()
    differ = sorted(name for name in patched_points
                    if key(patched_points[name][2]) != key(check_points[name][2]))

    # The same comparison on vectors that guided no match
    global SALT
    SALT = "check:"
    check_addresses = address_words(11)
    patched.simulate(check_addresses)
    check.simulate(check_addresses)
    patched_points = patched.next_states()
    check_points = check.next_states()
    differ_fresh = sorted(name for name in patched_points
                          if key(patched_points[name][2]) != key(check_points[name][2]))
    differ = sorted(set(differ) | set(differ_fresh))

    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by eco/eco1_patch.py from the routed and patched netlists\n")
        for name in removed:
            handle.write(f"eco_remove {{{name}}}\n")
        for instance, master, inputs, out_pin, output in new_cells + flop_cells:
            handle.write(f"eco_net {{{output}}}\n")
        for instance, master, inputs, out_pin, output in new_cells:
            handle.write(f"eco_cell {{{instance}}} {master}\n")
            handle.write(f"eco_connect {{{instance}}} {out_pin} {{{output}}}\n")
            for input_pin, net in sorted(inputs.items()):
                handle.write(f"eco_connect {{{instance}}} {input_pin} {{{net}}}\n")
        for name, pin, net in connections:
            handle.write(f"eco_connect {{{name}}} {pin} {{{net}}}\n")
        for (instance, master, inputs, out_pin, output), (*_, peers) in zip(flop_cells, new_flops):
            handle.write(f"eco_cell {{{instance}}} {master}\n")
            handle.write(f"eco_connect {{{instance}}} QN {{{output}}}\n")
            handle.write(f"eco_connect {{{instance}}} D {{{inputs['D']}}}\n")
            handle.write(f"eco_flop {{{instance}}} {{{' '.join('{' + peer + '}' for peer in peers)}}}\n")

    touched = set(output for *_, output in new_cells + flop_cells)
    touched.update(net for _, _, net in connections)
    for _, _, inputs, _, _ in new_cells + flop_cells:
        touched.update(inputs.values())
    with open(arguments.report, "w") as handle:
        handle.write(f"compare points          {len(patched_points)}\n")
        handle.write(f"changed points          {len(changed)}\n")
        kinds = {}
        for point in changed:
            kinds[point.split(":")[0]] = kinds.get(point.split(":")[0], 0) + 1
        for kind, count in sorted(kinds.items()):
            handle.write(f"  {kind:21} {count}\n")
        handle.write(f"gates kept, one input moved {substituted}\n")
        handle.write(f"gates kept, inputs moved {reused}\n")
        handle.write(f"cells added             {len(new_cells) + len(flop_cells)}\n")
        handle.write(f"  of them scan flops    {len(flop_cells)}\n")
        handle.write(f"cells removed           {len(removed)}\n")
        handle.write(f"nets touched            {len(touched)}\n")
        handle.write(f"points differing after  {len(differ)}\n")
        handle.write(f"  on fresh vectors      {len(differ_fresh)}\n")
        masters = {}
        for _, master, *_ in new_cells:
            masters[master] = masters.get(master, 0) + 1
        for master, count in sorted(masters.items()):
            handle.write(f"  added {master:28} {count}\n")
        for name in differ[:20]:
            handle.write(f"  differs {name}\n")
        for line in trace:
            handle.write(f"  {line}\n")
    print(open(arguments.report).read(), end="")
    if differ:
        sys.exit(1)


def gate_behind(model, net, exclusive):
    """The gate that drives net through a chain of buffers, each with one
    load where exclusive is set, with its output pin."""
    loads_allowed = 1
    while True:
        if exclusive and len(model.loads.get(net, [])) != loads_allowed:
            return None
        driver = model.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        master, pins = model.netlist.instances[name]
        cell = model.cells.get(master)
        if cell is None or model.is_source(name):
            return None
        if cell.outputs.get(pin) == "A" and set(cell.inputs) == {"A"}:
            net = model.netlist.net(pins["A"])
            continue
        return (name, pin)


def same_function(left, left_gate, right, right_gate):
    left_cell = left.cells[left.netlist.instances[left_gate[0]][0]]
    right_cell = right.cells[right.netlist.instances[right_gate[0]][0]]
    return (left_gate[1] == right_gate[1]
            and left_cell.inputs == right_cell.inputs
            and normalize(left_cell.outputs[left_gate[1]]) == normalize(right_cell.outputs[right_gate[1]])
            and all(pin in left.netlist.instances[left_gate[0]][1] for pin in left_cell.inputs))


def substitution(routed, routed_gate, patched, source_net, target):
    """One input of the routed gate that, moved to a net of the patched
    cone near the point, gives the patched values: the nearest such net."""
    master, pins = routed.netlist.instances[routed_gate[0]]
    cell = routed.cells[master]
    function = python_expression(cell.outputs[routed_gate[1]])
    values = {pin: routed.values[routed.netlist.net(pins[pin])] for pin in cell.inputs}
    for candidate in cone_nets(patched, source_net, 4):
        for pin in cell.inputs:
            trial = dict(values)
            trial[pin] = patched.values[candidate]
            result = eval(function, {"v": trial, "ONES": ONES, "ZERO": np.uint64(0)})
            if key(np.asarray(result, np.uint64)) == key(target):
                return pin, candidate
    return None


def cone_nets(model, net, depth):
    """Nets of the fan-in cone of net, breadth first, up to depth gates."""
    found = []
    frontier = [model.netlist.net(net)]
    for _ in range(depth):
        following = []
        for current in frontier:
            driver = model.driver.get(current)
            if driver is None or model.is_source(driver[0]):
                continue
            master, pins = model.netlist.instances[driver[0]]
            for pin in model.cells[master].inputs:
                if pin in pins:
                    source = model.netlist.net(pins[pin])
                    if source not in found and not source.startswith("CONST"):
                        found.append(source)
                        following.append(source)
        frontier = following
    return found


def assign_inputs(routed, routed_gate, patched, patched_gate):
    """Moves that give the routed gate the patched gate's inputs. Inputs that
    already carry a patched input's values stay, on whichever pin, where the
    gate's function allows that order; the rest are moved."""
    master, routed_pins = routed.netlist.instances[routed_gate[0]]
    cell = routed.cells[master]
    patched_pins = patched.netlist.instances[patched_gate[0]][1]
    patched_nets = [patched.netlist.net(patched_pins[pin]) for pin in cell.inputs]
    unused = list(range(len(patched_nets)))
    order = [None] * len(cell.inputs)
    for index, pin in enumerate(cell.inputs):
        value = key(routed.values[routed.netlist.net(routed_pins[pin])])
        for candidate in unused:
            if key(patched.values[patched_nets[candidate]]) == value:
                order[index] = candidate
                unused.remove(candidate)
                break
    for index in range(len(order)):
        if order[index] is None:
            order[index] = unused.pop(0)
    values = {pin: patched.values[patched_nets[order[index]]] for index, pin in enumerate(cell.inputs)}
    result = eval(python_expression(cell.outputs[routed_gate[1]]), {"v": values, "ONES": ONES, "ZERO": np.uint64(0)})
    target = patched.values[patched.netlist.net(patched_pins[patched_gate[1]])]
    if key(np.asarray(result, np.uint64)) != key(target):
        order = list(range(len(cell.inputs)))
    moves = []
    for index, pin in enumerate(cell.inputs):
        new_net = patched_nets[order[index]]
        if key(routed.values[routed.netlist.net(routed_pins[pin])]) != key(patched.values[new_net]):
            moves.append((pin, new_net))
    return moves


def normalize(function):
    return "".join(function.split())


def routed_depth(model, net):
    depth = 0
    seen = set()
    while net in model.driver and depth < 50:
        name, _ = model.driver[net]
        master, pins = model.netlist.instances[name]
        if model.is_source(name) or not master.startswith(("BUF", "HB")):
            break
        source = model.netlist.net(pins.get("A", ""))
        if source in seen:
            break
        seen.add(source)
        net = source
        depth += 1
    return depth


def sweep(netlist, cells):
    removed = []
    while True:
        used = set(netlist.net(port) for port in netlist.outputs)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is None or pin not in cell.outputs:
                    used.add(netlist.net(net))
        dead = []
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None or cell.state is not None or cell.gate or cell.latch:
                continue
            outputs = [netlist.net(pins[pin]) for pin in cell.outputs if pin in pins]
            if outputs and not any(net in used for net in outputs):
                dead.append(name)
        if not dead:
            return removed
        for name in dead:
            del netlist.instances[name]
        removed.extend(sorted(dead))


if __name__ == "__main__":
    main()
