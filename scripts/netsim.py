# ==============================================================================
# netsim.py: bit-parallel random simulation of a flattened netlist
# ==============================================================================

import json
import random
import re

GATES = {"$_AND_", "$_OR_", "$_NOT_", "$_XOR_", "$_XNOR_", "$_MUX_", "$_NAND_", "$_NOR_",
         "$_ANDNOT_", "$_ORNOT_", "$_BUF_"}
STATE = re.compile(r"^\$_(ALDFF|DFF|DFFE|SDFF|DFFSR|DLATCH|ADFF|SDFFE|ALDFFE)")


class Netlist:
    """A flattened single-module design from a JSON netlist, gates of one bit."""

    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.driver = {}
        self.free = {}
        self.names = {}
        self.bits = {}

        # Public names of every bit, shortest first
        for name, net in module["netnames"].items():
            public = not name.startswith("$")
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if width == 1 else f"{name}[{index + net.get('offset', 0)}]"
                self.bits.setdefault(label, bit)
                if public:
                    self.names.setdefault(bit, []).append(label)
        for labels in self.names.values():
            labels.sort(key=lambda label: (len(label), label))

        for port, info in module["ports"].items():
            if info["direction"] == "input":
                width = len(info["bits"])
                for index, bit in enumerate(info["bits"]):
                    if not isinstance(bit, str):
                        self.free[bit] = port if width == 1 else f"{port}[{index}]"

        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            conn = cell["connections"]
            if kind in GATES:
                output = conn["Y"][0]
                self.driver[output] = (kind, {pin: conn[pin][0] for pin in conn if pin != "Y"})
            elif STATE.match(kind):
                self.free[conn["Q"][0]] = self.register_name(cell_name, conn["Q"][0])
            elif kind == "$scopeinfo":
                continue
            else:
                directions = cell.get("port_directions", {})
                for pin, bits in conn.items():
                    if directions.get(pin) != "output":
                        continue
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            label = f"{cell_name}/{pin}" if len(bits) == 1 else f"{cell_name}/{pin}[{index}]"
                            self.free[bit] = label

    def variables(self):
        """Names of the free variables, inversion marks removed."""
        return {name[:-2] if name.endswith("#N") else name for name in self.free.values()}

    def prefer(self, known):
        """Rename free variables to names that another netlist uses for them."""
        for bit, name in list(self.free.items()):
            if name in known:
                continue
            for label in self.names.get(bit, []):
                if label in known:
                    self.free[bit] = label
                    break

    def register_name(self, cell_name, q_bit):
        """Register name from a mapped flop's instance, or from the RTL's Q wire."""
        match = re.match(r"^\$flatten\\(.*?)\$_(DFFE?)_([NP][NP][01]?)[NP]?_\.\$auto", cell_name)
        if match:
            inverted = any(label.endswith(".IQN") for label in self.names.get(q_bit, []))
            # A register that resets to 1 is kept inverted in a flop that resets to 0
            if match.group(3).endswith("1"):
                inverted = not inverted
            return match.group(1) + ("#N" if inverted else "")
        for label in self.names.get(q_bit, []):
            return label
        return cell_name

    def simulate(self, values, width):
        """values: free variable name -> int of width bits. Returns bit -> int."""
        mask = (1 << width) - 1
        known = {"0": 0, "1": mask, "x": 0, "z": 0}
        result = {}
        for bit, name in self.free.items():
            if name.endswith("#N"):
                result[bit] = ~values.get(name[:-2], 0) & mask
            else:
                result[bit] = values.get(name, 0)
        self.mask = mask
        self.result = result
        self.known = known
        return result

    def value(self, bit):
        """Value of one bit, evaluating its cone on demand."""
        if isinstance(bit, str):
            return self.known[bit]
        result = self.result
        if bit in result:
            return result[bit]
        mask = self.mask
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in result:
                stack.pop()
                continue
            if top not in self.driver:
                result[top] = 0
                stack.pop()
                continue
            kind, pins = self.driver[top]
            pending = [b for b in pins.values() if not isinstance(b, str) and b not in result]
            if pending:
                stack.extend(pending)
                continue
            get = lambda pin: self.known[pins[pin]] if isinstance(pins[pin], str) else result[pins[pin]]
            if kind == "$_AND_":
                out = get("A") & get("B")
            elif kind == "$_OR_":
                out = get("A") | get("B")
            elif kind == "$_NOT_":
                out = ~get("A") & mask
            elif kind == "$_XOR_":
                out = get("A") ^ get("B")
            elif kind == "$_XNOR_":
                out = ~(get("A") ^ get("B")) & mask
            elif kind == "$_NAND_":
                out = ~(get("A") & get("B")) & mask
            elif kind == "$_NOR_":
                out = ~(get("A") | get("B")) & mask
            elif kind == "$_ANDNOT_":
                out = get("A") & ~get("B") & mask
            elif kind == "$_ORNOT_":
                out = (get("A") | ~get("B")) & mask
            elif kind == "$_BUF_":
                out = get("A")
            else:
                select = get("S")
                out = (get("B") & select) | (get("A") & ~select & mask)
            result[top] = out
            stack.pop()
        return result[bit]

    def value_of(self, label):
        return self.value(self.bits[label])

    def all_values(self):
        """Values of every named bit."""
        return {bit: self.value(bit) for bit in self.names}


def random_values(names, width, seed, rules):
    """Random patterns; rules maps a regular expression to a function of the random source."""
    source = random.Random(seed)
    values = {}
    for name in sorted(names):
        for pattern, maker in rules:
            if re.search(pattern, name):
                values[name] = maker(source, width, name)
                break
        else:
            values[name] = source.getrandbits(width)
    return values
