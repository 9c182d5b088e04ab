#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py: fan-in cones of a functional ECO
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict


def fail(message):
    sys.exit(f"ECO CONES FAIL: {message}")


# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

def group_end(text, start):
    """Index just past the brace that closes a group opened before start."""
    depth = 1
    index = start
    while depth and index < len(text):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return index


def liberty_cells(paths):
    """Pin directions, clock pins, arcs and constant output of every Liberty cell."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = text[match.end():group_end(text, match.end())]
            pins = {}
            clocks = set()
            functions = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                window = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", window)
                if direction:
                    pins[pin.group(2)] = direction.group(1)
                if re.search(r"\bclock\s*:\s*true", window):
                    clocks.add(pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[pin.end():group_end(body, pin.end())])
                if function and direction and direction.group(1) == "output":
                    functions[pin.group(2)] = function.group(1)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))

            # A timing group without a type is combinational
            combinational = False
            for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
                group = body[arc.end():group_end(body, arc.end())]
                timing_type = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
                if timing_type is None or timing_type.group(1).startswith("combinational"):
                    combinational = True
                    break
            value = None
            if "input" not in pins.values():
                function = re.search(r"function\s*:\s*\"\s*([01])\s*\"", body)
                value = int(function.group(1)) if function else None
            # A timing model of a block has clock pins but no state of its own
            block = bool(re.search(r"\bis_macro_cell\s*:\s*true", body)) or bool(clocks and not sequential)
            cells.setdefault(name, {"pins": pins, "clocks": clocks, "sequential": sequential, "block": block,
                                    "combinational": combinational, "constant": value, "functions": functions})
    return cells


def lef_macros(paths, cells):
    """Blocks by their LEF class, and pin directions that no Liberty cell gave."""
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                if macro not in cells:
                    cells[macro] = {"pins": {}, "clocks": set(), "sequential": False, "combinational": False,
                                    "constant": None, "functions": {}, "block": True, "lef_only": True}
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                cells[macro]["block"] = True
            elif macro and words[0] == "PIN" and cells[macro].get("lef_only"):
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif macro and pin and words[0] == "DIRECTION" and cells[macro].get("lef_only"):
                cells[macro]["pins"][pin] = words[1].lower()
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[{},]")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
        if not header:
            fail(f"{path} holds no module")
        self.top = header.group(1)
        body = text[header.end():text.index("endmodule", header.end())]
        for statement in self.statements(body):
            self.read_statement(statement)
        self.build()

    @staticmethod
    def statements(body):
        statement = []
        for token in re.split(r"(\\\S+|;)", body):
            if token == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token)

    def read_statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        if words[0] in ("input", "output", "inout"):
            rest = words[1].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = width.group(3) if width else rest
            for name in (net_name(item.strip()) for item in names.split(",")):
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = words[0]
                else:
                    self.ports[name] = words[0]
            return
        if words[0] in ("wire", "reg", "supply0", "supply1"):
            return
        if words[0] == "assign":
            fail(f"{self.path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{self.path}: statement not understood: {statement[:80]}")
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", pins):
            depth = 1
            index = pin.end()
            while depth:
                if pins[index] == "(":
                    depth += 1
                elif pins[index] == ")":
                    depth -= 1
                index += 1
            tokens = [token for token in TOKEN.findall(pins[pin.end():index - 1]) if token not in "{},"]
            if not tokens:
                continue
            if len(tokens) == 1:
                connections[pin.group(1)] = net_name(tokens[0])
            else:
                for bit, token in enumerate(reversed(tokens)):
                    connections[f"{pin.group(1)}[{bit}]"] = net_name(token)
        self.instances[name] = (master, connections)

    def build(self):
        self.loads = defaultdict(list)
        self.driver = {}
        self.cells = None

    def index(self, cells):
        self.cells = cells
        for name, (master, connections) in self.instances.items():
            if master not in cells:
                fail(f"{self.path}: {name} is a {master}, which no Liberty or LEF view holds")
            for pin, net in connections.items():
                if net.startswith(("1'", "0'")) or re.match(r"\d+'", net):
                    continue
                direction = self.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        pins = self.cells[master]["pins"]
        base = re.sub(r"\[\d+\]$", "", pin)
        if pin in pins:
            return pins[pin]
        if base in pins:
            return pins[base]
        fail(f"{self.path}: {master} has no pin {pin}")

    def kind(self, name):
        """gate, register, constant, passive (no output), or macro: a block or
        any other cell without a combinational arc, which bounds every cone."""
        master = self.instances[name][0]
        view = self.cells[master]
        if view.get("block"):
            return "macro"
        if view["sequential"]:
            return "register"
        if view["constant"] is not None:
            return "constant"
        if "output" not in view["pins"].values():
            return "passive"
        if not view["combinational"]:
            return "macro"
        return "gate"

    def registers(self):
        return {base_name(name): name for name in self.instances if self.kind(name) == "register"}


def base_name(instance):
    """A register's RTL name, without the suffix that synthesis gives its type."""
    return instance.split("$", 1)[0]


