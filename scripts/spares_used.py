#!/usr/bin/env python3
# ==============================================================================
# spares_used.py: spare flops in use, for the frozen exception
# ==============================================================================

import argparse
import re
import sys
import tomllib


# ------------------------------------------------------------------------------
# ECO report
# ------------------------------------------------------------------------------

def read_report(path, prefix):
    """Spare cells that an ECO's report names, one a line as its first word."""
    names = []
    problems = []
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        return [], [str(error)]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        name = line.split()[0].replace("\\", "")
        if not name.startswith(prefix):
            problems.append(f"{path} line {number} names no spare cell: {line.strip()[:80]}")
            continue
        names.append(name)
    if not names and not problems:
        problems.append(f"{path} names no spare cell")
    return names, problems


def spare_flops(names, prefix):
    """The flops among the spares, by the type field of spare_GG_TYPE_K."""
    pattern = re.compile(rf"^{re.escape(prefix)}\d\d_(sdf\w*)_\d+$")
    return sorted({name for name in names if pattern.match(name)})


# ------------------------------------------------------------------------------
# Configuration part
# ------------------------------------------------------------------------------

def toml_text(flops, source, name):
    rule = "# " + "=" * 78
    lines = [rule, f"# {name}: spare flops in use, frozen exception", rule, "",
             f"# Written by make eco-spares from {source}", "[frozen]"]
    if flops:
        lines += ["except = ["] + [f'    "{flop}",' for flop in flops] + ["]"]
    else:
        lines.append("except = []")
    return "\n".join(lines) + "\n"


def read_toml_list(path):
    """The except list of a written part, as tomllib reads it."""
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    return sorted(data.get("frozen", {}).get("except", []))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare flops that an ECO takes into use.")
    parser.add_argument("report", help="the ECO's report of the spare cells it uses")
    parser.add_argument("--toml", required=True, help="the configuration part that holds the list")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--write", action="store_true", help="write the part instead of comparing with it")
    arguments = parser.parse_args()

    names, problems = read_report(arguments.report, arguments.prefix)
    if problems:
        for problem in problems:
            print(f"SPARES USED FAIL: {problem}")
        return 1
    flops = spare_flops(names, arguments.prefix)
    print(f"spares used: {len(names)} cells in {arguments.report}, {len(flops)} of them flops")

    if arguments.write:
        name = arguments.toml.rsplit("/", 1)[-1]
        with open(arguments.toml, "w") as stream:
            stream.write(toml_text(flops, arguments.report, name))
        print(f"spares used: {arguments.toml} written")
        return 0

    try:
        listed = read_toml_list(arguments.toml)
    except (OSError, ValueError) as error:
        print(f"SPARES USED FAIL: {arguments.toml}: {error}")
        return 1
    if listed != flops:
        missing = sorted(set(flops) - set(listed))
        extra = sorted(set(listed) - set(flops))
        print(f"SPARES USED FAIL: {arguments.toml} differs from {arguments.report}: "
              f"{len(missing)} flops in use not listed {missing[:5]}, {len(extra)} listed not in use {extra[:5]}")
        return 1
    print(f"spares used: {arguments.toml} lists the same {len(flops)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
