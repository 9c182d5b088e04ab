#!/usr/bin/env python3
# ==============================================================================
# handoff_readme.py: contents list of a hand-off folder
# ==============================================================================

import argparse
import hashlib
import json
import os
import sys

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_files(level, modes, rails, blocks):
    """Every file of the folder with what it is, in the order listed."""
    files = [
        (f"{level}.gds", "layout, the final DEF streamed with the kit's cell and SRAM layouts"
                         + (f" and the {', '.join(blocks)} layout" if blocks else "")),
        (f"{level}.lef", "abstract for the level above: outline, pins and obstructions"),
        (f"{level}.v", "final netlist, fill cells and supply connections left out"),
        (f"{level}.upf", "power intent: domains, supplies and power states"),
        (f"{level}.pins", "pin order: every pin shape with its edge, layer and position, in order along each edge"),
        (f"{level}.scan.def", "scan chains as stitched, in DEF, each in shift order"
                              + (", a block's chain as one element" if blocks else "")),
        (f"{level}.chains", "length and clock of each scan chain"
                            + (", with the block chain it runs through" if blocks else "")),
    ]
    for corner, name in CORNERS.items():
        files.append((f"{level}_{corner}.lib", f"timing view at {name}, from the final layout"))
    scales = {"slow": "maximum RC (nominal capacitance times 1.12)", "typ": "nominal RC",
              "fast": "minimum RC (nominal capacitance times 0.88)"}
    for corner, name in CORNERS.items():
        files.append((f"{level}_{corner}.spef",
                      f"parasitics at {name}, {scales[corner]}"))
    for mode in modes:
        files.append((f"{level}.{mode}.sdc",
                      f"constraints of mode {mode}, resolved on the final layout, sourcing nothing"))
    for rail in rails:
        files.append((f"ir/{rail}.txt", f"static drop report of {rail}"))
        files.append((f"ir/ir_{level}_{rail}.png", f"drop map of {rail}: worst drop in each pixel over the die"))
    files.append(("ir/summary.txt", "static drop of every rail in one table"))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--rails", required=True, nargs="+")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks placed in the level")
    parser.add_argument("--signoff-report", required=True, nargs="+",
                        help="report.json of the sign-off runs that read the level's files")
    parser.add_argument("--final-gds", required=True, help="the GDS path as the sign-off report names it")
    arguments = parser.parse_args()

    files = expected_files(arguments.level, arguments.modes, arguments.rails, arguments.blocks)
    problems = []
    rows = []
    for name, description in files:
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{name} is missing or empty")
            continue
        rows.append((name, description, os.path.getsize(path), sha256(path)))

    # Every file that a sign-off run read must be handed off unchanged, the GDS above all
    final_dir = os.path.dirname(arguments.final_gds)
    digests = {row[0]: row[3] for row in rows}
    signed = {}
    verdicts = []
    # Only the runs that read files of this layout are named, so a top handed
    # off from an ECO's folder does not cite the run of the top it started from
    for path in arguments.signoff_report:
        try:
            with open(path) as stream:
                report = json.load(stream)
            inputs = report["inputs"]
            verdict = f"SIGNOFF {report['verdict']} for {report['name']}"
        except (OSError, KeyError, ValueError) as error:
            problems.append(f"{path}: no inputs or verdict ({error})")
            continue
        read = [source for source in inputs if os.path.dirname(source) == final_dir]
        if read and verdict not in verdicts:
            verdicts.append(verdict)
        for source in read:
            if os.path.basename(source) in digests:
                signed[os.path.basename(source)] = (inputs[source], report["name"])
    if f"{arguments.level}.gds" not in signed:
        problems.append(f"no sign-off run read {arguments.final_gds}")
    for name, (digest, run) in sorted(signed.items()):
        if digests[name] != digest:
            problems.append(f"{name} differs from the file that the sign-off run of {run} read")

    if problems:
        for problem in problems:
            print(f"HANDOFF FAIL: {arguments.level}: {problem}")
        return 1

    width = max(len(row[0]) for row in rows)
    rule = f"{'=' * width}  {'=' * 11}  {'=' * 64}"
    title = f"{arguments.level} hand-off views"
    lines = [
        "=" * len(title), title, "=" * len(title), "",
        f"These files are the hand-off views of {arguments.level}, written by ``make handoff`` from",
        f"its final layout. The sign-off runs gave {' and '.join(verdicts)}. Of the files below,",
        f"{', '.join(sorted(signed))} {'is' if len(signed) == 1 else 'are'} byte for byte what those runs read.",
        "",
        "The constraints were read as the flow reads them after the clock tree, on the final layout with",
        "the slow corner's view and parasitics, and written back with every value resolved. The port",
        "delays count from the clock pin of the register nearest the clock tree's mean arrival",
        "(``-reference_pin``), as the project's constraints set them, and the units are named in each",
        "file. Each corner's parasitics come from the extraction with the kit's rules and the technology",
        "LEF's cut resistances, as sign-off extracts, with the capacitance at its maximum (slow), nominal",
        "(typical) or minimum (fast) value.",
        "A written SDC keeps no comments, so the reason for each exception stands in the project's",
        "constraints and their document. The drop reports and maps read the sign-off run's static IR",
        "results at the workload's power.",
        "",
        "The files are given in the table below with their sizes, and their SHA-256 sums follow.",
        "",
        rule,
        f"{'File':<{width}}  {'Bytes':>11}  Contents",
        rule,
    ]
    for name, description, size, digest in rows:
        lines.append(f"{name:<{width}}  {size:>11,}  {description}")
    lines.append(rule)
    lines += ["", "::", ""]
    lines += [f"    {digest}  {name}" for name, _, _, digest in rows]
    with open(os.path.join(arguments.folder, "README.rst"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"hand-off {arguments.level}: {len(rows)} files listed in {arguments.folder}/README.rst")
    return 0


if __name__ == "__main__":
    sys.exit(main())
