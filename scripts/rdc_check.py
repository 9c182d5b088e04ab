#!/usr/bin/env python3
# ==============================================================================
# rdc_check.py: registers sampling another reset domain's asynchronous clear
# ==============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
         "$aldff", "$aldffe", "$dlatch", "$adlatch"}
ASYNC_PINS = {"ARST", "SET", "CLR", "AD", "ALOAD"}
CLOCK_PINS = {"CLK", "EN"}


def fail(message):
    print(f"RDC ERROR: {message}")
    sys.exit(2)


# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

def cell_stubs(paths, output):
    """Port declarations of every module of the kit's models, as empty modules."""
    count = 0
    with open(output, "w") as stub:
        for path in paths:
            text = open(path).read()
            for block in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
                declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", block.group(3), re.M)
                if not declarations:
                    continue
                stub.write(f"(* blackbox *)\nmodule {block.group(1)} ({block.group(2)});\n")
                for line in declarations:
                    stub.write(f"    {line.strip()}\n")
                stub.write("endmodule\n\n")
                count += 1
    if paths and count == 0:
        fail("no module found in the kit's models")


def elaborate(files, top, stubs, work):
    script = os.path.join(work, "elaborate.ys")
    netlist = os.path.join(work, f"{top}.json")
    with open(script, "w") as out:
        out.write(f"read_slang {' '.join(files)} {stubs} --top {top}\n")
        out.write(f"hierarchy -top {top}\n")
        out.write("proc\nflatten\nmemory\nopt_clean\n")
        out.write(f"write_json {netlist}\n")
    log = os.path.join(work, "elaborate.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(f"elaboration failed, see {log}")
    return netlist


# ------------------------------------------------------------------------------
# Netlist graph
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top, held, gates):
        design = json.load(open(path))
        if top not in design["modules"]:
            fail(f"no module {top} in {path}")
        module = design["modules"][top]
        self.port_of = {}
        self.held = set()
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.port_of[bit] = name
                    if name in held:
                        self.held.add(bit)
        for name in held:
            if name not in module["ports"]:
                fail(f"held input {name} is not a port of {top}")

        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                hidden = name.startswith("$") or net.get("hide_name", 0)
                known = self.names.get(bit)
                if known is None or (known[0] and not hidden) or (known[0] == hidden and len(label) < len(known[1])):
                    self.names[bit] = (hidden, label)

        self.driver = {}
        self.flops = {}
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin)
            if cell["type"] in FLOPS:
                self.flops[name] = cell
        self.cells = module["cells"]
        self.gates = gates

    def combinational(self, name):
        kind = self.cells[name]["type"]
        return kind.startswith("$") or any(fnmatch.fnmatchcase(kind, pattern) for pattern in self.gates)

    def label(self, bit):
        return self.names.get(bit, (True, f"net {bit}"))[1]

    def flop_name(self, name):
        cell = self.flops[name]
        bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
        labels = sorted({re.sub(r"\[\d+\]$", "", self.label(bit)) for bit in bits},
                        key=lambda label: (-label.count("."), len(label), label))
        return labels[0] if labels else name

    def inputs(self, name, bit_pin):
        """Bits that a combinational output depends on, with held selects applied."""
        cell = self.cells[name]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        if cell["type"] == "$mux":
            select = [bit for bit in connections["S"] if isinstance(bit, int)]
            if select and all(bit in self.held for bit in select):
                return [bit for bit in connections["A"] if isinstance(bit, int)]
        bits = []
        for pin, pin_bits in connections.items():
            if directions.get(pin) == "input":
                bits.extend(bit for bit in pin_bits if isinstance(bit, int))
        return bits


# ------------------------------------------------------------------------------
# Reset sets
# ------------------------------------------------------------------------------

