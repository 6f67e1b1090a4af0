#!/usr/bin/env python3
"""Placed cells of one level by kind, from its DEF, with the synthesized netlist and the stage checkpoints."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# Classes in the order of the tables. Stage reports count every cell but those
# of the last five.
CLASSES = [
    "logic", "scan flops", "flops", "clock gates", "tie cells", "scan enable and scan-out buffers",
    "port buffers", "clock tree buffers", "design repair buffers", "setup repair cells", "hold cells",
    "of no class", "tap cells", "row-end cells", "fill cells", "decap cells", "macros",
]
UNCOUNTED = {"tap cells", "row-end cells", "fill cells", "decap cells", "macros"}

# Names that the flow's own scripts and the layout steps give the cells they add
INSERTED = [
    ("scan enable and scan-out buffers", "scan_en_*_buffer", re.compile(r"^scan_en_\w+_buffer$")),
    ("scan enable and scan-out buffers", "scan_out_*_buffer", re.compile(r"^scan_out_\d+_buffer$")),
    ("port buffers", "input*", re.compile(r"^input\d+$")),
    ("port buffers", "output*", re.compile(r"^output\d+$")),
    ("clock tree buffers", "clkbuf_*", re.compile(r"^clkbuf_\w+$")),
    # A copy of the leaf buffer for each SRAM clock pin, placed by the clock tree script
    ("clock tree buffers", "*_clock_buffer", re.compile(r"^\S+_clock_buffer$")),
    ("design repair buffers", "load_slew*", re.compile(r"^load_slew\d+$")),
    ("design repair buffers", "max_length*", re.compile(r"^max_length\d+$")),
    ("design repair buffers", "wire*", re.compile(r"^wire\d+$")),
    ("design repair buffers", "fanout*", re.compile(r"^fanout\d+$")),
    ("setup repair cells", "rebuffer*", re.compile(r"^rebuffer\d+$")),
    ("setup repair cells", "split*", re.compile(r"^split\d+$")),
    ("setup repair cells", "remap*", re.compile(r"^remap\d+$")),
    ("hold cells", "hold*", re.compile(r"^hold\d+$")),
    # The top's last fixes (flow/fix.tcl)
    ("port buffers", "*_port_buffer*", re.compile(r"^\S+_port_buffer\d+$")),
    ("design repair buffers", "slew_buffer*", re.compile(r"^slew_buffer\d+$")),
]
PHYSICAL = [
    ("tap cells", re.compile(r"^(TAP)_TAPCELL_ROW_[\d_]+$")),
    ("row-end cells", re.compile(r"^(PHY_EDGE_ROW)_[\d_]+_(Left|Right)_\d+$")),
]
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_\w+$")
DECAP = re.compile(r"^DECAP\w*_ASAP7_75t_\w+$")
STAGE = re.compile(r"^(\d+)_(\w+)\.rpt$")


class CensusError(Exception):
    pass


# Direction of each (master, pin), filled by read_lef_masters
PIN_DIRECTIONS = {}


def read_lef_masters(paths):
    """LEF class and area in um2 of every master."""
    classes = {}
    areas = {}
    for path in paths:
        if not os.path.exists(path):
            raise CensusError(f"missing LEF {path}")
        macro = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                PIN_DIRECTIONS[(macro, pin)] = words[1]
            elif words[:1] == ["CLASS"] and macro and macro not in classes:
                classes[macro] = " ".join(words[1:])
            elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
                areas[macro] = float(words[1]) * float(words[3])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    missing = sorted(set(classes) - set(areas))
    if missing:
        raise CensusError(f"LEF gives no size of {', '.join(missing[:5])}")
    return {macro: (classes[macro], areas[macro]) for macro in classes}


def read_components(path):
    """Name, master and placement status of every component of a DEF."""
    components = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r"^COMPONENTS \d+ ;", line):
                    inside = True
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise CensusError(f"unreadable component in {path}: {' '.join(words)[:80]}")
            status = "UNPLACED"
            for word in ("PLACED", "FIXED", "COVER", "FIRM"):
                if word in words:
                    status = word
            components.append((re.sub(r"\\(.)", r"\1", words[1]), words[2], status))
    if not inside:
        raise CensusError(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise CensusError(f"{path} declares {declared} components and holds {len(components)}")
    return components


def read_synthesized(path, level):
    modules = netlist.read(path)
    if level not in modules:
        raise CensusError(f"no module {level} in {path}")
    return {instance.name: instance.cell for instance in modules[level].instances}


def classify(name, master, lef_class, synthesized):
    """Class of one instance and the label it is counted under, or None for an unknown kind."""
    if lef_class.startswith("BLOCK"):
        return "macros", master
    if DECAP.match(master):
        return "decap cells", "DECAP*"
    if lef_class == "CORE SPACER":
        return "fill cells", "FILLER*"
    if lef_class == "CORE WELLTAP":
        for kind, pattern in PHYSICAL:
            match = pattern.match(name)
            if match:
                return kind, match.group(1) + "_*"
        return None
    if TIE.match(master):
        return "tie cells", "synthesis" if name in synthesized else "placement copies"
    if name in synthesized:
        if SCAN_FLOP.match(master):
            return "scan flops", "synthesis names"
        if FLOP.match(master):
            return "flops", "synthesis names"
        if CLOCK_GATE.match(master):
            return "clock gates", "inferred" if name.startswith("clockgate$") else "RTL wrappers"
        return "logic", "synthesis names"
    for kind, label, pattern in INSERTED:
        if pattern.match(name):
            return kind, label
    return None


def census(path, masters, synthesized):
    """Count and area of each class, by label, with the instances of no class."""
    counts = {kind: {} for kind in CLASSES}
    unknown = []
    unplaced = 0
    for name, master, status in read_components(path):
        if master not in masters:
            raise CensusError(f"{path}: {name} is a {master}, which no LEF given defines")
        lef_class, cell_area = masters[master]
        if status == "UNPLACED":
            unplaced += 1
        found = classify(name, master, lef_class, synthesized)
        if found is None:
            unknown.append((name, master))
            found = ("of no class", master)
        kind, label = found
        count, total_area = counts[kind].get(label, (0, 0.0))
        counts[kind][label] = (count + 1, total_area + cell_area)
    return counts, unknown, unplaced


def total(counts, kind):
    return sum(count for count, _ in counts[kind].values())


def area(counts, kind):
    return sum(value for _, value in counts[kind].values())


def counted_cells(counts):
    return sum(total(counts, kind) for kind in CLASSES if kind not in UNCOUNTED)


def counted_area(counts):
    return sum(area(counts, kind) for kind in CLASSES if kind not in UNCOUNTED)


def read_stage_reports(folder, level):
    """Stage reports of a build folder in flow order, each with its cells, scan flops and cell area."""
    stages = []
    for path in glob.glob(os.path.join(folder, "*.rpt")):
        match = STAGE.match(os.path.basename(path))
        if not match:
            continue
        stage = f"{match.group(1)}_{match.group(2)}"
        text = open(path).read()
        if not text.startswith(f"stage {stage} of {level}\n"):
            continue
        cells = re.search(r"^cells (\d+), flops \d+, scan flops (\d+)$", text, re.MULTILINE)
        cell_area = re.search(r"^cell area ([\d.]+) um2,", text, re.MULTILINE)
        if not cells or not cell_area:
            raise CensusError(f"{path} lacks its line of cells or of cell area")
        stages.append((int(match.group(1)), stage,
                       {"cells": int(cells.group(1)), "scan flops": int(cells.group(2)),
                        "area": float(cell_area.group(1))}))
    return [stage[1:] for stage in sorted(stages)]


def compare(stage, counts, report):
    """Differences between a checkpoint's census and its stage report, which counts taps in the cell area."""
    problems = []
    if counted_cells(counts) != report["cells"]:
        problems.append(f"{stage} counts {counted_cells(counts)} cells against {report['cells']} in its report")
    if total(counts, "scan flops") != report["scan flops"]:
        problems.append(f"{stage} counts {total(counts, 'scan flops')} scan flops against {report['scan flops']}")
    report_area = counted_area(counts) + area(counts, "tap cells") + area(counts, "row-end cells")
    if abs(report_area - report["area"]) > 0.1:
        problems.append(f"{stage} counts {report_area:.1f} um2 of cells and taps against {report['area']:.1f}")
    return problems


