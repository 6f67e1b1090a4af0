"""Manifest of the hand-off folder: each file with its level, content, source, stage and the commit that made it."""

import argparse
import csv
import hashlib
import os
import re
import sys

LEVELS = ["tub_slice", "tub"]
MODES = {"func": "function", "shift": "scan shift", "capture": "at-speed capture"}
CORNERS = {"SS": "SS (0.63 V, 100 C)", "TT": "TT (0.70 V, 25 C)", "FF": "FF (0.77 V, 0 C)"}

# What each file holds, by the name that follows the level
CONTENTS = [
    (r"\.gds", "GDS layout, merged with the layouts of the cells and blocks in it (the kit's SRAM has none)"),
    (r"\.lef", "LEF abstract: outline, signal pins with their layers, blockages on every layer in use, VDD and VSS pins"),
    (r"\.odb", "router database"),
    (r"\.def", "DEF of the placed and routed design"),
    (r"\.v", "final netlist without supply pins, fill and taps left out"),
    (r"_pg\.v", "final netlist with VDD and VSS pins and connections, for LVS"),
    (r"_nominal\.spef", "parasitics from the kit's single extraction rule set as the flow extracted them, used at every corner"),
    (r"_signoff\.spef", "parasitics as the sign-off run extracted them (its vias' resistances), the same at SS, TT and FF"),
    (r"_clocks\.txt", "clock insertion delays of the whole block in function and shift at SS and FF, flat, routed parasitics"),
    (r"_scan_map\.csv", "scan map: every scan cell with its chain, position and placed location"),
    (r"_reports\.txt", "timing at SS and FF in every mode and static IR drop, summarized from the sign-off run and own checks"),
]


def describe(name):
    for level in LEVELS:
        if not name.startswith(level):
            continue
        rest = name[len(level):]
        if match := re.fullmatch(r"_(func|shift|capture)_(SS|TT|FF)\.lib", rest):
            return level, (f"Liberty timing model, {MODES[match.group(1)]} mode at {CORNERS[match.group(2)]}, "
                           f"without driving cells on the ports")
        if match := re.fullmatch(r"_(func|shift|capture)\.sdc", rest):
            return level, f"SDC of the {MODES[match.group(1)]} mode with every value resolved"
        for pattern, text in CONTENTS:
            if re.fullmatch(pattern, rest):
                return level, text
    if name == "readback.txt":
        return "both", "results of reading each view back in the tool that would use it"
    return None, None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--origins", required=True, help="folder of the records written when each file was made")
    parser.add_argument("--files", nargs="+", required=True, help="every file that the hand-off holds")
    parser.add_argument("--stage", action="append", default=[], help="LEVEL=STAGE that wrote the final database")
    parser.add_argument("--extracted", action="append", default=[], help="LEVEL=STAGE that extracted final.spef")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    stages = dict(item.split("=", 1) for item in arguments.stage)
    extracted = dict(item.split("=", 1) for item in arguments.extracted)

    # Files left from an earlier version of the hand-off would be taken for views.
    expected = {os.path.basename(path) for path in arguments.files}
    for name in sorted(os.listdir(arguments.folder)):
        if name not in expected and name != os.path.basename(arguments.output):
            os.remove(os.path.join(arguments.folder, name))
            print(f"removed {arguments.folder}/{name}, which the hand-off no longer makes")

    rows = []
    problems = []
    for name in sorted(expected):
        path = os.path.join(arguments.folder, name)
        origin = os.path.join(arguments.origins, name)
        level, content = describe(name)
        if content is None:
            problems.append(f"{name}: no description")
            continue
        if not os.path.isfile(path) or not os.path.isfile(origin):
            problems.append(f"{name}: missing, or made without its record")
            continue
        with open(origin) as handle:
            fields = handle.read().rstrip("\n").split("\t")
        if len(fields) != 4:
            problems.append(f"{origin}: unreadable")
            continue
        commit, tree, generator, sources = fields
        if level == "both":
            stage = ""
        elif name.endswith("_nominal.spef"):
            stage = f"{extracted[level]}, copied to final.spef by {stages[level]}"
        else:
            stage = stages[level]
        rows.append({"file": name, "level": level, "content": content, "made_by": generator, "sources": sources,
                     "stage": stage, "commit": commit, "tree": tree, "bytes": os.path.getsize(path),
                     "sha256": sha256(path)})
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"manifest FAIL: {len(problems)} files")
        sys.exit(1)

    with open(arguments.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"manifest PASS: {len(rows)} files in {arguments.output}")


if __name__ == "__main__":
    main()
