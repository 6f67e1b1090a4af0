#!/usr/bin/env python3
"""Map of every scan cell to its chain, position, polarity, clocks and placed location, checked against both levels."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from scan_shift import SLICE_GROUP  # noqa: E402

SLICE_CHAINS = 8
TOP_CHAINS = 68
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_\w+$")
CLOCK_MUX = re.compile(r"^AO22x\d+_ASAP7_75t_\w+$")
TEST_CLOCK_GATE = re.compile(r"^u_test_clock\.g_group\[(\d)\]\.u_gate\.u_icg$")
SHIFT_CLOCK = re.compile(r"^(tclk_g\d|scan_clk)$")
# Registers that the specification keeps out of the chains
OUTSIDE_CHAINS = ("u_core_reset_sync.", "u_apb_reset_sync.", "u_test_clock.")
COLUMNS = ["chain", "position", "instance", "cell", "clock", "shift_clock", "x_um", "y_um",
           "scan_out_inversion", "scan_in_inversion"]


def fail(message):
    print(f"scan-map FAIL: {message}")
    sys.exit(1)


def cell_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def centre(placement, size, units):
    """Centre of a placed cell in database units."""
    width, height = (value * units for value in size)
    if placement.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return placement.x + width / 2, placement.y + height / 2


def transform(point, placement, die):
    """A point of a block, in its own database units, placed in its parent with one of the four row orientations.

    Both levels use the same database units, which main() checks.
    """
    flips = {"N": (False, False), "FS": (False, True), "FN": (True, False), "S": (True, True)}
    if placement.orientation not in flips:
        fail(f"block orientation {placement.orientation} is not handled")
    mirror_x, mirror_y = flips[placement.orientation]
    x = point[0] - die[0]
    y = point[1] - die[1]
    width = die[2] - die[0]
    height = die[3] - die[1]
    return (placement.x + (width - x if mirror_x else x), placement.y + (height - y if mirror_y else y))


def read_case(path):
    edits = []
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] not in ("swap_neighbours", "orientation", "swap_bits"):
            fail(f"unknown edit {words[0]} in {path}")
        edits.append((words[0], dict(word.split("=") for word in words[1:])))
    if not edits:
        fail(f"no edit in {path}")
    return edits


def swap_neighbours(module, settings):
    """Two neighbours of a chain trade places in the DEF's connectivity."""
    chains, _, _ = netlist.trace_chains(module)
    by_name = {instance.name: instance for instance in module.instances}
    cells = chains[int(settings["chain"])].cells
    position = int(settings["position"])
    if position < 1 or position + 2 >= len(cells):
        fail(f"position {position} is not inside chain {settings['chain']}")
    before, first, second, after = (by_name[name] for name in cells[position - 1:position + 3])
    # before -> first -> second -> after becomes before -> second -> first -> after
    second.pins["SI"] = [before.net("QN")]
    first.pins["SI"] = [second.net("QN")]
    after.pins["SI"] = [first.net("QN")]
    print(f"case: {first.name} and {second.name} swapped on chain {settings['chain']} in the DEF")


def swap_bits(module, settings):
    """Two bits of an instance's bus trade nets in the netlist."""
    instance = next((item for item in module.instances if item.name == settings["instance"]), None)
    if instance is None or settings["pin"] not in instance.pins:
        fail(f"no pin {settings['pin']} on {settings['instance']} in the netlist")
    bits = instance.pins[settings["pin"]]
    first, second = (len(bits) - 1 - int(bit) for bit in settings["bits"].split(","))
    bits[first], bits[second] = bits[second], bits[first]
    print(f"case: {settings['instance']}/{settings['pin']} bits {settings['bits']} swapped in the netlist")