class Analysis:
    def __init__(self, netlist, resets):
        self.netlist = netlist
        self.resets = set(resets)
        self.flop_resets = {}
        self.bit_memo = {}

    def cone(self, start, at_flop):
        """Union over the combinational fan-in of start of at_flop(flop name)."""
        result = set()
        stack = [bit for bit in start if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.bit_memo:
                result |= self.bit_memo[bit]
                continue
            if bit in self.netlist.held:
                continue
            if bit in self.netlist.port_of:
                port = self.netlist.port_of[bit]
                if port in self.resets:
                    result.add(port)
                continue
            source = self.netlist.driver.get(bit)
            if source is None:
                continue
            name, pin = source
            if name in self.netlist.flops:
                result |= at_flop(name)
                continue
            if self.netlist.combinational(name):
                stack.extend(self.netlist.inputs(name, pin))
        return result

    def async_resets(self, name):
        """Reset ports that can change this flop's output between its clock edges."""
        if name in self.flop_resets:
            return self.flop_resets[name]
        self.flop_resets[name] = set()
        cell = self.netlist.flops[name]
        bits = []
        for pin in ASYNC_PINS:
            bits.extend(cell["connections"].get(pin, []))
        self.flop_resets[name] = self.cone(bits, self.async_resets)
        return self.flop_resets[name]

    def clock_ports(self, name):
        """Clock ports that reach this flop's clock pin."""
        ports = set()
        stack = [bit for bit in self.netlist.flops[name]["connections"].get("CLK", []) if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit in self.netlist.held:
                continue
            seen.add(bit)
            if bit in self.netlist.port_of:
                ports.add(self.netlist.port_of[bit])
                continue
            source = self.netlist.driver.get(bit)
            if source and source[0] not in self.netlist.flops and self.netlist.combinational(source[0]):
                stack.extend(self.netlist.inputs(*source))
        return ports

    def sampled(self, name):
        cell = self.netlist.flops[name]
        bits = []
        for pin, pin_bits in cell["connections"].items():
            if pin not in ASYNC_PINS and pin not in CLOCK_PINS and pin != "Q":
                bits.extend(pin_bits)
        return bits

    def sources(self, name, extra):
        """Flops in the fan-in of name's data whose clear includes a reset of extra."""
        found = set()
        stack = [bit for bit in self.sampled(name) if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit in self.netlist.held:
                continue
            seen.add(bit)
            source = self.netlist.driver.get(bit)
            if source is None:
                continue
            cell, pin = source
            if cell in self.netlist.flops:
                if self.async_resets(cell) & extra:
                    found.add(self.netlist.flop_name(cell))
                continue
            if self.netlist.combinational(cell):
                stack.extend(self.netlist.inputs(cell, pin))
        return sorted(found)


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="reset-domain crossing check on the elaborated RTL")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--work", required=True, help="folder for the elaborated netlist and logs")
    parser.add_argument("--models", nargs="*", default=[], help="kit cell and macro models, taken as black boxes")
    parser.add_argument("--gates", nargs="*", default=[], help="black boxes whose outputs follow every input (patterns)")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0 (functional mode)")
    parser.add_argument("--sync", nargs="*", default=[], help="first stages of synchronisers (patterns)")
    parser.add_argument("--domains", nargs="*", default=[], help="CLOCK=RESET pairs of each clock's own reset")
    parser.add_argument("--root", default=".", help="folder that the design's paths start from")
    args = parser.parse_args()

    domains = dict(pair.split("=", 1) for pair in args.domains)
    design = json.load(open(args.design))
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    files = [os.path.join(args.root, name) for name in design["files"]]
    for name in files + args.models:
        if not os.path.exists(name):
            fail(f"missing source {name}")
    os.makedirs(args.work, exist_ok=True)
    stubs = os.path.join(args.work, "kit_stubs.v")
    cell_stubs(args.models, stubs)
    netlist = Netlist(elaborate(files, design["top"], stubs, args.work), design["top"], set(args.hold),
                      args.gates)
    analysis = Analysis(netlist, resets)

    cleared = 0
    checked = 0
    violations = []
    for name in sorted(netlist.flops):
        own = set(analysis.async_resets(name))
        cleared += bool(own)
        clocks = analysis.clock_ports(name)
        unmapped = clocks - set(domains)
        if unmapped:
            fail(f"{netlist.flop_name(name)} is clocked by {', '.join(sorted(unmapped))}, which has no domain")
        own |= {domains[clock] for clock in clocks}
        label = netlist.flop_name(name)
        if any(fnmatch.fnmatchcase(label, pattern) for pattern in args.sync):
            continue
        checked += 1
        reaching = analysis.cone(analysis.sampled(name), analysis.async_resets)
        extra = (reaching & set(resets)) - own
        if extra:
            violations.append((label, sorted(own), sorted(extra), analysis.sources(name, extra)))

    merged = {}
    for label, own, extra, sources in violations:
        entry = merged.setdefault(label, [set(own), set(extra), set()])
        entry[1] |= set(extra)
        entry[2] |= set(sources)
    violations = [(label, sorted(own), sorted(extra), sorted(sources)) for label, (own, extra, sources) in merged.items()]
    for label, own, extra, sources in sorted(violations):
        own_text = ", ".join(own) if own else "no reset"
        print(f"RDC VIOLATION: {label} ({own_text}) samples {', '.join(sources)}, "
              f"cleared asynchronously by {', '.join(extra)}")
    summary = f"{checked} registers checked, {cleared} cleared asynchronously, resets {', '.join(resets)}"
    if violations:
        print(f"RDC FAIL: {len(violations)} registers sample another reset domain's clear; {summary}")
        return 1
    if cleared == 0:
        fail("no register with an asynchronous clear was found")
    print(f"RDC PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
