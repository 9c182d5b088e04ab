#!/usr/bin/env python3
# ==============================================================================
# eco_skew.py: clock leaves of an ECO, arrivals before and after
# ==============================================================================

import argparse
import re
import sys
import tomllib


def leaves(args):
    """Leaf nets that clock the spare flops in use and the flops whose D moved."""
    chosen = set()
    for line in open(args.used):
        words = line.split()
        if words and not words[0].startswith("#"):
            chosen.add(words[5])
    flops = {name.replace("[", "\\[").replace("]", "\\]") + " CLK" for name in
             tomllib.load(open(args.map, "rb")).get("reconnect", {})}
    text = open(args.def_file).read()
    section = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S).group(1)
    for entry in re.split(r";\s*\n", section):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        head = entry.split("+", 1)[0]
        if any(f"( {flop} )" in head for flop in flops):
            chosen.add(name.group(1))
    if not chosen:
        print("eco skew: no leaf found", file=sys.stderr)
        return 1
    print("\n".join(sorted(chosen)))
    return 0


def read(path):
    arrivals = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        leaf, pin, time = line.split()
        arrivals.setdefault(leaf, {})[pin] = float(time)
    return arrivals


def compare(args):
    """Per leaf and corner: sinks, spread and the largest move of an old sink."""
    rows = [f"{'Corner':<6} {'Leaf':<32} {'Sinks':>9} {'Spread ns':>17} {'Old sinks moved ns':>19} "
            f"{'New sink vs leaf mean ns':>25}",
            f"{'':<6} {'':<32} {'before/after':>9} {'before/after':>17}"]
    worst = 0.0
    for corner, before_path, after_path in zip(args.corners, args.before, args.after):
        before, after = read(before_path), read(after_path)
        for leaf in sorted(after):
            old, new = before.get(leaf, {}), after[leaf]
            if not old:
                print(f"eco skew: leaf {leaf} has no sinks before the ECO", file=sys.stderr)
                return 1
            moved = max(abs(new[pin] - old[pin]) for pin in old if pin in new)
            worst = max(worst, moved)
            added = [pin for pin in new if pin not in old]
            mean = sum(new.values()) / len(new)
            offset = " ".join(f"{new[pin] - mean:+.3f}" for pin in added) or "-"
            rows.append(f"{corner:<6} {leaf:<32} {len(old):>4}/{len(new):<4} "
                        f"{max(old.values()) - min(old.values()):>8.3f}/{max(new.values()) - min(new.values()):<8.3f} "
                        f"{moved:>19.3f} {offset:>25}")
    rows.append("")
    rows.append(f"largest move of a sink that was on a leaf before: {worst:.3f} ns")
    with open(args.report, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows[-1:]))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Clock leaves of an ECO and their arrivals before and after.")
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("leaves")
    first.add_argument("--used", required=True, help="the stage's list of spare flops in use")
    first.add_argument("--map", required=True)
    first.add_argument("--def", dest="def_file", required=True, help="the ECO's layout")
    second = sub.add_parser("compare")
    second.add_argument("--corners", nargs="+", required=True)
    second.add_argument("--before", nargs="+", required=True)
    second.add_argument("--after", nargs="+", required=True)
    second.add_argument("--report", required=True)
    args = parser.parse_args()
    return leaves(args) if args.command == "leaves" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