class ClockTracer:
    """Clock roots of a net: input ports and the test clock group gates, through the clock tree."""

    def __init__(self, module):
        self.connectivity = netlist.Connectivity(module)
        find = self.connectivity.find
        self.inputs = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.inputs[find(bit)] = port
        self.drivers = {}
        for instance in module.instances:
            for pin in ("Y", "GCLK"):
                net = instance.net(pin)
                if net is not None:
                    self.drivers[find(net)] = instance
        self.known = {}

    def roots(self, net):
        net = self.connectivity.find(net)
        if net in self.known:
            return self.known[net]
        instance = self.drivers.get(net)
        if net in self.inputs:
            found = {self.inputs[net]}
        elif instance is None:
            found = {f"<undriven {net}>"}
        elif TEST_CLOCK_GATE.match(instance.name):
            found = {f"tclk_g{TEST_CLOCK_GATE.match(instance.name).group(1)}"}
        elif CLOCK_GATE.match(instance.cell):
            found = self.roots(instance.net("CLK"))
        elif netlist.PASSING.match(instance.cell) or netlist.INVERTING.match(instance.cell):
            found = self.roots(instance.net("A"))
        elif CLOCK_MUX.match(instance.cell):
            # The clock mux passes its functional clock on A1 and the shift clock on B1
            found = self.roots(instance.net("A1")) | self.roots(instance.net("B1"))
        else:
            found = {f"<{instance.cell} {instance.name}>"}
        self.known[net] = found
        return found

    def split(self, net):
        """(functional clock, shift clock) of a clock pin's net, or None where it is not exactly one of each."""
        roots = self.roots(net)
        shift = [root for root in roots if SHIFT_CLOCK.match(root)]
        functional = [root for root in roots if not SHIFT_CLOCK.match(root)]
        if len(shift) != 1 or len(functional) != 1 or functional[0].startswith("<"):
            return None
        return functional[0], shift[0]


def stitch_record(path):
    """Length and end cells of each chain as the stitch stage logged them."""
    found = {}
    for line in open(path):
        match = re.match(r"^Chain (\d+): (\d+) flops, .* from (\S+) to (\S+)$", line.strip())
        if match:
            first, last = (re.sub(r"\\(.)", r"\1", name) for name in match.group(3, 4))
            found[int(match.group(1))] = (int(match.group(2)), first, last)
    return found


def def_section(path, name):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^{name} \d+ ;", text, re.MULTILINE)
    if start is None:
        fail(f"{path} has no {name} section")
    return text[start.end():text.index(f"\nEND {name}", start.end())]


def block_pins(path):
    """Shapes of every pin of a block's DEF, as (layer, x1, y1, x2, y2) in its database units."""
    pins = {}
    for statement in def_section(path, "PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = re.sub(r"\\(.)", r"\1", words[1])
        shapes = []
        pending = []
        for index, word in enumerate(words):
            if word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 10] if re.match(r"^-?\d+$", value)][:4]
                pending.append((words[index + 1], *numbers))
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orientation != "N":
                    fail(f"pin {name} of {path} has orientation {orientation}, which is not handled")
                shapes += [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in pending]
                pending = []
        pins[name] = shapes
    return pins


