#!/usr/bin/env python3
"""Layout picture of a level by cell class, with the macros inside its blocks, drawn from DEF and LEF."""

import argparse
import os
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import cell_census  # noqa: E402

# Groups of census classes, each one colour, in the order of the legend
GROUPS = [
    ("logic from synthesis", "#2e8b57", ["logic"]),
    ("flops", "#e07b00", ["scan flops", "flops"]),
    ("clock gates and tree", "#d0006f", ["clock gates", "clock tree buffers"]),
    ("repair buffers", "#1f5fd0", ["design repair buffers", "setup repair cells"]),
    ("hold cells", "#b8a000", ["hold cells"]),
    ("port, tie and scan cells", "#7a3db8", ["port buffers", "tie cells", "scan enable and scan-out buffers"]),
    ("of no class", "#000000", ["of no class"]),
]
HIDDEN = {"tap cells", "row-end cells", "fill cells", "decap cells"}
BLOCK_FILL = "#d9d9d9"
BLOCK_FRAME = "#505050"
INNER_FILL = "#7fa7c9"
INNER_FRAME = "#2b4d6e"

# DEF orientations as klayout rotations and mirrors
ORIENTATIONS = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}


def read_placements(path):
    """Die, units and every component with its master, location and orientation."""
    units = None
    die = None
    components = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [float(words[index]) for index in (2, 3, 6, 7)]
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    x, y = float(words[index + 2]), float(words[index + 3])
                    components.append((words[1].replace("\\", ""), words[2], x / units, y / units, words[index + 5]))
                    break
    if units is None or die is None or not inside:
        raise ValueError(f"{path} lacks its units, die or components")
    return [value / units for value in die], components


def placed(box, x, y, orientation):
    """Transformation that puts a master's box at a DEF location with a DEF orientation."""
    rotation = db.DTrans(ORIENTATIONS[orientation], db.DVector())
    moved = rotation * box
    return db.DTrans(db.DVector(x - moved.left, y - moved.bottom)) * rotation


def text(string, x, y, height, centred):
    """A label as polygons in the kit's stroke font, centred on its point or starting at it."""
    generator = db.TextGenerator.default_generator()
    scale = height / (generator.text("X", 0.001, 1.0).bbox().height() * 0.001)
    region = generator.text(string, 0.001, scale)
    box = region.bbox()
    left = x - box.width() * 0.0005 if centred else x
    return region.moved(round(left * 1000) - box.left, round(y * 1000 - box.height() / 2) - box.bottom)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = db.DBox(0, 0, float(words[1]), float(words[3]))
    return sizes


