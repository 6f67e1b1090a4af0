#!/usr/bin/env python3
"""Clock insertion delays of the whole block from the final layouts, by mode, corner and clock, for integration."""

import argparse
import os
import re
import subprocess
import sys

MODES = {"func": "constraints/tub_func.sdc", "shift": "constraints/tub_shift.sdc"}
CORNERS = {"slow": "SS", "fast": "FF"}
# Ports whose case analysis is taken off in each mode's session (see clocks.tcl)
FREE_PORTS = {"func": "", "shift": "scan_en"}
# Clocks that must reach registers in each mode
EXPECTED = {"func": ["clk", "pclk"], "shift": ["tclk_g0", "tclk_g1", "tclk_g2", "tclk_g3"]}


def fail(message):
    print(f"clocks FAIL: {message}")
    sys.exit(1)


def where(pin):
    if re.search(r"u_macro/clk$", pin):
        return "SRAMs"
    return "slices" if pin.startswith("u_slice") else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="summarize the listings already in --work")
    parser.add_argument("--min-pins", type=int, default=64000,
                        help="clock pins that each mode must reach (the block has 64,625 registers and 16 SRAMs)")
    arguments = parser.parse_args()
    for path in [arguments.top_netlist, arguments.slice_netlist, arguments.top_spef, arguments.slice_spef,
                 *MODES.values()]:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clocks.tcl")

    sessions = {}
    for mode, sdc in ([] if arguments.reuse else MODES.items()):
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            listing = os.path.join(arguments.work, f"{name}.txt")
            if os.path.exists(listing):
                os.remove(listing)
            environment = dict(os.environ, CORNER=corner, PLATFORM_DIR=arguments.platform, OUT_FILE=listing,
                               TOP_NETLIST=arguments.top_netlist, SLICE_NETLIST=arguments.slice_netlist,
                               TOP_SPEF=arguments.top_spef, SLICE_SPEF=arguments.slice_spef, SDC=sdc, FREE_PORTS=FREE_PORTS[mode])
            log = open(os.path.join(arguments.work, f"{name}.log"), "w")
            sessions[name] = subprocess.Popen(["sta", "-no_splash", "-exit", "-threads", "2", script],
                                              env=environment, stdout=log, stderr=subprocess.STDOUT)
    for name in [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]:
        session = sessions.get(name)
        try:
            if session is None:
                code = 0
                if not os.path.exists(os.path.join(arguments.work, f"{name}.txt")):
                    fail(f"no listing {name}.txt in {arguments.work} to reuse")
            else:
                code = session.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            session.kill()
            fail(f"the {name} session ran past {arguments.timeout} s")
        log = os.path.join(arguments.work, f"{name}.log")
        if code != 0:
            fail(f"the {name} session stopped with exit {code}, see {log}")
        text = open(log).read()
        if "clock arrivals done" not in text:
            fail(f"the {name} session did not finish, see {log}")
        unmatched = len(re.findall(r"^Warning 16(48|50):", text, re.M))
        if unmatched:
            fail(f"{unmatched} parasitics name instances or nets that the netlists lack, see {log}")

    lines = ["Clock insertion delays of tub with its eight slices, from the final netlists and routed parasitics",
             f"(top {arguments.top_netlist} and {arguments.top_spef}, slices {arguments.slice_netlist} and "
             f"{arguments.slice_spef}).",
             "Rising arrival at each register and SRAM clock pin, from the clock's edge at its port (a test group's",
             "from the edge of tclk that it follows), early and late as the constraints' derates give them, in ps.",
             "The SRAMs have a typical view only. In shift, scan_en is left free in the session, since OpenSTA",
             "passes no edge through a clock gate whose test enable is held at 1, and the ten clock muxes are held",
             "on their shift inputs. Made by scripts/handoff/clocks.py.",
             ""]
    header = f"{'mode':6} {'corner':6} {'clock':10} {'where':7} {'pins':>6} {'earliest':>9} {'latest':>9} {'spread':>7}"
    lines.append(header)
    problems = []
    for mode in MODES:
        for corner, process in CORNERS.items():
            figures = {}
            pins = {}
            for line in open(os.path.join(arguments.work, f"{mode}_{corner}.txt")):
                words = line.split()
                if len(words) != 4:
                    fail(f"unparsed line in {mode}_{corner}.txt: {line.strip()}")
                clock, early, late, pin = words[0], float(words[1]), float(words[2]), words[3]
                if not clock.startswith("tester"):
                    pins[pin] = pins.get(pin, 0) + 1
                figures.setdefault((clock, where(pin)), []).append((early, late))
            for clock in EXPECTED[mode]:
                if not any(key[0] == clock for key in figures):
                    problems.append(f"{mode} at {process}: no register is clocked by {clock}")
            reached = set(pins)
            multiple = [pin for pin, count in pins.items() if count > 1]
            if multiple:
                problems.append(f"{mode} at {process}: {len(multiple)} clock pins reached by more than one clock, "
                                f"such as {multiple[0]}")
            if len(reached) < arguments.min_pins:
                problems.append(f"{mode} at {process}: {len(reached)} clock pins reached, fewer than "
                                f"{arguments.min_pins}")
            for (clock, place), values in sorted(figures.items()):
                if clock.startswith("tester") or clock.endswith("_apb") and place != "top":
                    continue
                offset = 0.0
                if match := re.fullmatch(r"tclk_g(\d)", clock):
                    # A group clock rises at an edge of tclk; its insertion is counted from that edge.
                    offset = 2500.0 * int(match.group(1))
                earliest = min(early for early, _ in values) - offset
                latest = max(late for _, late in values) - offset
                middle = [(early + late) / 2 for early, late in values]
                lines.append(f"{mode:6} {process:6} {clock:10} {place:7} {len(values):6d} {earliest:9.1f} "
                             f"{latest:9.1f} {max(middle) - min(middle):7.1f}")
    lines.append("")
    lines.append("earliest: the smallest early arrival; latest: the largest late arrival; spread: the range of the")
    lines.append("arrivals midway between early and late.")
    if problems:
        fail("; ".join(problems))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clocks PASS: insertion delays of {len(MODES)} modes at SS and FF written to {arguments.output}")


if __name__ == "__main__":
    main()