def routed_shapes(routing):
    """Wires, vias and patches of a net's routing, as (layer, x1, y1, x2, y2) boxes on their centre lines."""
    shapes = []
    for piece in re.split(r"\bNEW\b", routing):
        items = re.findall(r"\(([^)]*)\)|(\S+)", piece)
        words = [(group.split(), None) if group else (None, word) for group, word in items]
        while words and words[0][1] in ("+", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
            words = words[1:]
        if not words:
            continue
        layer = words[0][1]
        points = []
        index = 1
        while index < len(words):
            values, word = words[index]
            index += 1
            if values is not None:
                previous = points[-1] if points else (0, 0)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif word == "RECT":
                x, y = points[-1]
                x1, y1, x2, y2 = (int(value) for value in words[index][0])
                shapes.append((layer, x + x1, y + y1, x + x2, y + y2))
                index += 1
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                index += 1
            elif word in ("TAPER", "VIRTUAL"):
                continue
            else:
                # A via at the last point touches the layers on both sides of its cut
                x, y = points[-1]
                level = int(re.search(r"\d+", layer).group())
                shapes += [(f"M{metal}", x, y, x, y) for metal in (level - 1, level, level + 1)]
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if len(points) == 1:
            shapes.append((layer, points[0][0], points[0][1], points[0][0], points[0][1]))
    return shapes


def block_wiring(path, instances):
    """Routed shapes of every net of the parent that reaches a pin of the named block instances."""
    wiring = {}
    for statement in def_section(path, "NETS").split(";\n"):
        if " u_slice" not in statement:
            continue
        head, _, routing = statement.partition("+ ROUTED")
        connections = [(name, re.sub(r"\\(.)", r"\1", pin))
                       for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if name in instances]
        if not connections:
            continue
        shapes = routed_shapes("+ ROUTED" + routing) if routing else []
        for connection in connections:
            wiring[connection] = shapes
    return wiring


def touches(box, shapes):
    layer, x1, y1, x2, y2 = box
    return any(shape[0] == layer and shape[1] <= x2 and shape[3] >= x1 and shape[2] <= y2 and shape[4] >= y1
               for shape in shapes)


def check_placement(top_def, slice_def, placements, slice_die, instances):
    """Every routed pin of each slice instance, moved by the map's transform, must touch the top's wire."""
    pins = block_pins(slice_def)
    wiring = block_wiring(top_def, set(instances))
    checked = 0
    problems = []
    for instance in instances:
        missed = []
        for pin, shapes in sorted(pins.items()):
            wires = wiring.get((instance, pin))
            if not wires or not shapes:
                continue
            checked += 1
            moved = []
            for layer, x1, y1, x2, y2 in shapes:
                a = transform((x1, y1), placements[instance], slice_die)
                b = transform((x2, y2), placements[instance], slice_die)
                moved.append((layer, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])))
            if not any(touches(box, wires) for box in moved):
                missed.append(pin)
        if missed:
            problems.append(f"{len(missed)} routed pins of {instance} ({placements[instance].orientation}) do not meet "
                            f"their top wires after the transform, first {missed[0]}")
    if checked == 0:
        problems.append("no routed slice pin found in the top DEF")
    return checked, problems


