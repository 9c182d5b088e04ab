#!/usr/bin/env python3
# ==============================================================================
# eco_pivots.py: existing nets that an ECO patch reads, checked
# ==============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netsim import Netlist, random_values  # noqa: E402

PATTERNS = 4096
SEED = 1


# ------------------------------------------------------------------------------
# Netlists as single-bit gates
# ------------------------------------------------------------------------------

def flatten(work, name, reads, libs, boxes):
    """Write NAME.json: the design flattened to gates, with the kit's cells as logic."""
    script = os.path.join(work, f"{name}.ys")
    with open(script, "w") as handle:
        handle.write(reads)
        handle.write(f"read_liberty -ignore_miss_func {libs}\n")
        for box in boxes:
            handle.write(f"read_liberty -lib {box}\n")
        handle.write("hierarchy -top tru_top\nproc\nflatten\nmemory_map\ntechmap\n")
        handle.write(f"write_json {os.path.join(work, name + '.json')}\n")
    log = os.path.join(work, f"{name}.log")
    result = subprocess.run(["yosys", "-q", "-l", log, script], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed on {name}: see {log}")
    return os.path.join(work, name + ".json")


def stubs(work, cells, libs, boxes):
    """Empty modules for the kit's cells and the macros that the RTL instantiates."""
    path = os.path.join(work, "stubs.v")
    script = os.path.join(work, "stubs.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {libs}\n")
        for box in boxes:
            handle.write(f"read_liberty -lib {box}\n")
        handle.write(f"write_verilog -blackboxes {os.path.join(work, 'all_stubs.v')}\n")
    subprocess.run(["yosys", "-q", script], check=True, capture_output=True)
    text = open(os.path.join(work, "all_stubs.v")).read()
    modules = re.findall(r"module (\w+)\(.*?endmodule", text, re.S)
    keep = [m.group(0) for m in re.finditer(r"module (\w+)\(.*?endmodule", text, re.S)
            if m.group(1) in cells or not m.group(1).startswith("sg13g2_")]
    if len(keep) < len(cells):
        raise RuntimeError(f"stubs: {len(keep)} modules of {len(modules)} kept")
    with open(path, "w") as handle:
        handle.write("\n".join(keep) + "\n")
    return path


def boxed(stub):
    """Options that keep the stub modules as black boxes in the RTL's elaboration."""
    names = re.findall(r"^module (\w+)", open(stub).read(), re.M)
    return " ".join(f"--blackboxed-module {name}" for name in names if not name.startswith("sg13g2_"))


# ------------------------------------------------------------------------------
# Expressions
# ------------------------------------------------------------------------------

class Scope:
    """Names of one RTL scope as simulated values, for the pivot expressions."""

    def __init__(self, new, values, scope, mask):
        self.new = new
        self.values = values
        self.scope = scope
        self.mask = mask

    def bit(self, name):
        label = f"{self.scope}.{name}"
        if label in self.values:
            return self.values[label]
        if label in self.new.bits:
            return self.new.value_of(label)
        raise KeyError(f"{label} is neither a register nor a net of the patched RTL")

    def vector(self, name):
        bits = []
        while True:
            label = f"{name}[{len(bits)}]"
            try:
                bits.append(self.bit(label))
            except KeyError:
                break
        if not bits:
            raise KeyError(f"{self.scope}.{name} has no bits")
        return bits

    def namespace(self, expression):
        mask = self.mask
        space = {
            "lt": lambda a, b: self.less(a, b),
            "equal": lambda v, hi, lo, value: self.equal(v, hi, lo, value),
            "same": lambda a, b: self.same(a, b),
        }
        for name in set(re.findall(r"[A-Za-z_]\w*", expression)) - set(space):
            try:
                space[name] = self.bit(name)
            except KeyError:
                space[name] = name
        return space

    def less(self, a, b):
        a, b = self.vector(a), self.vector(b)
        mask = self.mask
        less, same = 0, mask
        for x, y in zip(reversed(a), reversed(b)):
            less |= same & ~x & y
            same &= ~(x ^ y) & mask
        return less & mask

    def same(self, a, b):
        result = self.mask
        for x, y in zip(self.vector(a), self.vector(b)):
            result &= ~(x ^ y) & self.mask
        return result

    def equal(self, name, high, low, value):
        bits = self.vector(name)
        result = self.mask
        for index in range(low, high + 1):
            wanted = (value >> (index - low)) & 1
            result &= bits[index] if wanted else ~bits[index] & self.mask
        return result


def evaluate(expression, scope):
    """An expression of & | ~ ^ and parentheses over one scope's names.

    Python's integers take ~ as an infinite two's complement, so the mask at
    the end gives the bitwise result."""
    space = scope.namespace(expression)
    return eval(expression, {"__builtins__": {}}, space) & scope.mask


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def address_rule(source, width, name):
    return source.getrandbits(width)


def main():
    parser = argparse.ArgumentParser(description="Check an ECO's pivot nets against the patched RTL.")
    parser.add_argument("--map", required=True)
    parser.add_argument("--netlist", required=True, help="the start layout's netlist")
    parser.add_argument("--rtl", nargs="+", required=True, help="the patched RTL of the level, macros left out")
    parser.add_argument("--lib", required=True, help="the kit's cell Liberty")
    parser.add_argument("--box", nargs="*", default=[], help="Liberty of macros and partitions")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    mapping = tomllib.load(open(args.map, "rb"))
    cells = sorted(set(re.findall(r"\b(sg13g2_\w+)\s+\w+\s*\(", " ".join(open(f).read() for f in args.rtl))))
    stub = stubs(args.work, cells, args.lib, args.box)
    old = Netlist(flatten(args.work, "start", f"read_verilog {args.netlist}\n", args.lib, args.box), "tru_top")
    reads = (f"read_slang --empty-blackboxes {boxed(stub)} --top tru_top {stub} {' '.join(args.rtl)}\n"
             f"delete {' '.join(cells)}\n")
    new = Netlist(flatten(args.work, "patched", reads, args.lib, []), "tru_top")
    new.prefer(old.variables())

    # Address registers take short addresses most of the time, so that
    # decodes of single registers are seen often
    mask = (1 << PATTERNS) - 1
    source = random.Random(SEED)
    tops = [source.randint(0, 16) for _ in range(PATTERNS)]

    def short_address(rng, width, name):
        index = int(re.search(r"\[(\d+)\]$", name).group(1))
        value = rng.getrandbits(width)
        for pattern, top in enumerate(tops):
            if index >= top and index >= 3:
                value &= ~(1 << pattern)
        return value

    rules = [(r"^(scan_en|test_mode)$", lambda rng, width, name: 0),
             (r"acc_addr\[\d+\]$", short_address)]
    values = random_values(old.variables() | new.variables(), PATTERNS, SEED, rules)

    # Vectors that the design compares are made equal in a quarter of the
    # states and one count apart in an eighth, since random 48-bit values
    # never meet
    for first, second in mapping.get("equal", []):
        same = source.getrandbits(PATTERNS) & source.getrandbits(PATTERNS)
        near = source.getrandbits(PATTERNS) & source.getrandbits(PATTERNS) & source.getrandbits(PATTERNS) & ~same
        index = 0
        while f"{first}[{index}]" in values and f"{second}[{index}]" in values:
            a, b = f"{first}[{index}]", f"{second}[{index}]"
            values[a] = (values[a] & ~(same | near)) | (values[b] & (same | near))
            if index == 0:
                values[a] ^= near
            index += 1
        if index == 0:
            raise RuntimeError(f"equal: {first} or {second} is no register vector of both netlists")

    old.simulate(values, PATTERNS)
    new.simulate(values, PATTERNS)
    named = {}
    for bit, name in new.free.items():
        named[name] = new.result[bit]

    failed = 0
    lines = [f"{'Port':<16} {'Net':<12} {'Ones':>6}  Result", ""]
    for port, pivot in mapping["pivots"].items():
        scope = Scope(new, named, pivot["scope"], mask)
        try:
            wanted = evaluate(pivot["is"], scope)
        except (KeyError, NameError, TypeError) as error:
            lines.append(f"{port:<16} {pivot['net']:<12} {'-':>6}  FAIL: {error}")
            failed += 1
            continue
        if pivot["net"] not in old.bits:
            lines.append(f"{port:<16} {pivot['net']:<12} {'-':>6}  FAIL: no such net in the start netlist")
            failed += 1
            continue
        seen = old.value_of(pivot["net"])
        ones = bin(wanted).count("1")
        differ = bin(seen ^ wanted).count("1")
        if differ or ones in (0, PATTERNS):
            reason = f"differs in {differ} of {PATTERNS} states" if differ else "never changes in the random states"
            lines.append(f"{port:<16} {pivot['net']:<12} {ones:>6}  FAIL: {reason}")
            failed += 1
        else:
            lines.append(f"{port:<16} {pivot['net']:<12} {ones:>6}  equal in {PATTERNS} states")
        for name, expression in pivot.get("seen", {}).items():
            try:
                count = bin(evaluate(expression, scope)).count("1")
            except (KeyError, NameError, TypeError) as error:
                lines.append(f"{'':<16} {name}: FAIL: {error}")
                failed += 1
                continue
            lines.append(f"{'':<16} {'':<12} {count:>6}  states with {name}")
            if count == 0:
                lines.append(f"{'':<16} FAIL: no state with {name}")
                failed += 1

    for port, register in mapping.get("registers", {}).items():
        for name in (register if isinstance(register, list) else [register]):
            if name not in old.variables():
                lines.append(f"{port:<16} {name}: FAIL: no such register in the start netlist")
                failed += 1

    lines.append("")
    lines.append(f"PIVOTS {'FAIL' if failed else 'PASS'}: {len(mapping['pivots'])} pivots, {failed} failed")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