def constant(net):
    match = re.match(r"\d+'[bhd](\w+)$", net)
    return None if not match else int(match.group(1), 2 if "'b" in net else 16)


# ------------------------------------------------------------------------------
# Matching the patched logic to the start database
# ------------------------------------------------------------------------------

BUFFER = re.compile(r"sg13g2_buf_\d+$")
DELAY = re.compile(r"sg13g2_dlygate\w+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SYMMETRIC = re.compile(r"sg13g2_(nand|nor|and|or|xor|xnor)\d_\d+$")

# And-or cells whose inputs swap within a term, and whose two-input terms
# swap with each other
TERMS = {
    "sg13g2_a21o":   [("A1", "A2")],
    "sg13g2_a21oi":  [("A1", "A2")],
    "sg13g2_o21ai":  [("A1", "A2")],
    "sg13g2_a22oi":  [("A1", "A2"), ("B1", "B2")],
    "sg13g2_a221oi": [("A1", "A2"), ("B1", "B2")],
}


def family(master):
    """A cell's function, whatever its drive strength."""
    return re.sub(r"_\d+$", "", master)


class StartIndex:
    """The start netlist's gates by function and input signals, buffers seen through."""

    def __init__(self, start):
        self.start = start
        self.roots = {}
        self.gates = {}
        for name, (master, connections) in start.instances.items():
            if start.kind(name) != "gate" or BUFFER.match(master) or DELAY.match(master):
                continue
            outputs = [net for pin, net in connections.items() if start.direction(master, pin) == "output"]
            if len(outputs) != 1:
                continue
            key = self.key(master, {pin: self.root(net) for pin, net in connections.items()
                                    if start.direction(master, pin) == "input"})
            self.gates.setdefault(key, outputs[0])

    def root(self, net):
        """The net at the head of a net's buffer tree."""
        if net in self.roots:
            return self.roots[net]
        head = net
        seen = set()
        while head in self.start.driver and head not in seen:
            seen.add(head)
            name, _ = self.start.driver[head]
            master, connections = self.start.instances[name]
            # Hold repair's delay cells carry the signal as a buffer does
            if BUFFER.match(master) or DELAY.match(master):
                head = connections["A"]
                continue
            # Repair's inverter pairs carry the signal as a buffer does
            inner = connections.get("A")
            if not INVERTER.match(master) or inner not in self.start.driver:
                break
            name, _ = self.start.driver[inner]
            master, connections = self.start.instances[name]
            if not INVERTER.match(master):
                break
            head = connections["A"]
        self.roots[net] = head
        return head

    def tree(self, root):
        """Nets that carry a root net's signal through buffers and inverter pairs."""
        nets = [root]
        queue = [root]
        while queue:
            net = queue.pop()
            for name, pin in self.start.loads.get(net, []):
                master, connections = self.start.instances[name]
                if BUFFER.match(master):
                    nets.append(connections["X"])
                    queue.append(connections["X"])
                elif INVERTER.match(master):
                    for inner_name, _ in self.start.loads.get(connections["Y"], []):
                        inner_master, inner = self.start.instances[inner_name]
                        if INVERTER.match(inner_master):
                            nets.append(inner["Y"])
                            queue.append(inner["Y"])
        return nets

    def room(self, root, limit):
        """Loads that a root's tree can take below the fanout limit."""
        total = 0
        for net in self.tree(root):
            loads = sum(1 for name, _ in self.start.loads.get(net, [])
                        if "antenna" not in self.start.instances[name][0])
            loads += 1 if self.start.ports.get(net) == "output" else 0
            total += max(0, limit - loads)
        return total

    @staticmethod
    def key(master, inputs):
        if SYMMETRIC.match(master):
            return (family(master), tuple(sorted(inputs.values())))
        terms = TERMS.get(family(master))
        if terms:
            grouped = {pin for term in terms for pin in term}
            swapped = tuple(sorted(tuple(sorted(str(inputs.get(pin)) for pin in term)) for term in terms))
            rest = tuple(sorted((pin, net) for pin, net in inputs.items() if pin not in grouped))
            return (family(master), swapped, rest)
        return (family(master), tuple(sorted(inputs.items())))


def match_nets(patched, start, index, start_registers, substitute=None):
    """Patched cone nets that an existing start net already carries. With
    substitute, a patched register's output stands for another register's."""
    mapped = {}
    substitute = substitute or {}

    def lookup(net):
        if net in mapped:
            return mapped[net]
        mapped[net] = None
        edge = boundary(patched, net)
        result = None
        if edge:
            kind, source = edge
            source = substitute.get(source, source) if kind == "reg" else source
            if kind == "reg" and source in start_registers:
                result = index.root(start_output(start, start_registers[source]))
            elif kind == "port":
                result = source if source in start.loads or source in start.driver else None
            elif kind == "macro":
                instance, pin = source.split("/", 1)
                if instance in start.instances:
                    result = start.instances[instance][1].get(pin)
                    result = index.root(result) if result else None
        elif BUFFER.match(patched.instances[patched.driver[net][0]][0]) or \
                DELAY.match(patched.instances[patched.driver[net][0]][0]):
            result = lookup(patched.instances[patched.driver[net][0]][1]["A"])
        else:
            gate, _ = patched.driver[net]
            master, connections = patched.instances[gate]
            inputs = {}
            for pin, source in connections.items():
                if patched.direction(master, pin) == "input":
                    inputs[pin] = lookup(source)
                    if inputs[pin] is None:
                        break
            else:
                hit = index.gates.get(index.key(master, inputs))
                result = index.root(hit) if hit else None
        mapped[net] = result
        return result

    return lookup


# ------------------------------------------------------------------------------
# Cone functions
# ------------------------------------------------------------------------------

def cone_verilog(netlist, net, edge_name, prefix, lines, inputs):
    """Assignments for the logic behind a net back to its cone's edges, from
    the cells' Liberty functions; returns the net's signal."""
    signals = {}

    def signal(net):
        if net in signals:
            return signals[net]
        value = constant(net)
        edge = ("const", str(value)) if value is not None else boundary(netlist, net)
        if edge and edge[0] == "const":
            result = f"1'b{edge[1]}"
        elif edge:
            key = edge_name(edge)
            inputs.setdefault(key, f"in{len(inputs)}")
            result = inputs[key]
        else:
            gate, pin = netlist.driver[net]
            master, connections = netlist.instances[gate]
            function = netlist.cells[master]["functions"].get(pin)
            if function is None:
                fail(f"{master} has no function for pin {pin}")
            function = function.replace("!", "~").replace("*", "&").replace("+", "|")
            result = f"{prefix}{len(signals)}"
            signals[net] = result
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: signal(connections[match.group(0)]), function)
            lines.append(f"  assign {result} = {expression};")
        signals[net] = result
        return result

    return signal(net)