def number(value):
    return f"{value:,}"


def print_table(header, rows, rst, title):
    if rst:
        print(f".. list-table:: {title}")
        print("   :header-rows: 1")
        print()
        for row in [header] + rows:
            print(f"   * - {row[0]}")
            for cell in row[1:]:
                print(f"     - {cell}")
        print()
        return
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    numeric = [column > 0 and all(re.match(r"^[\d,.%]*$", str(row[column])) for row in rows)
               for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if right else str(cell).ljust(width)
                 for cell, width, right in zip(row, widths, numeric)]
        print("  ".join(cells).rstrip())
    print()


def read_nets(path):
    """Connections of every net of a DEF: a list of (instance, pin), with PIN for a port."""
    nets = []
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r"^NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = text.split("+", 1)[0]
            if not head.lstrip().startswith("-"):
                raise CensusError(f"unreadable net in {path}: {head[:80]}")
            nets.append([(re.sub(r"\\(.)", r"\1", instance), pin)
                         for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
    if not inside:
        raise CensusError(f"{path} has no NETS section")
    return nets


def end_kind(instance, pin, masters_of, kinds, output):
    """What a chain of hold cells starts from (output) or ends at, in words."""
    if instance == "PIN":
        return "an output port" if not output else "an input port"
    kind = kinds[instance]
    master = masters_of[instance]
    if kind == "macros":
        return f"{'an output' if output else 'an input'} of {master}"
    if kind == "port buffers":
        return "an input port's buffer" if instance.startswith("input") else "an output port's buffer"
    if kind == "scan flops":
        if output:
            return "a flop's output"
        return "a flop's scan input" if pin == "SI" else "a flop's data input" if pin == "D" else f"a flop's {pin}"
    if kind == "clock gates":
        return "a clock gate's output" if output else "a clock gate's enable"
    return f"{'an output' if output else 'an input'} of {kind}" if kind != "logic" else \
        ("a logic output" if output else "a logic input")


def hold_breakdown(path, masters, synthesized):
    """Hold cells counted by the cell that drives their chain and the pins that it ends at."""
    masters_of = {}
    kinds = {}
    for name, master, _ in read_components(path):
        masters_of[name] = master
        found = classify(name, master, masters[master][0], synthesized)
        kinds[name] = found[0] if found else "of no class"
    driver_of = {}
    sinks_of = {}
    for connections in read_nets(path):
        drivers = []
        loads = []
        for instance, pin in connections:
            if instance == "PIN":
                # A port: an input drives the net, an output loads it. The DEF's PINS section is not read, so a
                # port is taken by whether the net has another driver.
                loads.append((instance, pin))
                continue
            if instance not in masters_of:
                raise CensusError(f"{path}: net pin of unknown instance {instance}")
            direction = PIN_DIRECTIONS.get((masters_of[instance], pin))
            if direction is None:
                raise CensusError(f"{path}: no direction for pin {pin} of {masters_of[instance]}")
            (drivers if direction == "OUTPUT" else loads).append((instance, pin))
        if not drivers:
            ports = [load for load in loads if load[0] == "PIN"]
            if not ports:
                continue
            drivers = ports[:1]
            loads = [load for load in loads if load not in drivers]
        else:
            loads = [load for load in loads]
        for instance, pin in loads:
            if instance != "PIN" and kinds[instance] == "hold cells":
                driver_of[instance] = drivers[0]
        for instance, pin in drivers:
            if instance != "PIN" and kinds[instance] == "hold cells":
                sinks_of[instance] = loads
    holds = [name for name, kind in kinds.items() if kind == "hold cells"]
    counts = {}
    for name in holds:
        start = driver_of.get(name)
        seen = {name}
        while start and start[0] != "PIN" and kinds[start[0]] == "hold cells" and start[0] not in seen:
            seen.add(start[0])
            start = driver_of.get(start[0])
        ends = set()
        queue = [name]
        seen = {name}
        while queue:
            cell = queue.pop()
            for instance, pin in sinks_of.get(cell, []):
                if instance != "PIN" and kinds[instance] == "hold cells":
                    if instance not in seen:
                        seen.add(instance)
                        queue.append(instance)
                else:
                    ends.add(end_kind(instance, pin, masters_of, kinds, False))
        source = end_kind(start[0], start[1], masters_of, kinds, True) if start else "no driver"
        sink = " and ".join(sorted(ends)) if ends else "no load"
        counts[(source, sink)] = counts.get((source, sink), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--synth", required=True, help="the level's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--stages", help="build folder whose stage reports and DEFs are counted too")
    parser.add_argument("--rst", action="store_true", help="list-tables for the documents")
    parser.add_argument("--hold", action="store_true",
                        help="hold cells by the cell that drives their chain and the pins that it ends at")
    parser.add_argument("--check", action="store_true",
                        help="fail on an instance of no class, an unplaced cell or a count unlike the stage report's")
    arguments = parser.parse_args()
    level = arguments.level

    try:
        for path in [arguments.def_path, arguments.synth]:
            if not os.path.exists(path):
                raise CensusError(f"missing input {path}")
        masters = read_lef_masters(arguments.lef)
        synthesized = read_synthesized(arguments.synth, level)
        counts, unknown, unplaced = census(arguments.def_path, masters, synthesized)
        placed_names = {name for name, _, _ in read_components(arguments.def_path)}

        stages = []
        if arguments.stages:
            for stage, report in read_stage_reports(arguments.stages, level):
                path = os.path.join(arguments.stages, f"{stage}.def")
                if not os.path.exists(path):
                    raise CensusError(f"stage {stage} has a report and no DEF in {arguments.stages}")
                stage_counts, stage_unknown, _ = census(path, masters, synthesized)
                stages.append((stage, report, stage_counts, len(stage_unknown)))
            if not stages:
                raise CensusError(f"no stage report of {level} in {arguments.stages}")
    except (CensusError, OSError, ValueError) as error:
        print(f"cell-census FAIL {level}: {error}")
        sys.exit(1)

    # Synthesis
    is_macro = {name: masters.get(cell, ("",))[0].startswith("BLOCK") for name, cell in synthesized.items()}
    synthesized_cells = [name for name in synthesized if not is_macro[name]]
    kept = sum(1 for name in synthesized_cells if name in placed_names)
    cells = counted_cells(counts)
    print(f"{level}: {number(cells)} cells of {counted_area(counts):.1f} um2 in {arguments.def_path} "
          f"(all but macros, taps, row ends and fill), {number(total(counts, 'macros'))} macros")
    print(f"{level}: synthesis gave {number(len(synthesized_cells))} standard cells and "
          f"{len(synthesized) - len(synthesized_cells)} macros in {arguments.synth}; {number(kept)} of those cells "
          f"are placed, {number(len(synthesized_cells) - kept)} were removed by the flow")
    print()

    # Final census
    rows = []
    for kind in CLASSES:
        count = total(counts, kind)
        if count == 0:
            continue
        share = "" if kind in UNCOUNTED else f"{100.0 * count / cells:.1f}%"
        labels = ", ".join(f"{label} {number(value[0])}" for label, value in
                           sorted(counts[kind].items(), key=lambda item: -item[1][0]))
        rows.append([kind, number(count), share, f"{area(counts, kind):.1f}", labels])
    rows.append(["cells counted", number(cells), "100.0%", f"{counted_area(counts):.1f}",
                 "all but taps, row ends, fill and macros"])
    print_table(["Class", "Cells", "Share", "Area (um2)", "Named"], rows, arguments.rst,
                f"Placed cells of {level} by class")

    if arguments.hold:
        try:
            breakdown = hold_breakdown(arguments.def_path, masters, synthesized)
        except (CensusError, OSError) as error:
            print(f"cell-census FAIL {level}: {error}")
            sys.exit(1)
        holds = total(counts, "hold cells")
        rows = [[source, sink, number(count), f"{100.0 * count / holds:.1f}%"]
                for (source, sink), count in sorted(breakdown.items(), key=lambda item: -item[1])]
        rows.append(["all", "", number(sum(breakdown.values())), "100.0%"])
        print_table(["Chain driven by", "Chain ends at", "Hold cells", "Share"], rows, arguments.rst,
                    f"Hold cells of {level} by the ends of their chains")
        if sum(breakdown.values()) != holds:
            print(f"cell-census FAIL {level}: {sum(breakdown.values())} hold cells traced of {holds}")
            sys.exit(1)

    problems = []
    for name, master in unknown[:20]:
        print(f"of no class: {name} ({master})")
    if unknown:
        problems.append(f"{len(unknown)} instance{'s' if len(unknown) > 1 else ''} of no class")
    if unplaced:
        problems.append(f"{unplaced} unplaced components")

    # Stages
    if stages:
        header = ["Class"] + [stage for stage, _, _, _ in stages]
        rows = []
        for kind in CLASSES:
            if kind in UNCOUNTED or all(total(stage_counts, kind) == 0 for _, _, stage_counts, _ in stages):
                continue
            rows.append([kind] + [number(total(stage_counts, kind)) for _, _, stage_counts, _ in stages])
        rows.append(["cells counted"] + [number(counted_cells(stage_counts)) for _, _, stage_counts, _ in stages])
        rows.append(["cells in the stage report"] + [number(report["cells"]) for _, report, _, _ in stages])
        print_table(header, rows, arguments.rst, f"Cells of {level} after each stage")
        for stage, report, stage_counts, unknown_count in stages:
            problems += compare(stage, stage_counts, report)
            if unknown_count:
                problems.append(f"{stage} has {unknown_count} instances of no class")
        last_stage, _, last_counts, _ = stages[-1]
        if any(total(last_counts, kind) != total(counts, kind) for kind in CLASSES):
            problems.append(f"the last stage, {last_stage}, differs from {arguments.def_path}")
        print(f"{level}: stage reports and DEFs read from {arguments.stages}: "
              f"{', '.join(stage for stage, _, _, _ in stages)}")

    if arguments.check:
        if problems:
            print(f"cell-census FAIL {level}: {'; '.join(problems)}")
            sys.exit(1)
        checked = f", matching {len(stages)} stage reports" if stages else ""
        print(f"cell-census PASS {level}: {number(cells)} cells and "
              f"{number(sum(total(counts, kind) for kind in UNCOUNTED))} physical cells and macros, each of a class"
              f"{checked}")
    elif problems:
        print(f"cell-census {level}: {'; '.join(problems)}")


if __name__ == "__main__":
    main()
