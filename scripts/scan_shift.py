#!/usr/bin/env python3
"""Shift simulation through every scan chain of a netlist, with the mode change of the specification."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402

# Group clock of each slice; the top's own chains shift on group 0
SLICE_GROUP = [0, 1, 2, 3, 2, 3, 0, 1]
BLOCKS = {"tub_slice", "fakeram7_64x256"}


def fail(message):
    print(f"scan-shift FAIL: {message}")
    sys.exit(1)


def chain_table(level, modules):
    """(chain, cells, parity, group) for every chain of the level, from the netlist."""
    top = modules[level]
    chains, flops, unchained = netlist.trace_chains(top)
    errors = [f"chain {chain.index}: {error}" for chain in chains for error in chain.errors]
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    slice_chains = {}
    if level == "tub":
        inner, _, inner_unchained = netlist.trace_chains(modules["tub_slice"])
        errors += [f"tub_slice chain {chain.index}: {error}" for chain in inner for error in chain.errors]
        if inner_unchained:
            errors.append(f"{len(inner_unchained)} scan flops of tub_slice on no chain")
        slice_chains = {chain.index: chain for chain in inner}
    if errors:
        fail("; ".join(errors[:5]))
    table = []
    for chain in chains:
        cells = len(chain.cells)
        parity = chain.parity
        group = 0
        if chain.through is not None:
            instance, bit = chain.through
            inner = slice_chains[bit]
            cells = len(inner.cells)
            parity = (parity + inner.parity) % 2
            group = SLICE_GROUP[int(re.search(r"(\d+)$", instance).group(1))]
        table.append((chain.index, cells, parity, group))
    return table, len(flops)


def used_cells(modules):
    found = {}
    for module in modules.values():
        for instance in module.instances:
            found.setdefault(instance.cell, set()).update(instance.pins)
    return found


def write_models(path, modules, platform):
    used = used_cells(modules)
    wanted = {name for name in used if name not in modules and name not in BLOCKS}
    cells = liberty.read_cells(liberty.vt_libraries(platform), wanted)
    with open(path, "w") as handle:
        handle.write("// Cell models written from the kit's Liberty by scripts/liberty.py\n")
        for name in sorted(wanted):
            if name in cells:
                handle.write(liberty.model(cells[name]) + "\n\n")
            elif not any(used[name]):
                handle.write(f"module {name} ();\nendmodule\n\n")
            else:
                fail(f"cell {name} is in no Liberty file")
    return cells


def drivers(module, cells):
    found = {}
    for instance in module.instances:
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        for pin, bits in instance.pins.items():
            if cell.directions.get(pin) == "output" and len(bits) == 1:
                found[bits[0]] = (instance, pin)
    return found


def open_clock_gate(module, cells, chain_index, position):
    """The clock gate that clocks a chain's flop at or after a position."""
    chains, _, _ = netlist.trace_chains(module)
    driven = drivers(module, cells)
    by_name = {instance.name: instance for instance in module.instances}
    chain = chains[chain_index]
    for name in chain.cells[position:]:
        net = by_name[name].net("CLK")
        for _ in range(64):
            if net not in driven:
                break
            instance, pin = driven[net]
            if cells[instance.cell].clock_gate:
                return instance
            if not netlist.PASSING.match(instance.cell):
                break
            net = instance.net("A")
    fail(f"no clock gate drives a flop of chain {chain_index} from position {position}")


def escaped(name):
    return name if re.match(r"^[A-Za-z_][\w]*$", name) else "\\" + name + " "


def statement_span(text, instance):
    start = text.find(f"{instance.cell} {escaped(instance.name)}")
    if start < 0:
        fail(f"instance {instance.name} not found in the netlist text")
    return start, text.find(");", start)


def tie_test_enable(text, module, cells, settings):
    gate = open_clock_gate(module, cells, int(settings["chain"]), int(settings["position"]))
    start, end = statement_span(text, gate)
    statement = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end])
    print(f"case: test enable of clock gate {gate.name} tied low")
    return text[:start] + statement + text[end:]


