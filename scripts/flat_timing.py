#!/usr/bin/env python3
"""Flat timing across the hierarchy in function, shift and capture modes."""

import argparse
import os
import re
import subprocess
import sys
import time

MODES = ("func", "shift", "capture")
PROCESS = {"slow": "SS", "fast": "FF"}

# At most three sessions at once, two threads each
SESSIONS = 3
THREADS = 2


def fail(message):
    print(f"flat-timing FAIL: {message}")
    sys.exit(1)


def read_results(path):
    figures = {}
    if not os.path.exists(path):
        return figures
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and re.match(r"^-?[0-9.]+$", words[1]):
            figures[words[0]] = (float(words[1]), " ".join(words[2:]))
    return figures


def worst_path(path):
    text = open(path).read() if os.path.exists(path) else ""
    start = re.search(r"^Startpoint: (\S+)", text, re.MULTILINE)
    end = re.search(r"^Endpoint: (\S+)", text, re.MULTILINE)
    return f"{start.group(1)} to {end.group(1)}" if start and end else None


def prefix(mode):
    return "" if mode == "func" else f"{mode}_"


def run_sessions(jobs, arguments, sdc_files):
    """Runs every (mode, corner) session; returns the problems and run times by job."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    waiting = list(jobs)
    running = {}
    problems = {}
    seconds = {}
    try:
        while waiting or running:
            while waiting and len(running) < SESSIONS:
                mode, corner = waiting.pop(0)
                results = os.path.join(arguments.work, f"{prefix(mode)}{corner}.txt")
                if os.path.exists(results):
                    os.remove(results)
                environment = dict(os.environ, MODE=mode, CORNER=corner, PLATFORM_DIR=arguments.platform,
                                   OUT_DIR=arguments.work, TOP_NETLIST=arguments.top_netlist,
                                   SLICE_NETLIST=arguments.slice_netlist, TOP_SPEF=arguments.top_spef,
                                   SLICE_SPEF=arguments.slice_spef, SDC=sdc_files[mode],
                                   CLOCK_TREE_BUILT="1" if arguments.parasitics == "routed" else "0")
                log = open(os.path.join(arguments.work, f"{prefix(mode)}{corner}.log"), "w")
                session = subprocess.Popen(["sta", "-no_splash", "-exit", "-threads", str(THREADS), script],
                                           env=environment, stdout=log, stderr=subprocess.STDOUT)
                running[(mode, corner)] = (session, time.monotonic(), log)
            time.sleep(2)

            for job, (session, started, log) in list(running.items()):
                code = session.poll()
                elapsed = time.monotonic() - started
                if code is None and elapsed < arguments.timeout:
                    continue
                del running[job]
                log.close()
                seconds[job] = elapsed
                mode, corner = job
                log_path = os.path.join(arguments.work, f"{prefix(mode)}{corner}.log")
                if code is None:
                    session.kill()
                    session.wait()
                    problems[job] = f"the {mode} {corner} session ran past {arguments.timeout} s"
                    continue
                if code != 0:
                    problems[job] = f"the {mode} {corner} session stopped with exit {code}, see {log_path}"
                    continue
                unmatched = sum(1 for line in open(log_path) if re.match(r"Warning 16(48|50):", line))
                if unmatched:
                    problems[job] = (f"{unmatched} parasitics name instances or nets that the netlists lack "
                                     f"(written by different runs?), see {log_path}")
    finally:
        for session, started, log in running.values():
            session.kill()
            session.wait()
    return problems, seconds


def judge_func(arguments, read, source):
    """The function mode's lines and verdict."""
    slow = read_results(os.path.join(arguments.work, "slow.txt"))
    fast = read_results(os.path.join(arguments.work, "fast.txt"))
    needed = ["setup_wns_ps", "setup_tns_ps", "setup_internal_wns_ps", "hold_wns_ps", "hold_tns_ps", "clk_skew_ps",
              "clk_registers", "clk_top_registers", "clk_slice_registers", "clk_earliest_ps", "clk_latest_ps",
              "clk_skew_ocv_ps"]
    for name, figures in (("slow", slow), ("fast", fast)):
        missing = [key for key in needed if key not in figures]
        if missing:
            print(f"flat-timing FAIL: func, the {name} results lack {', '.join(missing)}")
            return False

    setup = slow["setup_wns_ps"][0]
    hold = fast["hold_wns_ps"][0]
    skews = {corner: figures["clk_skew_ps"][0] for corner, figures in (("SS", slow), ("FF", fast))}
    skew_corner = max(skews, key=skews.get)
    skew = skews[skew_corner]
    registers = int(slow["clk_registers"][0])
    top_registers = int(slow["clk_top_registers"][0])
    slice_registers = int(slow["clk_slice_registers"][0])
    misses = []
    if setup < 0:
        misses.append("setup")
    if hold < 0:
        misses.append("hold")
    if arguments.parasitics != "routed":
        misses.append("skew not measured before the clock tree")
    elif skew > arguments.skew_limit:
        misses.append("skew")
    if int(slow.get("clk_unclocked_registers", (0, ""))[0]):
        misses.append(f"{int(slow['clk_unclocked_registers'][0])} registers without a clk arrival")
    worst = {}
    for corner, kind in (("slow", "setup"), ("fast", "hold")):
        worst[kind] = worst_path(os.path.join(arguments.work, f"{corner}_{kind}.rpt")) or "no path reported"
    print(f"  worst setup at SS: {setup:.1f} ps (TNS {slow['setup_tns_ps'][0]:.1f} ps), {worst['setup']}; "
          f"register to register {slow['setup_internal_wns_ps'][0]:.1f} ps; at FF {fast['setup_wns_ps'][0]:.1f} ps")
    print(f"  worst hold at FF: {hold:.1f} ps (TNS {fast['hold_tns_ps'][0]:.1f} ps), {worst['hold']}; "
          f"at SS {slow['hold_wns_ps'][0]:.1f} ps")
    print(f"  clk arrival spread: SS {skews['SS']:.1f} ps ({slow['clk_earliest_ps'][0]:.1f} at "
          f"{slow['clk_earliest_ps'][1]} to {slow['clk_latest_ps'][0]:.1f} at {slow['clk_latest_ps'][1]}), "
          f"FF {skews['FF']:.1f} ps; with early and late apart at SS {slow['clk_skew_ocv_ps'][0]:.1f} ps")
    print(f"  {read}")
    summary = (f"func, setup {setup:.1f} ps at SS, hold {hold:.1f} ps at FF, core clock skew {skew:.1f} ps at "
               f"{skew_corner} over {registers} registers ({top_registers} top, {slice_registers} in slices; "
               f"target {arguments.skew_limit:.0f} ps), {source}")
    if misses:
        print(f"flat-timing FAIL: {summary}; missed: {', '.join(misses)}")
        return False
    print(f"flat-timing PASS: {summary}")
    return True