def same_function(patched, start, patched_net, start_net, substitute):
    """Proves that a patched net, a substituted register read as the old one,
    computes the start net's function. A proof that does not finish fails."""
    lines = []
    inputs = {}
    renamed = lambda edge: ("reg", substitute.get(edge[1], edge[1])) if edge[0] == "reg" else edge
    left = cone_verilog(patched, patched_net, renamed, "patched_", lines, inputs)
    right = cone_verilog(start, start_net, lambda edge: edge, "start_", lines, inputs)
    wires = [line.split()[1] for line in lines]
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "miter.v")
        with open(path, "w") as out:
            out.write(f"module miter({', '.join(list(inputs.values()) + ['differ'])});\n")
            for name in inputs.values():
                out.write(f"  input {name};\n")
            out.write("  output differ;\n")
            for wire in wires:
                out.write(f"  wire {wire};\n")
            out.write("\n".join(lines) + "\n")
            out.write(f"  assign differ = {left} ^ {right};\nendmodule\n")
        try:
            run = subprocess.run(["yosys", "-p", f"read_verilog {path}; sat -prove differ 0 -timeout 120"],
                                 capture_output=True, text=True, timeout=300)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"the cone proof did not run: {error}")
    if "SUCCESS!" in run.stdout and run.returncode == 0:
        return True
    if "model found: FAIL!" in run.stdout:
        return False
    fail(f"the cone proof of {patched_net} did not finish:\n{run.stdout[-800:]}{run.stderr[-400:]}")