def write_indexed_png(path, width, height, pixels):
    """An 8-bit palette PNG, which keeps a picture of many small cells small."""
    palette = []
    index = {}
    rows = bytearray()
    for y in range(height):
        rows.append(0)
        for x in range(width):
            colour = pixels(x, y) & 0xffffff
            if colour not in index:
                if len(palette) == 256:
                    raise ValueError("the picture has more than 256 colours")
                index[colour] = len(palette)
                palette.append(colour)
            rows.append(index[colour])

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    colours = b"".join(struct.pack(">I", colour)[1:] for colour in palette)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", colours))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist, which tells synthesized cells apart")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a block master whose own macros are drawn inside each of its instances")
    parser.add_argument("--width", type=int, default=1200, help="pixels")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    masters = cell_census.read_lef_masters(arguments.lef)
    sizes = read_sizes(arguments.lef)
    synthesized = cell_census.read_synthesized(arguments.synth, arguments.level)
    die, components = read_placements(arguments.def_path)
    die_box = db.DBox(*die)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(arguments.level)
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    group_of = {kind: name for name, _, kinds in GROUPS for kind in kinds}
    counts = {name: 0 for name, _, _ in GROUPS}
    blocks = []
    for name, master, x, y, orientation in components:
        if master not in masters or master not in sizes:
            raise ValueError(f"{name} is a {master}, which no LEF given defines")
        lef_class, _ = masters[master]
        found = cell_census.classify(name, master, lef_class, synthesized) or ("of no class", master)
        kind = found[0]
        if kind in HIDDEN:
            continue
        trans = placed(sizes[master], x, y, orientation)
        box = trans * sizes[master]
        if kind == "macros":
            blocks.append((name, master, trans, box))
            continue
        top.shapes(layer(group_of[kind])).insert(box)
        counts[group_of[kind]] += 1

    # Blocks, the macros inside them, and their names
    inner = {}
    for item in arguments.block:
        master, path = item.split("=", 1)
        _, inner_components = read_placements(path)
        inner[master] = [(placed(sizes[child], x, y, orientation) * sizes[child])
                         for _, child, x, y, orientation in inner_components
                         if child in masters and masters[child][0].startswith("BLOCK")]
        if not inner[master]:
            raise ValueError(f"{path} has no macro to draw inside {master}")
    label_size = 0.06 * min([box.width() for _, master, _, box in blocks if master in inner] or [0.0])
    for name, master, trans, box in blocks:
        if master not in inner:
            top.shapes(layer("inner macros")).insert(box)
            continue
        top.shapes(layer("blocks")).insert(box)
        for child in inner[master]:
            top.shapes(layer("inner macros")).insert(trans * child)
        centre = box.center()
        label = name[2:] if name.startswith("u_") else name
        top.shapes(layer("labels")).insert(text(label, centre.x, centre.y, label_size, True))
    top.shapes(layer("die")).insert(db.DPath([die_box.p1, db.DPoint(die_box.right, die_box.bottom), die_box.p2,
                                              db.DPoint(die_box.left, die_box.top), die_box.p1], 0.0))

    # Legend under the die, in rows as wide as the die
    swatch = 0.016 * die_box.width()
    entries = [(name, name) for name, _, _ in GROUPS if counts[name]]
    if blocks and inner:
        entries += [("blocks", "slice"), ("inner macros", "SRAM")]
    elif blocks:
        entries += [("inner macros", "macro")]
    legend_y = die_box.bottom - 2.0 * swatch
    x = die_box.left
    for layer_name, label in entries:
        words = text(label, x + 1.5 * swatch, legend_y + swatch / 2, 0.75 * swatch, False)
        if words.bbox().right * 0.001 > die_box.right:
            legend_y -= 1.8 * swatch
            x = die_box.left
            words = text(label, x + 1.5 * swatch, legend_y + swatch / 2, 0.75 * swatch, False)
        top.shapes(layer(layer_name)).insert(db.DBox(x, legend_y, x + swatch, legend_y + swatch))
        top.shapes(layer("legend")).insert(words)
        x = words.bbox().right * 0.001 + 2.5 * swatch

    # Drawing: solid fills, straps and taps left out
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell(arguments.level).cell_index(), index)
    colours = {name: colour for name, colour, _ in GROUPS}
    colours.update({"blocks": BLOCK_FILL, "inner macros": INNER_FILL, "labels": "#000000", "legend": "#000000"})
    frames = {"blocks": BLOCK_FRAME, "inner macros": INNER_FRAME}
    for name in ["blocks", "inner macros"] + [group for group, _, _ in GROUPS] + ["die", "labels", "legend"]:
        if name not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        colour = int((colours.get(name) or "#000000")[1:], 16)
        frame = int((frames.get(name) or colours.get(name) or "#000000")[1:], 16)
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1 if name in frames or name == "die" else 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    target = db.DBox(die_box.left, legend_y, die_box.right, die_box.top).enlarged(0.01 * die_box.width())
    height = round(arguments.width * target.height() / target.width())
    image = view.get_pixels_with_options(arguments.width, height, 1, 1, 0.0, target)
    write_indexed_png(arguments.output, arguments.width, height, image.pixel)
    summary = ", ".join(f"{name} {count}" for name, count in counts.items() if count)
    print(f"picture of {arguments.level}: {arguments.width} x {height} px, {os.path.getsize(arguments.output)} bytes, "
          f"{len(blocks)} blocks, {summary}, written to {arguments.output}")


if __name__ == "__main__":
    main()
