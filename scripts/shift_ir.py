#!/usr/bin/env python3
"""Static IR drop in shift at both levels, each against its share of the drop at 1.25 times peak power."""

import argparse
import os
import re
import subprocess
import sys

LIMITS = {"tub_slice": 0.4, "tub": 2.0}
TOTAL_LIMIT = 3.0
PEAK_SCALE = 1.25
CHECK = "shift-ir"
SDC = {"tub_slice": "constraints/tub_slice_shift.sdc", "tub": "constraints/tub_shift.sdc"}


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


def results(path):
    found = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            found[words[0]] = (float(words[1]), " ".join(words[2:]))
    return found


def bump_sources(def_path, work, case):
    """One vsrc file a rail: the bump points of the flow, or those of a bad-input case."""
    points = {"VDD": [], "VSS": []}
    if case:
        for line in open(case):
            words = line.split("#")[0].replace(",", " ").split()
            if words:
                points[words[0]].append((float(words[1]), float(words[2])))
    else:
        table = subprocess.run([sys.executable, "flow/bumps.py", def_path], capture_output=True, text=True)
        if table.returncode != 0:
            fail(f"flow/bumps.py failed on {def_path}: {table.stderr.strip()[-200:]}")
        net = None
        for line in table.stdout.splitlines():
            match = re.match(r"sources\.(\w+) = \[", line)
            if match:
                net = match.group(1)
                continue
            match = re.match(r'\s*\["M9", ([0-9.]+), ([0-9.]+)\],?', line)
            if match and net:
                points[net].append((float(match.group(1)), float(match.group(2))))
    files = {}
    for net, sources in points.items():
        if not sources:
            fail(f"no feed points for {net}")
        files[net] = os.path.join(work, f"{net}.vsrc")
        voltage = 0.63 if net == "VDD" else 0.0
        with open(files[net], "w") as handle:
            for x, y in sources:
                handle.write(f"{x:.3f},{y:.3f},1.0,{voltage}\n")
    return files, {net: len(sources) for net, sources in points.items()}


def run_level(level, arguments, environment_extra):
    work = os.path.join(arguments.work, level)
    os.makedirs(work, exist_ok=True)
    if os.path.exists(os.path.join(work, "results.txt")):
        os.remove(os.path.join(work, "results.txt"))
    def_path = arguments.slice_def if level == "tub_slice" else arguments.top_def
    spef = arguments.slice_spef if level == "tub_slice" else arguments.top_spef
    environment = dict(os.environ, LEVEL=level, PLATFORM_DIR=arguments.platform, BUILD_DIR=f"build/{level}",
                       MODE="shift", SDC=SDC[level], DEF=def_path, SPEF=spef, OUT_DIR=work, PEAK_SCALE=str(PEAK_SCALE),
                       SLICE_LEF=arguments.slice_lef, SLICE_LIB_SLOW=arguments.slice_lib,
                       SLICE_LIB_FAST=arguments.slice_lib, SLICE_LIB_TYPICAL=arguments.slice_lib)
    environment.update(environment_extra)
    log_path = os.path.join(work, "run.log")
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(["openroad", "-no_splash", "-threads", str(arguments.threads), "-exit",
                                   "scripts/ir_drop.tcl"], env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the {level} analysis ran past {arguments.timeout} s")
    if code != 0:
        fail(f"the {level} analysis stopped with exit {code}, see {log_path}")
    unmatched = sum(1 for line in open(log_path) if re.search(r"STA-16(48|50)", line))
    if unmatched:
        fail(f"{unmatched} parasitics of {level} name instances or nets that the layout lacks, see {log_path}")
    found = results(os.path.join(work, "results.txt"))
    for key in ("total_power_w", "VDD_drop_peak_pct", "VSS_drop_peak_pct", "VDD_drop_v", "VSS_drop_v"):
        if key not in found:
            fail(f"the {level} results lack {key}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", default=["tub_slice", "tub"])
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-lib", required=True)
    parser.add_argument("--slice-power-w", type=float, help="the slice's shift power, when the slice is not run")
    parser.add_argument("--case", help="bad-input case: feed points of the top, one 'NET x y' a line")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    needed = [arguments.slice_def, arguments.slice_spef] if "tub_slice" in arguments.levels else []
    if "tub" in arguments.levels:
        needed += [arguments.top_def, arguments.top_spef, arguments.slice_lef, arguments.slice_lib]
    for path in needed + ["flow/bumps.py"]:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.work, exist_ok=True)

    figures = {}
    slice_power = arguments.slice_power_w
    if "tub_slice" in arguments.levels:
        figures["tub_slice"] = run_level("tub_slice", arguments, {})
        slice_power = figures["tub_slice"]["total_power_w"][0]
    sources = {}
    if "tub" in arguments.levels:
        if slice_power is None:
            fail("the top needs the slice's shift power")
        files, sources = bump_sources(arguments.top_def, arguments.work, arguments.case)
        figures["tub"] = run_level("tub", arguments, {"BLOCK_POWER_W": str(slice_power), "VSRC_VDD": files["VDD"],
                                                      "VSRC_VSS": files["VSS"]})

    misses = []
    parts = []
    total = 0.0
    for level, found in figures.items():
        worst = max(found["VDD_drop_peak_pct"][0], found["VSS_drop_peak_pct"][0])
        rail = "VDD" if found["VDD_drop_peak_pct"][0] >= found["VSS_drop_peak_pct"][0] else "VSS"
        feed = "its supply pins" if level == "tub_slice" else (
            f"{sources['VDD']} VDD and {sources['VSS']} VSS bump points" + (" of the case" if arguments.case else ""))
        power = found["total_power_w"][0] * 1e3
        if level == "tub":
            power_text = f"{power:.2f} mW of its own cells and {slice_power * 1e3:.2f} mW in each slice"
        else:
            power_text = f"{power:.2f} mW"
        print(f"  {level}: VDD {found['VDD_drop_v'][0] * 1e3:.2f} mV at {found['VDD_drop_v'][1]}, VSS "
              f"{found['VSS_drop_v'][0] * 1e3:.2f} mV at {found['VSS_drop_v'][1]}, at {power_text}, fed at {feed}")
        parts.append(f"{level} {worst:.3f}% ({rail}, limit {LIMITS[level]}%)")
        total += worst
        if worst > LIMITS[level]:
            misses.append(level)
    summary = f"worst static drop in shift at {PEAK_SCALE} times the random-data power: {', '.join(parts)}"
    if len(figures) == 2:
        summary += f"; sum {total:.3f}% (limit {TOTAL_LIMIT}%)"
        if total > TOTAL_LIMIT:
            misses.append("sum")
    summary += "; SS, routed parasitics, scan flops toggling on half their shift edges"
    if misses:
        print(f"shift-ir FAIL: {summary}; over the share: {', '.join(misses)}")
        sys.exit(1)
    print(f"shift-ir PASS: {summary}")


if __name__ == "__main__":
    main()