def start_output(start, instance):
    master, connections = start.instances[instance]
    outputs = [net for pin, net in connections.items() if start.direction(master, pin) == "output"]
    if len(outputs) != 1:
        fail(f"start register {instance} has {len(outputs)} outputs")
    return outputs[0]


# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

def functional_pins(netlist, name):
    """Input pins of a register but its clock, in the patched netlist."""
    master, connections = netlist.instances[name]
    view = netlist.cells[master]
    return sorted(pin for pin in connections
                  if netlist.direction(master, pin) == "input" and pin not in view["clocks"])


def boundary(netlist, net):
    """What drives a net at the edge of a cone, or None for a gate inside it."""
    value = constant(net)
    if value is not None:
        return ("const", str(value))
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        kind = netlist.kind(name)
        if kind == "register":
            return ("reg", base_name(name))
        if kind == "macro":
            return ("macro", f"{name}/{pin}")
        if kind == "constant":
            return ("const", str(netlist.cells[netlist.instances[name][0]]["constant"]))
        if kind == "gate":
            return None
        fail(f"{netlist.path}: net {net} is driven by {name}, a {kind} cell")
    if netlist.ports.get(net) == "input":
        return ("port", net)
    fail(f"{netlist.path}: net {net} has no driver")


def cone(netlist, register, cells, reads, lookup=None, pins=None):
    """Gates behind the functional pins of one register, added to cells. With
    lookup, the cone also stops at nets that the start database carries."""
    pins = functional_pins(netlist, register) if pins is None else pins
    stack = [netlist.instances[register][1][pin] for pin in pins]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if lookup and lookup(net) is not None:
            reads.add(("net", lookup(net)))
            continue
        edge = boundary(netlist, net)
        if edge:
            reads.add(edge)
            continue
        gate, _ = netlist.driver[net]
        if gate in cells:
            continue
        if netlist.kind(gate) != "gate":
            fail(f"the cone of {register} would copy {gate}, a {netlist.instances[gate][0]} "
                 f"({netlist.kind(gate)}); only combinational cells are copied")
        cells.add(gate)
        master, connections = netlist.instances[gate]
        for pin, source in connections.items():
            if netlist.direction(master, pin) == "input":
                stack.append(source)


def dead_cells(start, endpoints, removed, read):
    """Start cells that drive nothing once the endpoints' pins are cut, but
    for the drivers of nets that the new cones read."""
    cut = {(name, pin) for name, pin in endpoints}
    loads = {net: [load for load in items if load not in cut] for net, items in start.loads.items()}
    dead = set(removed)
    changed = True
    outputs = defaultdict(list)
    for net, (name, pin) in start.driver.items():
        outputs[name].append(net)

    def live_loads(net):
        live = []
        for name, pin in loads.get(net, []):
            if name in dead:
                continue
            if "antenna" in start.instances[name][0]:
                continue
            live.append((name, pin))
        return live

    while changed:
        changed = False
        for name, (master, connections) in start.instances.items():
            if name in dead or start.kind(name) not in ("gate", "constant"):
                continue
            nets = outputs.get(name, [])
            if not nets:
                continue
            if any(live_loads(net) or start.ports.get(net) == "output" or net in read for net in nets):
                continue
            dead.add(name)
            changed = True
    # Diodes whose net died go with it
    for name, (master, connections) in start.instances.items():
        if "antenna" in master and name not in dead:
            nets = list(connections.values())
            if nets and all(net in start.driver and start.driver[net][0] in dead for net in nets):
                dead.add(name)
    return dead