def judge_test_mode(mode, arguments, sdc, source):
    """Setup at SS, hold at SS and FF, and a clock edge at every register, in shift or capture."""
    figures = {corner: read_results(os.path.join(arguments.work, f"{mode}_{corner}.txt")) for corner in PROCESS}
    needed = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "sdc_warnings", "test_enables_dont_care",
              "test_enables_held_by_scan_en", "clocked_registers", "unclocked_registers"]
    for corner, found in figures.items():
        missing = [key for key in needed if key not in found]
        if missing:
            print(f"flat-timing FAIL: {mode}, the {corner} results lack {', '.join(missing)}")
            return False

    # Worst figure and path of each check
    checks = (("setup", "slow"), ("hold", "slow"), ("hold", "fast"))
    misses = []
    summary = []
    for kind, corner in checks:
        slack = figures[corner][f"{kind}_wns_ps"][0]
        total = figures[corner][f"{kind}_tns_ps"][0]
        path = worst_path(os.path.join(arguments.work, f"{mode}_{corner}_{kind}.rpt"))
        if path is None:
            path = "no path reported"
            misses.append(f"no {kind} path at {PROCESS[corner]}")
        elif slack < 0:
            misses.append(f"{kind} at {PROCESS[corner]}")
        print(f"  {mode}: worst {kind} at {PROCESS[corner]}: {slack:.1f} ps (TNS {total:.1f} ps), {path}")
        summary.append(f"{kind} {slack:.1f} ps at {PROCESS[corner]}")
    print(f"  {mode}: setup at FF {figures['fast']['setup_wns_ps'][0]:.1f} ps")

    # Every register and SRAM clock pin must see a clock edge, and the constraints must read without warnings
    for corner, found in figures.items():
        unclocked = int(found["unclocked_registers"][0])
        clocked = int(found["clocked_registers"][0])
        warnings = int(found["sdc_warnings"][0])
        if unclocked or clocked == 0:
            misses.append(f"{unclocked} of {clocked + unclocked} clock pins without a clock edge at {PROCESS[corner]} "
                          f"(see {arguments.work}/{mode}_{corner}_clock_pins.txt)")
        if warnings:
            misses.append(f"{warnings} warnings reading {sdc} at {PROCESS[corner]} "
                          f"(see {arguments.work}/{mode}_{corner}.log)")
    slow = figures["slow"]
    clocked = int(slow["clocked_registers"][0])
    total = clocked + int(slow["unclocked_registers"][0])
    if clocked == total and not int(slow["sdc_warnings"][0]):
        line = f"  {mode}: {total} register and SRAM clock pins, each with a clock edge; {sdc} read without warnings"
    else:
        line = (f"  {mode}: {clocked} of {total} register and SRAM clock pins with a clock edge at SS; "
                f"{int(slow['sdc_warnings'][0])} warnings reading {sdc}")
    if int(slow["test_enables_dont_care"][0]):
        line += (f"; {int(slow['test_enables_dont_care'][0])} clock gate test enables set to don't care, "
                 f"{int(slow['test_enables_held_by_scan_en'][0])} of them held at 1 by the constraints")
    print(line)

    summary = f"{mode}, {', '.join(summary)}, {sdc}, {source}"
    if misses:
        print(f"flat-timing FAIL: {summary}; missed: {', '.join(misses)}")
        return False
    print(f"flat-timing PASS: {summary}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--parasitics", required=True, choices=["routed", "placement"])
    parser.add_argument("--sdc", default="constraints/tub_func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/tub_shift.sdc")
    parser.add_argument("--capture-sdc", default="constraints/tub_capture.sdc")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    modes = [mode for mode in arguments.modes.split(",") if mode]
    unknown = [mode for mode in modes if mode not in MODES]
    if unknown or not modes:
        fail(f"modes must be taken from {', '.join(MODES)}, not '{arguments.modes}'")
    sdc_files = {"func": arguments.sdc, "shift": arguments.shift_sdc, "capture": arguments.capture_sdc}
    inputs = [arguments.top_netlist, arguments.slice_netlist, arguments.top_spef, arguments.slice_spef]
    inputs += [sdc_files[mode] for mode in modes]
    for path in inputs:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.work, exist_ok=True)

    # One session a mode and corner
    started = time.monotonic()
    jobs = [(mode, corner) for mode in modes for corner in PROCESS]
    problems, seconds = run_sessions(jobs, arguments, sdc_files)

    source = ("routed parasitics" if arguments.parasitics == "routed" else "placement estimates, ideal clocks")
    read = (f"read {arguments.top_netlist} and {arguments.top_spef}, {arguments.slice_netlist} and "
            f"{arguments.slice_spef} for u_slice0..7 ({source})")
    failed = []
    for mode in modes:
        mode_problems = [problems[(mode, corner)] for corner in PROCESS if (mode, corner) in problems]
        if mode_problems:
            print(f"flat-timing FAIL: {mode}, {'; '.join(mode_problems)}")
            passed = False
        elif mode == "func":
            passed = judge_func(arguments, read, source)
        else:
            passed = judge_test_mode(mode, arguments, sdc_files[mode], source)
        times = ", ".join(f"{PROCESS[corner]} {seconds[(mode, corner)]:.0f} s" for corner in PROCESS
                          if (mode, corner) in seconds)
        print(f"  {mode}: sessions took {times}")
        if not passed:
            failed.append(mode)

    elapsed = time.monotonic() - started
    if "func" not in modes:
        print(f"  {read}")
    if failed:
        print(f"flat-timing FAIL: {len(failed)} of {len(modes)} modes failed ({', '.join(failed)}), in {elapsed:.0f} s")
        sys.exit(1)
    print(f"flat-timing PASS: {len(modes)} of {len(modes)} modes passed ({', '.join(modes)}), in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
