#!/usr/bin/env python3
# ==============================================================================
# scansim.py: chain lengths for the scan bench, and a broken copy
# ==============================================================================

import argparse
import re
import sys

SLICE_CHAINS = 5
SLICES = 4
TOP_PORT_BASE = 20
TOP_CHAINS = 9
CHAIN_MAX = 1000


def read_chains(path):
    """Flops of each chain port in shift order, from a chain report."""
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise SystemExit(f"SCANSIM FAIL: {path} line {number} is not 'chain position flop': {line.rstrip()}")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].strip()))
    for port, flops in chains.items():
        positions = sorted(position for position, _ in flops)
        if positions != list(range(len(flops))):
            raise SystemExit(f"SCANSIM FAIL: {path} chain {port} has gaps or repeats in its positions")
        chains[port] = [name for _, name in sorted(flops)]
    return chains


def expect_ports(chains, ports, path):
    if sorted(chains) != list(ports):
        raise SystemExit(f"SCANSIM FAIL: {path} has chains {sorted(chains)}, wanted {list(ports)}")
    for port in ports:
        if len(chains[port]) > CHAIN_MAX:
            raise SystemExit(f"SCANSIM FAIL: chain {port} holds {len(chains[port])} flops, over {CHAIN_MAX}")


def lengths(arguments):
    """Write the bench's include with the expected length of every chain port."""
    slice_chains = read_chains(arguments.slice_report)
    expect_ports(slice_chains, range(SLICE_CHAINS), arguments.slice_report)
    if arguments.top_report:
        top_chains = read_chains(arguments.top_report)
        expect_ports(top_chains, range(TOP_PORT_BASE, TOP_PORT_BASE + TOP_CHAINS), arguments.top_report)
        # Chains 0 to 19 run through the slices, five a slice
        length = [len(slice_chains[port % SLICE_CHAINS]) for port in range(SLICES * SLICE_CHAINS)]
        length += [len(top_chains[port]) for port in range(TOP_PORT_BASE, TOP_PORT_BASE + TOP_CHAINS)]
        level = "SCAN_TOP"
    else:
        length = [len(slice_chains[port]) for port in range(SLICE_CHAINS)]
        level = "SCAN_SLICE"

    with open(arguments.output, "w") as stream:
        stream.write(f"`define {level}\n")
        stream.write(f"localparam int CHAINS = {len(length)};\n")
        stream.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, length)) + "};\n")
    print(f"scan chains: {len(length)}, lengths {min(length)} to {max(length)}")


def swap(arguments):
    """Copy a netlist with the scan inputs of two neighbours in one chain swapped."""
    chains = read_chains(arguments.report)
    chain = chains.get(arguments.chain)
    if not chain or arguments.position + 1 >= len(chain):
        raise SystemExit(f"SCANSIM FAIL: chain {arguments.chain} has no flops {arguments.position} and "
                         f"{arguments.position + 1}")
    with open(arguments.netlist) as stream:
        text = stream.read()

    # Each flop's SCD connection, found in its instance by the escaped name
    spans = []
    for name in chain[arguments.position:arguments.position + 2]:
        token = re.escape(name) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else re.escape("\\" + name + " ")
        instance = re.search(r"\s" + token + r"\s*\(.*?\);", text, re.S)
        if not instance:
            raise SystemExit(f"SCANSIM FAIL: flop {name} not found in {arguments.netlist}")
        scd = re.compile(r"\.SCD\((.*?)\)(?=\s*[,)])", re.S).search(text, instance.start(), instance.end())
        if not scd:
            raise SystemExit(f"SCANSIM FAIL: flop {name} has no SCD connection")
        spans.append((scd.start(1), scd.end(1), scd.group(1)))

    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"chain {arguments.chain}: scan inputs of positions {arguments.position} and {arguments.position + 1} swapped")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("lengths")
    command.add_argument("--slice-report", required=True)
    command.add_argument("--top-report")
    command.add_argument("--output", required=True)
    command.set_defaults(run=lengths)

    command = commands.add_parser("swap")
    command.add_argument("--netlist", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--chain", type=int, default=0)
    command.add_argument("--position", type=int, default=10)
    command.add_argument("--output", required=True)
    command.set_defaults(run=swap)

    arguments = parser.parse_args()
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
