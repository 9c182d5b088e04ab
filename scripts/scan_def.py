#!/usr/bin/env python3
# ==============================================================================
# scan_def.py: scan DEF and chain lengths of a final layout
# ==============================================================================

import argparse
import re
import sys

# Cells that pass the scan path on between a port and its first scan
# element, and the inverters that repair may put in pairs
PASSING = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTING = re.compile(r"^sg13g2_inv_")
CHAIN_MAX = 1000


class ScanFault(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_chains(path):
    """Flops of each chain in shift order, by chain number, from a chain report."""
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ScanFault(f"{path} line {number} is not 'chain position flop': {line.rstrip()}")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
    if not chains:
        raise ScanFault(f"{path} holds no chain")
    for chain, flops in chains.items():
        if sorted(position for position, _ in flops) != list(range(len(flops))):
            raise ScanFault(f"{path} chain {chain} has gaps or repeats in its positions")
        chains[chain] = [name for _, name in sorted(flops)]
    return chains


def read_config(path):
    """SCAN_CHAINS and SCAN_PORT_BASE of a level's settings."""
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*(?:export\s+)?(SCAN_CHAINS|SCAN_PORT_BASE)\s*[?:]?=\s*(.*?)\s*$", line.split("#", 1)[0])
            if match:
                values[match.group(1)] = match.group(2)
    if "SCAN_CHAINS" not in values:
        raise ScanFault(f"{path} sets no SCAN_CHAINS")
    clocks = []
    for entry in values["SCAN_CHAINS"].split():
        clock, count = entry.split("=")
        clocks += [clock] * int(count)
    base = int(values.get("SCAN_PORT_BASE", 0))
    return {base + index: clock for index, clock in enumerate(clocks)}


def read_def(path):
    """Design name, component masters by plain name, and the nets' pins."""
    with open(path) as stream:
        text = stream.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        raise ScanFault(f"{path} names no design")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ScanFault(f"{path} has no COMPONENTS")
    components = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        components[name.replace("\\", "")] = (name, master)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ScanFault(f"{path} has no NETS")
    nets = []
    for entry in re.split(r";\s*\n", section.group(1)):
        head = entry.split(" + ", 1)[0]
        pins = [(comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if pins:
            nets.append(pins)
    return design.group(1), components, nets


# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

def first_elements(components, nets, blocks):
    """What each scan input port reaches first: ('block', instance, chain) or
    ('flop', name), through buffers, delay cells and inverter pairs."""
    net_of_pin = {}
    for index, pins in enumerate(nets):
        for pin in pins:
            net_of_pin[pin] = index
    starts = {}
    for index, pins in enumerate(nets):
        for comp, pin in pins:
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if comp == "PIN" and match:
                starts[int(match.group(1))] = index
    found = {}
    for port, net in sorted(starts.items()):
        queue, seen, elements = [(net, False)], set(), []
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for comp, pin in nets[net]:
                if comp == "PIN" or comp not in components:
                    continue
                master = components[comp][1]
                inner = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if (master in blocks and inner) or pin == "SCD":
                    if inverted:
                        raise ScanFault(f"the scan path from scan_in[{port}] into {comp} is inverted")
                    elements.append(("block", comp, int(inner.group(1))) if master in blocks else ("flop", comp))
                elif pin == "A" and (PASSING.match(master) or INVERTING.match(master)):
                    output = net_of_pin.get((comp, "Y" if INVERTING.match(master) else "X"))
                    if output is not None:
                        queue.append((output, inverted != bool(INVERTING.match(master))))
        if len(elements) != 1:
            raise ScanFault(f"scan_in[{port}] reaches {len(elements)} scan elements, not one: {elements[:3]}")
        found[port] = elements[0]
    return found


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan DEF and chain lengths of a final layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--chains", required=True, help="the level's chain report")
    parser.add_argument("--config", required=True, help="the level's settings, for the clock of each chain")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MASTER", "CHAINS", "CONFIG"),
                        help="a hardened block with its chain report and settings")
    parser.add_argument("--scan-def", required=True)
    parser.add_argument("--lengths", required=True)
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        clocks = read_config(arguments.config)
        blocks = {master: (read_chains(report), read_config(config)) for master, report, config in arguments.block}
        design, components, nets = read_def(arguments.def_file)
        starts = first_elements(components, nets, blocks)

        rows = []
        entries = []
        for port in sorted(starts):
            kind, *where = starts[port]
            if kind == "block":
                instance, inner = where
                master = components[instance][1]
                block_chains, block_clocks = blocks[master]
                if inner not in block_chains:
                    raise ScanFault(f"scan_in[{port}] reaches {instance} chain {inner}, which its report lacks")
                bits = len(block_chains[inner])
                clock = block_clocks.get(inner, "unknown")
                if port in chains:
                    raise ScanFault(f"chain {port} of the report starts in the block {instance}")
                body = [f"      {components[instance][0]} ( IN scan_in[{inner}] ) ( OUT scan_out[{inner}] ) ( BITS {bits} )"]
                rows.append((port, clock, bits, f"{instance} chain {inner}"))
            else:
                flops = chains.get(port)
                if not flops:
                    raise ScanFault(f"scan_in[{port}] reaches the flop {where[0]}, and the report has no chain {port}")
                if flops[0] != where[0]:
                    raise ScanFault(f"scan_in[{port}] reaches {where[0]}, and the report starts chain {port} with {flops[0]}")
                missing = [flop for flop in flops if flop not in components]
                if missing:
                    raise ScanFault(f"chain {port}: {len(missing)} flops are not in the DEF, such as {missing[0]}")
                bits = len(flops)
                clock = clocks.get(port, "unknown")
                body = [f"      {components[flop][0]}" for flop in flops]
                rows.append((port, clock, bits, "own flops"))
            if bits > CHAIN_MAX:
                raise ScanFault(f"chain {port} holds {bits} flops, over {CHAIN_MAX}")
            entries.append((port, kind, clock, body))
        unreached = sorted(set(chains) - set(starts))
        if unreached:
            raise ScanFault(f"chains {unreached} of the report have no scan_in port in the DEF")
    except (OSError, ValueError, ScanFault) as error:
        print(f"SCAN DEF FAIL: {error}")
        return 1

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;", "",
             f"SCANCHAINS {len(entries)} ;"]
    # Chains of one clock share a partition, the name that OpenROAD's DEF
    # reader needs for every chain
    for port, kind, clock, body in entries:
        lines.append(f"  - chain_{port}")
        lines.append(f"    + PARTITION {clock}")
        if kind == "flop":
            lines.append("    + COMMONSCANPINS ( IN SCD ) ( OUT Q )")
        lines.append(f"    + START PIN scan_in[{port}]")
        lines.append("    + ORDERED")
        lines += body
        lines.append(f"    + STOP PIN scan_out[{port}] ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    with open(arguments.scan_def, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    width = max(len(row[3]) for row in rows)
    table = [f"# {design}: scan chains in shift order, from {arguments.chains}",
             f"# {'chain':>5}  {'clock':<9}  {'flops':>5}  {'through':<{width}}"]
    table += [f"  {port:>5}  {clock:<9}  {bits:>5}  {through:<{width}}" for port, clock, bits, through in rows]
    with open(arguments.lengths, "w") as stream:
        stream.write("\n".join(line.rstrip() for line in table) + "\n")
    total = sum(row[2] for row in rows)
    print(f"scan DEF {design}: {len(rows)} chains, {total} flops, longest {max(row[2] for row in rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