def check_level(level, def_path, netlist_path, stitch_path, edits):
    """One level's chains from its netlist, checked against its DEF, the stitch record and its register list."""
    module, placements, units, die = netlist.read_def(def_path)
    if module.name != level:
        fail(f"{def_path} holds design {module.name}, not {level}")
    modules = netlist.read(netlist_path)
    if level not in modules:
        fail(f"no module {level} in {netlist_path}")
    design = modules[level]
    for kind, settings in edits:
        if kind == "swap_neighbours":
            swap_neighbours(module, settings)
        elif kind == "swap_bits":
            swap_bits(design, settings)
        elif kind == "orientation":
            if settings["instance"] not in placements:
                fail(f"no instance {settings['instance']} in {def_path}")
            placements[settings["instance"]].orientation = settings["orientation"]
            print(f"case: {settings['instance']} placed {settings['orientation']} in the DEF")

    chains, flops, unchained = netlist.trace_chains(design)
    def_chains, def_flops, def_unchained = netlist.trace_chains(module)
    problems = []

    # Continuity and scan flops, in each source
    for source, traced, loose in (("netlist", chains, unchained), ("DEF", def_chains, def_unchained)):
        for chain in traced:
            problems += [f"{source} chain {chain.index}: {error}" for error in chain.errors]
        if loose:
            problems.append(f"{len(loose)} scan flops of the {source} on no chain, first {loose[0]}")
    expected = TOP_CHAINS if level == "tub" else SLICE_CHAINS
    if [chain.index for chain in chains] != list(range(expected)):
        problems.append(f"the netlist has chains {[chain.index for chain in chains][:5]}..., not 0 to {expected - 1}")
    outside = [instance.name for instance in design.instances
               if REGISTER.match(instance.cell) and not netlist.SCAN_FLOP.match(instance.cell)]
    stray = [name for name in outside if not name.startswith(OUTSIDE_CHAINS)]
    if stray:
        problems.append(f"{len(stray)} registers are not scan flops, first {stray[0]}")

    # DEF against netlist
    by_def = {instance.name: instance.cell for instance in module.instances}
    missing = [instance.name for instance in design.instances if instance.name not in by_def]
    if missing:
        problems.append(f"{len(missing)} netlist instances missing from the DEF, first {missing[0]}")
    changed = [instance.name for instance in design.instances
               if instance.name in by_def and by_def[instance.name] != instance.cell]
    if changed:
        problems.append(f"{len(changed)} instances have another cell in the DEF, first {changed[0]}")
    unplaced = [instance.name for instance in design.instances
                if instance.name not in placements or placements[instance.name].status not in ("PLACED", "FIXED")]
    if unplaced:
        problems.append(f"{len(unplaced)} netlist instances are not placed in the DEF, first {unplaced[0]}")
    if set(def_flops) != set(flops):
        problems.append(f"scan flops differ: {len(set(def_flops) - set(flops))} only in the DEF, "
                        f"{len(set(flops) - set(def_flops))} only in the netlist")
    if [chain.index for chain in def_chains] != [chain.index for chain in chains]:
        problems.append("the DEF and the netlist have different chains")
    for def_chain, chain in zip(def_chains, chains):
        if def_chain.cells != chain.cells or def_chain.through != chain.through:
            where = next((index for index, (a, b) in enumerate(zip(def_chain.cells, chain.cells)) if a != b),
                         min(len(def_chain.cells), len(chain.cells)))
            problems.append(f"chain {chain.index}: order differs from the netlist at position {where}")
        elif def_chain.inversions_before != chain.inversions_before or def_chain.inversions != chain.inversions:
            problems.append(f"chain {chain.index}: inversions differ from the netlist")

    # Lengths and ends against the stitch stage
    record = stitch_record(stitch_path)
    own = [chain for chain in chains if chain.through is None]
    if not record:
        problems.append(f"no chain record in {stitch_path}")
    for chain in own:
        if chain.index not in record:
            problems.append(f"chain {chain.index} is not in {stitch_path}")
            continue
        length, first, last = record[chain.index]
        if (len(chain.cells), chain.cells[:1], chain.cells[-1:]) != (length, [first], [last]):
            problems.append(f"chain {chain.index}: {len(chain.cells)} cells, stitched with {length} from {first} "
                            f"to {last}")
    extra = sorted(set(record) - {chain.index for chain in own})
    if extra:
        problems.append(f"stitched chains {extra} are not own chains of {level}")

    # Clocks of each scan flop
    tracer = ClockTracer(design)
    by_name = {instance.name: instance for instance in design.instances}
    clocks = {}
    unclocked = []
    for chain in chains:
        for name in chain.cells:
            clocks[name] = tracer.split(by_name[name].net("CLK"))
            if clocks[name] is None:
                unclocked.append(f"{name} ({', '.join(sorted(tracer.roots(by_name[name].net('CLK'))))})")
    if unclocked:
        problems.append(f"{len(unclocked)} scan flops without one functional and one shift clock, first {unclocked[0]}")

    return {
        "chains": chains, "design": design, "placements": placements, "units": units, "die": die,
        "masters": by_def, "clocks": clocks, "tracer": tracer, "problems": problems, "outside": outside,
        "flops": len(flops),
    }


def polarities(chain, position):
    """(scan_out inversion, scan_in inversion) of a cell of a chain, within its own level."""
    count = len(chain.cells)
    before = chain.inversions_before[position]
    return (count - position + chain.inversions - before) % 2, (position + before) % 2