def clock_from_clk(text, module, settings):
    """Registers under a prefix clocked by their own clock OR the functional clock."""
    prefix = settings["prefix"]
    chosen = [instance for instance in module.instances
              if instance.name.startswith(prefix) and instance.net("CLK") is not None]
    if not chosen:
        fail(f"no register under {prefix} in {module.name}")
    clocks = {instance.net("CLK") for instance in chosen}
    if len(clocks) != 1:
        fail(f"the registers under {prefix} have {len(clocks)} clock nets")
    clock = clocks.pop()
    bus_bit = re.match(r"^([A-Za-z_]\w*)\[\d+\]$", clock)
    source = clock if bus_bit and bus_bit.group(1) in module.ranges else escaped(clock)
    for instance in chosen:
        start, end = statement_span(text, instance)
        statement = re.sub(r"\.CLK\([^)]*\)", ".CLK(case_clock)", text[start:end])
        text = text[:start] + statement + text[end:]
    module_start = re.search(rf"\bmodule\s+{module.name}\b", text).start()
    end = text.find("endmodule", module_start)
    patch = (f"  wire case_clock;\n  OR2x2_ASAP7_75t_R case_clock_or (.A({source}), .B(clk), "
             f".Y(case_clock));\n")
    print(f"case: {len(chosen)} registers under {prefix} clocked by {clock} or clk")
    return text[:end] + patch + text[end:]


def apply_case(texts, modules, cells, case_path):
    """Edits of a bad-input case, made to the netlist text of the module that each names."""
    for line in open(case_path):
        words = line.split("#")[0].split()
        if not words:
            continue
        settings = dict(word.split("=") for word in words[1:])
        if words[0] == "tie_clock_gate_test_enable":
            texts["tub_slice"] = tie_test_enable(texts["tub_slice"], modules["tub_slice"], cells, settings)
        elif words[0] == "clock_from_clk":
            level = settings.get("level", "tub")
            texts[level] = clock_from_clk(texts[level], modules[level], settings)
        else:
            fail(f"unknown edit {words[0]} in {case_path}")
    return texts


