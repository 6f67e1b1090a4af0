#!/usr/bin/env python3
"""Static IR drop in function at both levels, each against its share of the drop at 1.25 times peak power."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import shift_ir  # noqa: E402

LIMITS = shift_ir.LIMITS
TOTAL_LIMIT = 3.0
PEAK_SCALE = 1.25
SDC = {"tub_slice": "constraints/tub_slice_func.sdc", "tub": "constraints/tub_func.sdc"}
CLOCK_PERIOD_NS = 1.176
# Specification, IR drop: an SRAM accessed every cycle
SRAM_POWER_W = 0.004
SLICE_PIN = re.compile(r"\{(u_slice\d+)/")


def fail(message):
    print(f"function-ir FAIL: {message}")
    sys.exit(1)


shift_ir.CHECK = "function-ir"


def flat_power(arguments, work):
    """Power of the whole block over the workload's window, and the activity at every slice pin."""
    if arguments.reuse:
        return flat_results(arguments.reuse)
    boundary = os.path.join(work, "slice_pins.txt")
    environment = dict(os.environ, PLATFORM_DIR=arguments.platform, OUT_DIR=work, RUN="workload_SS", CORNER="SS",
                       TOP_NETLIST=arguments.top_netlist, SLICE_NETLIST=arguments.slice_netlist,
                       TOP_SPEF=arguments.top_spef, SLICE_SPEF=arguments.slice_spef, SDC=SDC["tub"],
                       ACTIVITY=arguments.activity, BOUNDARY=boundary)
    log_path = os.path.join(work, "flat_power.log")
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(["sta", "-no_splash", "-exit", "scripts/power.tcl"], env=environment, stdout=log,
                                  stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the flat power session ran past {arguments.timeout} s")
    if code != 0:
        fail(f"the flat power session stopped with exit {code}, see {log_path}")
    unmatched = sum(1 for line in open(log_path) if re.match(r"Warning 16(48|50):", line) or " not found" in line)
    if unmatched:
        fail(f"{unmatched} parasitics or activities name objects that the netlists lack, see {log_path}")
    return flat_results(work)


def flat_results(work):
    boundary = os.path.join(work, "slice_pins.txt")
    for path in (boundary, os.path.join(work, "workload_SS_power.rpt")):
        if not os.path.exists(path):
            fail(f"missing flat power result {path}")
    slices = {}
    for line in open(os.path.join(work, "workload_SS_power.rpt")):
        match = re.match(r"^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(u_slice\d+)\s*$", line)
        if match:
            slices[match.group(2)] = float(match.group(1))
    if len(slices) != 8:
        fail(f"the flat power report gives {len(slices)} slices, not 8")
    pins = []
    for line in open(boundary):
        words = line.split()
        if len(words) != 5:
            fail(f"unreadable slice pin line: {line.strip()}")
        pins.append((words[0].strip("{}"), words[1], float(words[2]), float(words[3])))
    if not pins:
        fail("no slice pin activity")
    return slices, pins


def level_activity(arguments, work, busiest, pins):
    """The workload's activity cut at the slice boundary: the busiest slice alone, and the top without its slices."""
    slice_script = os.path.join(work, "tub_slice_activity.tcl")
    top_script = os.path.join(work, "tub_activity.tcl")
    prefix = "{" + busiest + "/"
    counts = {"tub_slice": 0, "tub": 0}
    with open(arguments.activity) as source, open(slice_script, "w") as inner, open(top_script, "w") as outer:
        header = f"# Activity of the workload run cut from {arguments.activity} by scripts/function_ir.py\n"
        inner.write(header)
        outer.write(header)
        for line in source:
            if not line.startswith("set_power_activity"):
                continue
            match = SLICE_PIN.search(line)
            if match is None:
                outer.write(line)
                counts["tub"] += 1
            elif match.group(1) == busiest:
                inner.write(line.replace(prefix, "{", 1))
                counts["tub_slice"] += 1
        for name, direction, density, duty in pins:
            activity = density * CLOCK_PERIOD_NS * 1e-9
            instance, pin = name.split("/", 1)
            # The clock port takes its activity from the clock's definition
            if direction == "input" and instance == busiest and pin != "clk":
                inner.write(f"set_power_activity -input_ports [get_ports {{{pin}}}] -activity {activity:.6g} "
                            f"-duty {duty:.4f} -clock $clock\n")
                counts["tub_slice"] += 1
            elif direction == "output":
                outer.write(f"set_power_activity -pins [get_pins {{{name}}}] -activity {activity:.6g} "
                            f"-duty {duty:.4f} -clock $clock\n")
                counts["tub"] += 1
    for level, count in counts.items():
        if count == 0:
            fail(f"no activity for {level}")
    return {"tub_slice": slice_script, "tub": top_script}, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", default=["tub_slice", "tub"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-lib", required=True)
    parser.add_argument("--activity", required=True, help="the workload's activity script from make idle-power")
    parser.add_argument("--slice-power-w", type=float, help="the slice's function power, when the slice is not run")
    parser.add_argument("--reuse", help="the work folder of an earlier run, whose flat power session is taken")
    parser.add_argument("--case", help="bad-input case: feed points of the top, one 'NET x y' a line")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    needed = [arguments.top_netlist, arguments.slice_netlist, arguments.slice_def, arguments.slice_spef,
              arguments.top_def, arguments.top_spef, arguments.slice_lef, arguments.slice_lib, arguments.activity,
              "flow/bumps.py"]
    for path in needed:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    for path in (arguments.top_netlist, arguments.slice_netlist) if not arguments.reuse else ():
        if os.path.getmtime(path) > os.path.getmtime(arguments.activity):
            fail(f"{path} is newer than the workload activity {arguments.activity}: run make idle-power first")
    os.makedirs(arguments.work, exist_ok=True)

    slices, pins = flat_power(arguments, arguments.work)
    busiest = max(slices, key=slices.get)
    scripts, counts = level_activity(arguments, arguments.work, busiest, pins)
    print(f"  workload at SS: slices {min(slices.values()) * 1e3:.2f} to {max(slices.values()) * 1e3:.2f} mW with the "
          f"SRAMs' Liberty power; {busiest} drawn alone, {counts['tub_slice']} and {counts['tub']} activities")

    # The level analysis of shift-ir, with the workload's activity and the SRAMs at their figure
    figures = {}
    slice_power = arguments.slice_power_w
    common = {"MODE": "function", "SRAM_POWER_W": str(SRAM_POWER_W)}
    shift_ir.SDC.update(SDC)
    if "tub_slice" in arguments.levels:
        found = shift_ir.run_level("tub_slice", arguments, dict(common, ACTIVITY=scripts["tub_slice"]))
        if "sram_count" not in found or "macro_power_w" not in found:
            fail("the tub_slice results lack the SRAM figures")
        srams = int(found["sram_count"][0])
        if srams != 2:
            fail(f"the slice has {srams} SRAMs, not 2")
        slice_power = found["total_power_w"][0] - found["macro_power_w"][0] + srams * SRAM_POWER_W
        figures["tub_slice"] = found
    sources = {}
    if "tub" in arguments.levels:
        if slice_power is None:
            fail("the top needs the slice's function power")
        files, sources = shift_ir.bump_sources(arguments.top_def, arguments.work, arguments.case)
        figures["tub"] = shift_ir.run_level("tub", arguments, dict(common, ACTIVITY=scripts["tub"],
                                                                   BLOCK_POWER_W=str(slice_power),
                                                                   VSRC_VDD=files["VDD"], VSRC_VSS=files["VSS"]))

    with open(os.path.join(arguments.work, "summary.txt"), "w") as handle:
        handle.write(f"slice_power_w {slice_power:.9f}\n")
        for level, found in figures.items():
            for key, (value, place) in sorted(found.items()):
                handle.write(f"{level}.{key} {value:.9g} {place}\n".rstrip() + "\n")

    misses = []
    parts = []
    total = 0.0
    for level, found in figures.items():
        worst = max(found["VDD_drop_peak_pct"][0], found["VSS_drop_peak_pct"][0])
        rail = "VDD" if found["VDD_drop_peak_pct"][0] >= found["VSS_drop_peak_pct"][0] else "VSS"
        feed = "its supply pins" if level == "tub_slice" else (
            f"{sources['VDD']} VDD and {sources['VSS']} VSS bump points" + (" of the case" if arguments.case else ""))
        if level == "tub":
            power_text = (f"{found['total_power_w'][0] * 1e3:.2f} mW of its own cells and {slice_power * 1e3:.2f} mW "
                          f"in each slice")
        else:
            power_text = f"{slice_power * 1e3:.2f} mW with the SRAMs at {SRAM_POWER_W * 1e3:.1f} mW each"
        print(f"  {level}: VDD {found['VDD_drop_v'][0] * 1e3:.2f} mV at {found['VDD_drop_v'][1]}, VSS "
              f"{found['VSS_drop_v'][0] * 1e3:.2f} mV at {found['VSS_drop_v'][1]}, at {power_text}, fed at {feed}")
        parts.append(f"{level} {worst:.3f}% ({rail}, limit {LIMITS[level]}%)")
        total += worst
        if worst > LIMITS[level]:
            misses.append(level)
    summary = (f"worst static drop in function at {PEAK_SCALE} times the workload's power: {', '.join(parts)}")
    if len(figures) == 2:
        summary += f"; sum {total:.3f}% (limit {TOTAL_LIMIT}%)"
        if total > TOTAL_LIMIT:
            misses.append("sum")
    summary += f"; SS, routed parasitics, {busiest}'s activity in the slice"
    if misses:
        print(f"function-ir FAIL: {summary}; over the share: {', '.join(misses)}")
        sys.exit(1)
    print(f"function-ir PASS: {summary}")


if __name__ == "__main__":
    main()
