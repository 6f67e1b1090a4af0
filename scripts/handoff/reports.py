"""Timing and IR-drop summary of one level for the hand-off, from the sign-off run and the own IR checks."""

import argparse
import datetime
import hashlib
import json
import os
import re
import sys
import tomllib

MODES = ["func", "shift", "capture"]
CORNERS = ["SS", "FF"]
SLACK_CHECKS = ["setup", "hold", "recovery", "removal", "output_setup", "output_hold", "pulse_width", "min_period"]
WORST_PATHS = 3


class ReportError(Exception):
    pass


def needed(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    return path


def written(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_paths(path):
    """(slack, startpoint, endpoint, group) of every path in an OpenSTA report_checks file."""
    paths = []
    start = end = group = None
    for line in open(needed(path)):
        if match := re.match(r"^Startpoint: (\S+)", line):
            start = match.group(1)
        elif match := re.match(r"^Endpoint: (\S+)", line):
            end = match.group(1)
        elif match := re.match(r"^Path Group: (.+)$", line):
            group = match.group(1).strip()
        elif match := re.match(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line):
            if start is None or end is None:
                raise ReportError(f"{path}: a slack line without its start and end points")
            paths.append((float(match.group(1)), start, end, group))
            start = end = group = None
    if not paths:
        raise ReportError(f"{path} holds no path")
    return sorted(paths)


def read_results(path):
    """KEY VALUE [PLACE] lines of an IR-drop check."""
    found = {}
    for line in open(needed(path)):
        words = line.split()
        if not words:
            continue
        try:
            found[words[0]] = (float(words[1]), words[2] if len(words) > 2 else "")
        except (IndexError, ValueError):
            raise ReportError(f"{path}: unreadable line {line.strip()!r}")
    for key in ("total_power_w", "VDD_drop_v", "VDD_drop_peak_pct", "VSS_drop_v", "VSS_drop_peak_pct"):
        if key not in found:
            raise ReportError(f"{path} lacks {key}")
    return found


def check_items(report, name):
    if name not in report["checks"]:
        raise ReportError(f"the sign-off report has no {name} check")
    return report["checks"][name]


def signoff_section(arguments, lines):
    report_path = needed(os.path.join(arguments.signoff, "report.json"))
    with open(report_path) as handle:
        report = json.load(handle)

    # The run must have judged the very layout, views and constraints that are handed off.
    recorded = {path: digest for path, digest in report.get("inputs", {}).items()
                if path.startswith(("build/", "constraints/"))}
    for path in arguments.layout:
        if path not in recorded:
            raise ReportError(f"the sign-off run in {arguments.signoff} did not read {path}")
    changed = [path for path, digest in sorted(recorded.items())
               if not os.path.isfile(path) or sha256(path) != digest]
    if changed:
        raise ReportError(f"the sign-off run in {arguments.signoff} read other versions of {', '.join(changed)}")

    lines.append(f"Sign-off run: {report_path}, signoff {report['version']}, written {written(report_path)}, "
                 f"verdict {report['verdict']}")
    lines.append(f"It read the {len(recorded)} layout, view and constraint files as they stand, "
                 f"{' and '.join(arguments.layout)} among them (same SHA-256).")
    lines.append("")

    slack = check_items(report, "slack")
    items = {item["name"]: item for item in slack["items"]}
    lines.append(f"Timing at SS and FF, from its slack check ({slack['status']}), in ns")
    for mode in MODES:
        for corner in CORNERS:
            found = 0
            for check in SLACK_CHECKS:
                item = items.get(f"{check}/{mode}/{corner}")
                if item is None:
                    continue
                found += 1
                lines.append(f"  {mode:8} {corner}  {check:13} {item['status']:5} {item['text']}")
            if found == 0 or f"setup/{mode}/{corner}" not in items or f"hold/{mode}/{corner}" not in items:
                raise ReportError(f"the sign-off report lacks setup or hold in {mode} at {corner}")
    for note in slack.get("notes", []):
        lines.append(f"  note: {note}")
    others = ", ".join(f"{name} {check_items(report, name)['status']}"
                       for name in ("electrical", "clocks", "sdc", "constrained", "exceptions"))
    lines.append(f"  other timing checks: {others}")
    lines.append("")

    lines.append(f"Worst paths by slack, from its timing folder, {WORST_PATHS} each (ns, start, end, path group)")
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                path = os.path.join(arguments.signoff, "timing", mode, corner, f"{check}.rpt")
                lines.append(f"  {mode} {corner} {check} ({path}):")
                for slack_ns, start, end, group in read_paths(path)[:WORST_PATHS]:
                    lines.append(f"    {slack_ns:8.4f}  {start} to {end} ({group})")
    lines.append("")

    ir = check_items(report, "ir")
    lines.append(f"Static IR drop in function, from its ir check ({ir['status']}):")
    for item in ir["items"]:
        lines.append(f"  {item['name']:9} {item['status']:5} {item['text']}")
    for note in ir.get("notes", []):
        lines.append(f"  note: {note}")
    lines.append("")


def ir_lines(label, path, limit, extra=""):
    found = read_results(path)
    lines = [f"{label}: {path}, written {written(path)}{extra}"]
    lines.append(f"  total power {found['total_power_w'][0] * 1e3:.3f} mW")
    for rail in ("VDD", "VSS"):
        drop, place = found[f"{rail}_drop_v"]
        lines.append(f"  {rail} {found[f'{rail}_drop_peak_pct'][0]:.3f}% ({drop * 1e3:.2f} mV at {place}), "
                     f"limit {limit}%")
    return lines


def own_section(arguments, lines):
    with open(arguments.limits, "rb") as handle:
        limit = tomllib.load(handle)["limits"]["ir_drop_pct"]

    # The own checks keep no record of their inputs, so results older than the layout are refused.
    layout_time = max(os.path.getmtime(path) for path in arguments.layout)
    for path in (arguments.shift_ir, arguments.function_ir, arguments.function_ir_summary):
        if os.path.getmtime(needed(path)) < layout_time:
            raise ReportError(f"{path} is older than the layout: rerun its check")

    slice_power = None
    for line in open(arguments.function_ir_summary):
        words = line.split()
        if words and words[0] == "slice_power_w":
            slice_power = float(words[1])
    if slice_power is None:
        raise ReportError(f"{arguments.function_ir_summary} lacks slice_power_w")

    lines.append("Static IR drop at 1.25 times peak power, from the own checks")
    lines.extend(ir_lines("Function (make function-ir)", arguments.function_ir, limit,
                          f"; each slice at {slice_power * 1e3:.3f} mW in {arguments.function_ir_summary}"))
    lines.extend(ir_lines("Shift (make shift-ir)", arguments.shift_ir, limit))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--layout", nargs="+", required=True, help="the handed-off DEF and GDS")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--shift-ir", required=True, help="the level's results.txt of make shift-ir")
    parser.add_argument("--function-ir", required=True, help="the level's results.txt of make function-ir")
    parser.add_argument("--function-ir-summary", required=True, help="summary.txt of make function-ir")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = [f"{arguments.level}: timing and static IR drop of the handed-off layout", ""]
    try:
        signoff_section(arguments, lines)
        own_section(arguments, lines)
    except (ReportError, KeyError, json.JSONDecodeError) as error:
        print(f"reports FAIL: {arguments.level}: {error}")
        sys.exit(1)

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"reports PASS: {arguments.level}: {arguments.output} from {arguments.signoff} and the own IR checks")


if __name__ == "__main__":
    main()