def level_rows(result, sizes):
    rows = []
    for chain in result["chains"]:
        for position, name in enumerate(chain.cells):
            master = result["masters"][name]
            if master not in sizes:
                fail(f"no LEF size for {master}")
            x, y = centre(result["placements"][name], sizes[master], result["units"])
            out_inversion, in_inversion = polarities(chain, position)
            clock, shift_clock = result["clocks"][name] or ("?", "?")
            rows.append([chain.index, position, name, master, clock, shift_clock, x, y, out_inversion, in_inversion])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tub_slice", "tub"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--slice-def")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-stitch-log")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--output", required=True)
    parser.add_argument("--case")
    arguments = parser.parse_args()

    top = arguments.level == "tub"
    if top and not (arguments.slice_def and arguments.slice_netlist and arguments.slice_stitch_log):
        fail("the top needs --slice-def, --slice-netlist and --slice-stitch-log")
    inputs = [arguments.def_path, arguments.netlist, arguments.stitch_log]
    if top:
        inputs += [arguments.slice_def, arguments.slice_netlist, arguments.slice_stitch_log]
    for path in inputs + ([arguments.case] if arguments.case else []):
        if not os.path.exists(path):
            fail(f"missing input {path}")
    sizes = cell_sizes(arguments.platform)
    if not sizes:
        fail(f"no cell LEF under {arguments.platform}")
    edits = read_case(arguments.case) if arguments.case else []

    result = check_level(arguments.level, arguments.def_path, arguments.netlist, arguments.stitch_log, edits)
    problems = list(result["problems"])
    rows = level_rows(result, sizes)
    summary = ""

    if top:
        inner = check_level("tub_slice", arguments.slice_def, arguments.slice_netlist, arguments.slice_stitch_log, [])
        problems += [f"tub_slice: {problem}" for problem in inner["problems"]]
        if inner["units"] != result["units"]:
            fail(f"the slice DEF has {inner['units']} units per um, the top {result['units']}")
        inner_chains = {chain.index: chain for chain in inner["chains"]}
        inner_rows = {}
        for row in level_rows(inner, sizes):
            inner_rows.setdefault(row[0], []).append(row)
        design = result["design"]
        placements = result["placements"]
        slices = sorted(instance.name for instance in design.instances if instance.cell == "tub_slice")
        if slices != [f"u_slice{index}" for index in range(8)]:
            problems.append(f"slice instances in the top netlist: {', '.join(slices)}")
        tracer = result["tracer"]
        by_name = {instance.name: instance for instance in design.instances}

        # Functional and shift clock of each slice clock port, as the top drives it. The top's core clock mux
        # also feeds the slices' clk, which their own mux leaves unused in shift.
        port_clocks = {}
        for name in slices:
            for port in ("clk", "scan_clk"):
                roots = sorted(tracer.roots(by_name[name].net(port)))
                if port == "clk":
                    roots = [root for root in roots if not SHIFT_CLOCK.match(root)]
                if len(roots) != 1 or roots[0].startswith("<"):
                    problems.append(f"{name}/{port} is clocked from {', '.join(roots)}")
                port_clocks[(name, port)] = roots[0] if roots else "?"

        own = rows
        rows = []
        used = set()
        for chain in result["chains"]:
            if chain.through is None:
                if chain.index < 64:
                    problems.append(f"chain {chain.index} does not pass through a slice")
                rows += [row for row in own if row[0] == chain.index]
                continue
            instance, bit = chain.through
            if (instance, bit) != (f"u_slice{chain.index // 8}", chain.index % 8):
                problems.append(f"chain {chain.index} runs through {instance} chain {bit}")
            if (instance, bit) in used:
                problems.append(f"{instance} chain {bit} is on two top chains")
            used.add((instance, bit))
            if bit not in inner_chains:
                problems.append(f"chain {chain.index} enters {instance} chain {bit}, which the slice lacks")
                continue
            inner_chain = inner_chains[bit]
            after = chain.inversions - chain.inversions_into
            for row in inner_rows.get(bit, []):
                x, y = transform((row[6], row[7]), placements[instance], inner["die"])
                clock = port_clocks.get((instance, row[4]), "?")
                shift_clock = port_clocks.get((instance, row[5]), "?")
                rows.append([chain.index, row[1], f"{instance}/{row[2]}", row[3], clock, shift_clock, x, y,
                             row[8] ^ (after % 2), row[9] ^ (chain.inversions_into % 2)])
            if len(inner_rows.get(bit, [])) != len(inner_chain.cells):
                problems.append(f"chain {chain.index}: {len(inner_rows.get(bit, []))} rows for "
                                f"{len(inner_chain.cells)} cells")
        missing = SLICE_CHAINS * len(slices) - len(used)
        if missing:
            problems.append(f"{missing} slice chains are on no top chain")

        # Each chain on one group, the one that Integration, Scan chains gives
        for chain in result["chains"]:
            groups = {row[5] for row in rows if row[0] == chain.index}
            group = SLICE_GROUP[chain.index // 8] if chain.index < 64 else 0
            if groups != {f"tclk_g{group}"}:
                problems.append(f"chain {chain.index} shifts on {', '.join(sorted(groups))}, not tclk_g{group}")

        checked, placement_problems = check_placement(arguments.def_path, arguments.slice_def, placements,
                                                      inner["die"], slices)
        problems += placement_problems
        expected = result["flops"] + len(slices) * inner["flops"]
        if len(rows) != expected:
            problems.append(f"{len(rows)} rows for {result['flops']} top and {len(slices)} x {inner['flops']} "
                            f"slice scan flops")
        summary = (f"; {result['flops']} top cells and {len(slices)} x {inner['flops']} in the slices, "
                   f"{checked} routed slice pins held against the top's wires")
    else:
        shifts = {row[5] for row in rows}
        if shifts != {"scan_clk"}:
            problems.append(f"the slice shifts on {', '.join(sorted(shifts))}, not scan_clk alone")
        if len(rows) != result["flops"]:
            problems.append(f"{len(rows)} rows for {result['flops']} scan flops")

    die = result["die"]
    outside_die = [row[2] for row in rows if not (die[0] <= row[6] <= die[2] and die[1] <= row[7] <= die[3])]
    if outside_die:
        problems.append(f"{len(outside_die)} scan cells outside the die, first {outside_die[0]}")
    names = [row[2] for row in rows]
    if len(set(names)) != len(names):
        problems.append("a scan cell appears twice in the map")

    units = result["units"]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(f"# Scan map of {arguments.level}, written by scripts/scan_map.py\n")
        if top:
            handle.write(f"# Read {arguments.netlist} and {arguments.def_path}, with {arguments.slice_netlist} and "
                         f"{arguments.slice_def} for the eight slice instances\n")
        else:
            handle.write(f"# Read {arguments.netlist} and {arguments.def_path}\n")
        if top:
            clocks = ("# clock, shift_clock: clock port in function (clk or pclk) and test clock group in shift "
                      "(tclk_g0 to tclk_g3)\n")
        else:
            clocks = "# clock, shift_clock: clock port in function and in shift (clk and scan_clk)\n"
        handle.write("# chain: scan chain from scan_in[chain] to scan_out[chain]\n"
                     "# position: cells between scan_in and this cell (0 for the first cell after scan_in)\n"
                     "# instance: instance name as the netlist gives it, without the escape backslash"
                     + (", and u_sliceN/ before the name in a slice\n" if top else "\n") +
                     "# cell: library cell\n" + clocks +
                     f"# x_um, y_um: centre of the cell's placed outline in the DEF coordinates of {arguments.level}"
                     + ("; a slice cell's centre in the slice is moved by the slice instance's placement and "
                        "orientation in the top DEF\n" if top else "\n") +
                     "# scan_out_inversion: 1 where scan_out shows the complement of the value the cell captured "
                     "at D or SI, counting the QN output of this and every later cell and every inverter on the way\n"
                     "# scan_in_inversion: 1 where the cell captures the complement of the bit applied at scan_in\n")
        handle.write(",".join(COLUMNS) + "\n")
        for row in rows:
            handle.write(f"{row[0]},{row[1]},{row[2]},{row[3]},{row[4]},{row[5]},{row[6] / units:.3f},"
                         f"{row[7] / units:.3f},{row[8]},{row[9]}\n")

    chain_count = len({row[0] for row in rows})
    lengths = [sum(1 for row in rows if row[0] == index) for index in sorted({row[0] for row in rows})]
    line = (f"{arguments.level}, {len(rows)} scan cells on {chain_count} chains of {min(lengths, default=0)} to "
            f"{max(lengths, default=0)} cells{summary}, {len(result['outside'])} registers outside the chains, "
            f"written to {arguments.output}")
    for problem in problems[:10]:
        print(f"  {problem}")
    if problems:
        print(f"scan-map FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''}; {line}")
        sys.exit(1)
    print(f"scan-map PASS: {line}")


if __name__ == "__main__":
    main()