def bench(level, module, table, shifts, seed):
    chains = len(table)
    first = table[0][0]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    declared = set()
    for port in module.ports:
        direction = module.directions[port]
        width = len(module.bits(port))
        vector = f"[{width - 1}:0] " if port in module.ranges else ""
        if direction == "input":
            lines.append(f"  logic {vector}{port} = '0;")
        else:
            lines.append(f"  wire {vector}{port};")
        declared.add(port)
        connections.append(f".{port}({port})")
    lines.append(f"  {level} dut ({', '.join(connections)});")
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int SHIFTS = {shifts};")
    lines.append(f"  int index [CHAINS] = '{{{', '.join(str(row[0] - first) for row in table)}}};")
    lines.append(f"  int length [CHAINS] = '{{{', '.join(str(row[1]) for row in table)}}};")
    lines.append(f"  bit parity [CHAINS] = '{{{', '.join(str(row[2]) for row in table)}}};")
    lines.append(f"  int group [CHAINS] = '{{{', '.join(str(row[3]) for row in table)}}};")
    clocks = "tclk" if level == "tub" else "scan_clk"
    resets = ["rst_n"] + (["presetn"] if level == "tub" else [])
    lines.append(f"""
  bit pattern [CHAINS][SHIFTS];
  int count [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  int phase_errors;
  bit captured;
  int misses_after_capture;
  int phase_errors_after_capture;

  task automatic pulse(input int g);
    for (int c = 0; c < CHAINS; c++) begin
      if (group[c] == g) begin
        pattern[c][count[c]] = 1'($urandom);
        scan_in[index[c]] = pattern[c][count[c]];
      end
    end
    #0.625;
{"    if (tclk_phase !== 2'(g)) begin phase_errors++; if (captured) phase_errors_after_capture++; end" if level == "tub" else ""}
    #0.625;
{"    tclk = 1;" if level == "tub" else "    scan_clk = 1;"}
    #0.625;
    for (int c = 0; c < CHAINS; c++) begin
      if (group[c] == g) begin
        count[c]++;
        if (count[c] >= length[c]) begin
          compared[c]++;
          if (scan_out[index[c]] !== (pattern[c][count[c] - length[c]] ^ parity[c])) begin
            if (mismatches[c] == 0) first_miss[c] = count[c];
            mismatches[c]++;
            if (captured) misses_after_capture++;
          end
        end
      end
    end
    #0.625;
{"    tclk = 0;" if level == "tub" else "    scan_clk = 0;"}
  endtask

  initial begin
    int failed;
    void'($urandom({seed}));
    {' '.join(f"{reset} = 1;" for reset in resets)}
    // Function mode, every clock stopped low. A two-state simulator clears
    // the test clock counter only on an edge of test_mode, so it starts high.
    test_mode = 1;
    #5;
    test_mode = 0;
    #20;
    // Mode change with the clocks stopped: test_mode first, then scan_en
    test_mode = 1;
    #10;
    scan_en = 1;
    #10;
{"    if (tclk_phase !== 2'd0) phase_errors++;" if level == "tub" else ""}
    for (int step = 0; step < 4 * SHIFTS; step++) begin
{"      pulse(step % 4);" if level == "tub" else "      if (step % 4 == 0) pulse(0); else #2.5;"}
    end
    // A capture between two shifts, with the mode changes of the specification:
    // scan_en falls with every clock stopped, one pulse of the functional clock
    // captures, and scan_en rises again before the next shift. The chains then
    // hold captured data, so the comparison starts again once the new pattern
    // has filled each chain.
    #10;
    scan_en = 0;
    #10;
    clk = 1;
    #2.5;
    clk = 0;
    #10;
    scan_en = 1;
    captured = 1;
    #10;
{"    if (tclk_phase !== 2'd0) begin phase_errors++; phase_errors_after_capture++; end" if level == "tub" else ""}
    for (int c = 0; c < CHAINS; c++) count[c] = 0;
    for (int step = 0; step < 4 * SHIFTS; step++) begin
{"      pulse(step % 4);" if level == "tub" else "      if (step % 4 == 0) pulse(0); else #2.5;"}
    end
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0 || compared[c] < 2 * length[c]) failed++;
      $display("CHAIN %0d cells %0d parity %0d group %0d shifts %0d compared %0d mismatches %0d first_miss %0d",
        index[c] + {first}, length[c], parity[c], group[c], count[c], compared[c], mismatches[c], first_miss[c]);
    end
    $display("PHASE_ERRORS %0d", phase_errors);
    $display("AFTER_CAPTURE misses %0d tclk_phase errors %0d", misses_after_capture, phase_errors_after_capture);
    $display("FAILED_CHAINS %0d", failed);
    $finish;
  end
endmodule
""")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tub_slice", "tub"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--sram-model", default="tb/fakeram7_64x256_model.sv")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--case")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    sources = [arguments.netlist]
    if arguments.level == "tub":
        if not arguments.slice_netlist:
            fail("the top needs --slice-netlist")
        sources.append(arguments.slice_netlist)
    for path in sources + [arguments.sram_model]:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.work, exist_ok=True)

    modules = {}
    for path in sources:
        modules.update(netlist.read(path))
    if arguments.level not in modules:
        fail(f"no module {arguments.level} in {arguments.netlist}")
    models = os.path.join(arguments.work, "cells.v")
    cells = write_models(models, modules, arguments.platform)

    netlist_files = list(sources)
    if arguments.case:
        levels = [arguments.level] + (["tub_slice"] if arguments.level == "tub" else [])
        texts = {level: open(path).read() for level, path in zip(levels, sources)}
        edited = apply_case(dict(texts), modules, cells, arguments.case)
        for position, level in enumerate(levels):
            if edited[level] != texts[level]:
                path = os.path.join(arguments.work, f"edited_{level}.v")
                with open(path, "w") as handle:
                    handle.write(edited[level])
                netlist_files[position] = path
                modules.update(netlist.read(path))
        cells = write_models(models, modules, arguments.platform)

    table, _ = chain_table(arguments.level, modules)
    flops = sum(row[1] for row in table)
    if not table:
        fail("no scan chains")
    shifts = 2 * max(row[1] for row in table)
    tb = os.path.join(arguments.work, "scan_shift_tb.sv")
    with open(tb, "w") as handle:
        handle.write(bench(arguments.level, modules[arguments.level], table, shifts, arguments.seed))

    # Verilator: two-state, so the comparison starts only once the pattern has filled the chain
    objects = os.path.join(arguments.work, "obj")
    command = ["verilator", "--binary", "--timing", "-O1", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "scan_shift", "-j", str(arguments.threads),
               "-CFLAGS", "-O1", models, arguments.sram_model] + netlist_files + [tb]
    started = time.time()
    with open(os.path.join(arguments.work, "build.log"), "w") as log:
        build = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if build.returncode != 0:
        fail(f"Verilator build failed, see {arguments.work}/build.log")
    built = time.time()
    run = subprocess.run([os.path.join(objects, "scan_shift"), f"+verilator+seed+{arguments.seed}",
                          "+verilator+rand+reset+2"], capture_output=True, text=True)
    with open(os.path.join(arguments.work, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    finished = time.time()

    results = {}
    phase_errors = failed = after_capture = None
    for line in run.stdout.splitlines():
        match = re.match(r"CHAIN (\d+) cells (\d+) parity (\d) group (\d) shifts (\d+) compared (\d+) mismatches (\d+) first_miss (\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("PHASE_ERRORS"):
            phase_errors = int(line.split()[1])
        elif line.startswith("AFTER_CAPTURE"):
            match = re.match(r"AFTER_CAPTURE misses (\d+) tclk_phase errors (\d+)$", line)
            if match:
                after_capture = (int(match.group(1)), int(match.group(2)))
        elif line.startswith("FAILED_CHAINS"):
            failed = int(line.split()[1])
    if run.returncode != 0 or failed is None or phase_errors is None or after_capture is None or len(results) != len(table):
        fail(f"simulation did not finish (exit {run.returncode}), see {arguments.work}/run.log")

    report = os.path.join(arguments.work, "chains.csv")
    with open(report, "w") as handle:
        handle.write("chain,cells,parity,group,shifts,compared,mismatches,first_mismatch_shift\n")
        for chain, values in sorted(results.items()):
            handle.write(",".join(str(value) for value in [chain] + values) + "\n")
    bad = [chain for chain, values in results.items() if values[5] or values[4] < 2 * values[0]]
    compared = sum(values[4] for values in results.values())
    misses = sum(values[5] for values in results.values())
    timing = f"build {built - started:.0f} s, run {finished - built:.0f} s"
    for chain in bad[:8]:
        values = results[chain]
        print(f"chain {chain}: {values[5]} of {values[4]} bits wrong, first at shift {values[6]}")
    summary = (f"{len(table)} chains, {flops} scan flops, {compared} bits compared over two shifts of "
               f"{shifts} with a capture between, {len(bad)} chains wrong, {phase_errors} tclk_phase errors; "
               f"after the capture {after_capture[0]} of {misses} wrong bits and {after_capture[1]} of "
               f"{phase_errors} tclk_phase errors ({timing})")
    if bad or phase_errors or failed:
        print(f"scan-shift FAIL {arguments.level}: {summary}")
        sys.exit(1)
    print(f"scan-shift PASS {arguments.level}: {summary}")


if __name__ == "__main__":
    main()