def reconnect_moves(start, start_registers, substitute, reconnected, changed):
    """Start pins on an old register's output tree to move to the new
    register: those whose fan-out reaches only reconnected registers. A
    buffer whose loads all move is moved whole."""
    moves = []
    reached = set()

    def ends(instance, pin):
        kind = start.kind(instance)
        if kind == "register":
            if pin in ("SCD", "SCE") or pin in start.cells[start.instances[instance][0]]["clocks"]:
                return set()
            return {("reg", base_name(instance))}
        if kind == "passive":
            return set()
        if kind != "gate":
            return {("macro", instance)}
        found = set()
        stack = [instance]
        seen = {instance}
        while stack:
            name = stack.pop()
            master, connections = start.instances[name]
            for out_pin, net in connections.items():
                if start.direction(master, out_pin) != "output":
                    continue
                if start.ports.get(net) == "output":
                    found.add(("port", net))
                for load, load_pin in start.loads.get(net, []):
                    load_kind = start.kind(load)
                    if load_kind == "gate":
                        if load not in seen:
                            seen.add(load)
                            stack.append(load)
                    elif load_kind == "register":
                        if load_pin not in ("SCD", "SCE"):
                            found.add(("reg", base_name(load)))
                    elif load_kind != "passive":
                        found.add(("macro", load))
        return found

    def visit(net, new):
        for load, pin in start.loads.get(net, []):
            found = ends(load, pin)
            moving = {end for end in found if end[0] == "reg" and end[1] in reconnected}
            keeping = {end for end in found if end not in moving and not (end[0] == "reg" and end[1] in changed)}
            if not moving:
                continue
            if not keeping:
                moves.append((load, pin, new))
                reached.update(end[1] for end in moving)
                continue
            master, connections = start.instances[load]
            if BUFFER.match(master) or DELAY.match(master):
                visit(connections["X"], new)
                continue
            fail(f"{load}/{pin} feeds both reconnected registers ({sorted(moving)[0][1]}) "
                 f"and others ({sorted(keeping)[0][1]}); list one of them with the changed registers")

    for new, old in sorted(substitute.items()):
        visit(start_output(start, start_registers[old]), new)
    for name in sorted(reconnected - reached):
        fail(f"register {name} reads a reconnected register in the patched netlist, "
             f"but no load of the old register reaches it")
    return moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--registers", nargs="*", default=[], help="registers the RTL change touches")
    parser.add_argument("--reconnect", nargs="*", default=[],
                        help="OLD:NEW, registers whose loads in unchanged cones move from OLD to NEW")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--fanout", type=int, default=8, help="loads a net may drive")
    parser.add_argument("--estimate", help="report of the registers and figures to write")
    parser.add_argument("--plan", help="Tcl plan for the layout stage to write")
    arguments = parser.parse_args()

    cells = lef_macros(arguments.lef, liberty_cells(arguments.liberty))
    patched = Netlist(arguments.patched)
    patched.index(cells)
    start = Netlist(arguments.start)
    start.index(cells)

    patched_registers = patched.registers()
    start_registers = start.registers()

    # Registers added, removed and changed
    added = sorted(set(patched_registers) - set(start_registers))
    removed = sorted(set(start_registers) - set(patched_registers))
    listed = set()
    for pattern in arguments.registers:
        # Only * is a wildcard, so that a bit select such as [24] names a bit
        wanted = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        matches = [name for name in patched_registers if wanted.match(name)]
        if not matches:
            fail(f"the listed register {pattern} matches no register of {arguments.patched}")
        listed.update(matches)

    reason = {name: "added" for name in added}
    for name in sorted(listed):
        reason.setdefault(name, "listed")

    # A register whose cone reads an added register changes with it
    added_set = set(added)
    for name in sorted(patched_registers):
        if name in reason:
            continue
        gates, reads = set(), set()
        cone(patched, patched_registers[name], gates, reads)
        if any(kind == "reg" and source in added_set for kind, source in reads):
            reason[name] = "reads an added register"

    # A register whose start cone reads a removed register changes with it
    removed_nets = {}
    for name in removed:
        instance = start_registers[name]
        for pin, net in start.instances[instance][1].items():
            if start.direction(start.instances[instance][0], pin) == "output":
                removed_nets[net] = name
    frontier = list(removed_nets)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for load, pin in start.loads.get(net, []):
            kind = start.kind(load)
            if kind == "register":
                if pin in ("SCD", "SCE"):
                    continue
                register = base_name(load)
                if register in patched_registers:
                    reason.setdefault(register, "reads a removed register")
            elif kind == "passive":
                continue
            elif kind == "macro":
                fail(f"removed register {removed_nets.get(net, net)} reaches macro pin {load}/{pin}")
            else:
                master, connections = start.instances[load]
                for out_pin, out_net in connections.items():
                    if start.direction(master, out_pin) == "output" and out_net not in seen:
                        seen.add(out_net)
                        frontier.append(out_net)
        if start.ports.get(net) == "output":
            fail(f"removed register {removed_nets.get(net, net)} reaches output port {net}")

    # Pins whose signal changes, and the cones behind them. A cone stops at
    # nets that the start database already carries, buffers seen through.
    index = StartIndex(start)
    lookup = match_nets(patched, start, index, start_registers)

    # Registers that read a new register where the start read an old one,
    # with their cones otherwise the same, keep their cones; the old
    # register's loads in those cones move to the new one instead.
    substitute = {}
    for pair in arguments.reconnect:
        old, _, new = pair.partition(":")
        if old not in start_registers or old not in patched_registers:
            fail(f"reconnect {pair}: {old} is not a register of both netlists")
        if new not in added_set:
            fail(f"reconnect {pair}: {new} is not a register that the ECO adds")
        substitute[new] = old
    swapped = match_nets(patched, start, index, start_registers, substitute)
    reconnected = []
    for name in sorted(reason):
        if reason[name] != "reads an added register" or not substitute:
            continue
        instance = start_registers[name]
        same = True
        for pin in functional_pins(patched, patched_registers[name]):
            if pin not in start.instances[instance][1]:
                same = False
                break
            patched_net = patched.instances[patched_registers[name]][1][pin]
            start_net = start.instances[instance][1][pin]
            wanted = swapped(patched_net)
            if wanted is not None and wanted == index.root(start_net):
                continue
            if not same_function(patched, start, patched_net, start_net, substitute):
                same = False
                break
        if same:
            reason[name] = "reconnected"
            reconnected.append(name)
    changed = sorted(name for name in reason if name not in added_set and reason[name] != "reconnected")
    pins = {}
    for name in changed:
        instance = start_registers[name]
        for pin in functional_pins(patched, patched_registers[name]):
            if pin not in start.instances[instance][1]:
                fail(f"{instance} in the start database has no pin {pin}")
            wanted = lookup(patched.instances[patched_registers[name]][1][pin])
            if wanted is None or wanted != index.root(start.instances[instance][1][pin]):
                pins.setdefault(name, []).append(pin)
    unchanged = [name for name in changed if name not in pins]
    changed = [name for name in changed if name in pins]
    moves = reconnect_moves(start, start_registers, substitute, set(reconnected), set(changed) | set(removed))
    if not added and not changed and not removed:
        fail("the patched netlist changes no register of the start database")

    gates, reads = set(), set()
    for name in added:
        cone(patched, patched_registers[name], gates, reads, lookup)
    for name in changed:
        cone(patched, patched_registers[name], gates, reads, lookup, pins[name])
    for kind, source in sorted(reads):
        if kind == "reg" and source not in added_set:
            fail(f"cone input {source} is a register that neither the start database holds nor the ECO adds")

    # Start cells left dead
    endpoints = [(start_registers[name], pin) for name in changed for pin in pins[name]]
    removed_instances = [start_registers[name] for name in removed]
    read = {source for kind, source in reads if kind == "net"}
    dead = dead_cells(start, endpoints, removed_instances, read)

    # Nets with a pin on an added or removed cell
    new_nets = set()
    boundary_nets = set()
    for instance in list(gates) + [patched_registers[name] for name in added]:
        master, connections = patched.instances[instance]
        for pin, net in connections.items():
            if pin in patched.cells[master]["clocks"]:
                continue
            existing = lookup(net) if patched.direction(master, pin) == "input" else None
            if existing is not None:
                boundary_nets.add(existing)
            elif constant(net) is None:
                new_nets.add(net)
    dead_nets = set()
    for name in dead:
        for pin, net in start.instances[name][1].items():
            if constant(net) is None:
                dead_nets.add(net)
    endpoint_nets = {start.instances[instance][1][pin] for instance, pin in endpoints}
    endpoint_nets |= {start.instances[instance][1][pin] for instance, pin, _ in moves}
    clock_leaves = len(added)

    # A start net whose tree is full gets a buffer for every fanout's worth
    # of new loads
    new_loads = defaultdict(int)
    for instance in list(gates) + [patched_registers[name] for name in added]:
        master, connections = patched.instances[instance]
        for pin, net in connections.items():
            if pin not in patched.cells[master]["clocks"] and patched.direction(master, pin) == "input":
                if lookup(net) is not None:
                    new_loads[lookup(net)] += 1
    for name in changed:
        for pin in pins[name]:
            existing = lookup(patched.instances[patched_registers[name]][1][pin])
            if existing is not None:
                new_loads[existing] += 1
    fanout_buffers = 0
    for net, count in new_loads.items():
        short = count - index.room(net, arguments.fanout)
        if short > 0:
            fanout_buffers += -(-short // (arguments.fanout - 1))

    nets_rerouted = len(new_nets | dead_nets | endpoint_nets | boundary_nets) + clock_leaves + fanout_buffers
    constants = 0
    for instance in list(gates) + [patched_registers[name] for name in added]:
        master, connections = patched.instances[instance]
        for pin, net in connections.items():
            if patched.direction(master, pin) != "input" or pin in patched.cells[master]["clocks"]:
                continue
            edge = ("const", net) if constant(net) is not None else boundary(patched, net)
            if edge and edge[0] == "const":
                constants += 1
    cells_added = len(gates) + len(added) + constants + fanout_buffers

    figures = {
        "registers_added": len(added),
        "registers_changed": len(changed),
        "registers_reconnected": len(reconnected),
        "registers_removed": len(removed),
        "cells_added": cells_added,
        "cells_removed": len(dead),
        "nets_rerouted": nets_rerouted,
        "cells_moved": 0,
    }
    if arguments.estimate:
        write_estimate(arguments, patched, start, patched_registers, added, removed, changed, unchanged,
                       reconnected, moves, reason, pins, gates, dead, reads, figures,
                       (new_nets, boundary_nets, endpoint_nets, dead_nets, clock_leaves, fanout_buffers))
    if arguments.plan:
        write_plan(arguments, patched, patched_registers, start_registers, added, removed, changed,
                   pins, gates, lookup, moves)
    print(f"eco cones: {len(added)} registers added, {len(changed)} changed, {len(removed)} removed; "
          f"{cells_added} cells to add, {len(dead)} to remove, {nets_rerouted} nets to route")


def write_estimate(arguments, patched, start, patched_registers, added, removed, changed, unchanged,
                   reconnected, moves, reason, pins, gates, dead, reads, figures, nets):
    new_nets, boundary_nets, endpoint_nets, dead_nets, clock_leaves, fanout_buffers = nets
    masters = defaultdict(int)
    for gate in gates:
        masters[patched.instances[gate][0]] += 1
    with open(arguments.estimate, "w") as out:
        out.write("# ECO estimate from the netlists, before layout\n")
        out.write(f"# patched netlist {arguments.patched}\n# start netlist   {arguments.start}\n\n")
        out.write("# registers\n")
        for name in added:
            out.write(f"register {name:48s} added      {patched.instances[patched_registers[name]][0]}\n")
        for name in changed:
            out.write(f"register {name:48s} changed    {','.join(pins[name])} ({reason[name]})\n")
        for name in removed:
            out.write(f"register {name:48s} removed\n")
        for name in unchanged:
            out.write(f"register {name:48s} unchanged  (listed, its logic is already in the database)\n")
        for name in reconnected:
            out.write(f"register {name:48s} reconnected (its cone differs only by a reconnected register)\n")
        out.write("\n# start pins moved to a new register's output\n")
        for instance, pin, new in moves:
            out.write(f"move {instance}/{pin} to {new}\n")
        out.write("\n# cells of the copied cones\n")
        for master in sorted(masters):
            out.write(f"cone {master:28s} {masters[master]:5d}\n")
        counts = defaultdict(int)
        for kind, _ in reads:
            counts[kind] += 1
        out.write(f"\n# cone inputs: {counts['net']} start nets, {counts['const']} constants\n")
        out.write("\n# start cells left driving nothing\n")
        for name in sorted(dead):
            out.write(f"dead {name} {start.instances[name][0]}\n")
        out.write("\n# figures\n")
        for key, value in figures.items():
            out.write(f"{key:22s} {value}\n")
        out.write(f"# nets_rerouted: {len(new_nets)} new nets, {len(boundary_nets)} start nets read, "
                  f"{len(endpoint_nets)} register inputs, {len(dead_nets)} nets of removed cells "
                  f"(counted once each), {clock_leaves} clock leaves and {fanout_buffers} fanout buffers' nets\n")


def tcl_word(text):
    return "{" + text + "}"


def write_plan(arguments, patched, patched_registers, start_registers, added, removed, changed,
               pins, gates, lookup, moves):
    prefix = arguments.prefix
    outputs = {}
    for name in added:
        outputs[patched_output(patched, patched_registers[name])] = patched_output(patched, patched_registers[name])

    def local(net):
        if net not in outputs:
            outputs[net] = prefix + re.sub(r"[^\w]", "_", net).strip("_")
        return outputs[net]

    def reference(net):
        existing = lookup(net)
        if existing is not None:
            return f"net {tcl_word(existing)}"
        value = constant(net)
        if value is not None:
            return f"const {value}"
        return f"new {tcl_word(local(net))}"

    with open(arguments.plan, "w") as out:
        out.write("# ECO plan from eco_cones.py\n")
        out.write("set eco_added {\n")
        for name in added:
            instance = patched_registers[name]
            master, connections = patched.instances[instance]
            clocks = patched.cells[master]["clocks"]
            clock = [connections[pin] for pin in clocks if pin in connections]
            if len(clock) != 1:
                fail(f"added register {instance} has {len(clock)} clock pins")
            connected = []
            for pin, net in sorted(connections.items()):
                if pin in clocks:
                    continue
                if patched.direction(master, pin) == "output":
                    connected.append(f"{{{pin} new {tcl_word(local(net))}}}")
                else:
                    connected.append(f"{{{pin} {reference(net)}}}")
            sibling = clock_sibling(patched, patched_registers, start_registers, clock[0], name)
            out.write(f"    {{{tcl_word(instance)} {master} {tcl_word(sibling)} {{{' '.join(connected)}}}}}\n")
        out.write("}\n")

        out.write("set eco_gates {\n")
        for gate in sorted(gates):
            master, connections = patched.instances[gate]
            connected = []
            for pin, net in sorted(connections.items()):
                if patched.direction(master, pin) == "output":
                    connected.append(f"{{{pin} new {tcl_word(local(net))}}}")
                else:
                    connected.append(f"{{{pin} {reference(net)}}}")
            name = prefix + re.sub(r"[^\w]", "_", gate).strip("_")
            out.write(f"    {{{tcl_word(name)} {master} {{{' '.join(connected)}}}}}\n")
        out.write("}\n")

        out.write("set eco_changed {\n")
        for name in changed:
            instance = patched_registers[name]
            connected = [f"{{{pin} {reference(patched.instances[instance][1][pin])}}}" for pin in pins[name]]
            out.write(f"    {{{tcl_word(start_registers[name])} {{{' '.join(connected)}}}}}\n")
        out.write("}\n")

        out.write("set eco_moved {\n")
        for instance, pin, new in moves:
            register = patched_registers[new]
            net = patched_output(patched, register)
            out.write(f"    {{{tcl_word(instance)} {pin} {tcl_word(register)} {tcl_word(outputs.get(net, net))}}}\n")
        out.write("}\n")

        out.write("set eco_removed {\n")
        for name in removed:
            out.write(f"    {tcl_word(start_registers[name])}\n")
        out.write("}\n")


def patched_output(patched, instance):
    master, connections = patched.instances[instance]
    outputs = [net for pin, net in connections.items() if patched.direction(master, pin) == "output"]
    if len(outputs) != 1:
        fail(f"register {instance} has {len(outputs)} outputs")
    return outputs[0]


def clock_sibling(patched, patched_registers, start_registers, clock, name):
    """A start register on the same clock net, nearest by name."""
    candidates = []
    for other, instance in patched_registers.items():
        if other not in start_registers or other == name:
            continue
        master, connections = patched.instances[instance]
        if clock in [connections.get(pin) for pin in patched.cells[master]["clocks"]]:
            prefix = 0
            for a, b in zip(other, name):
                if a != b:
                    break
                prefix += 1
            candidates.append((-prefix, other))
    if not candidates:
        fail(f"added register {name}: no start register shares its clock {clock}")
    return start_registers[min(candidates)[1]]


if __name__ == "__main__":
    main()
