#!/usr/bin/env python3
# Layout picture by unit

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = ["ingress", "allocator"] + [f"bank {bank}" for bank in range(8)] + \
    ["egress", "crossbar", "reclaim", "registers"]

# Later entries are drawn on top.
COLOURS = {
    "filler": 0xf0f0f0,
    "shared": 0x646464,
    "ingress": 0x1f5fd0,
    "allocator": 0x19b8c8,
    "bank 0": 0xffe600,
    "bank 1": 0xffb400,
    "bank 2": 0xff8200,
    "bank 3": 0xff4b00,
    "bank 4": 0xe01010,
    "bank 5": 0xa00000,
    "bank 6": 0x8b4513,
    "bank 7": 0x5c2e0a,
    "egress": 0x2ca02c,
    "egress odd": 0x145a14,
    "crossbar": 0x8c50d2,
    "reclaim": 0xf08cf0,
    "registers": 0x6e8200,
    "memory": 0xc3c3d7,
    "clock": 0x000000,
    "label": 0x000000,
    "text": 0x000000,
    "band": 0x000000,
}

# The ECO picture's colours, kept after the others so that the unit picture's layers stay as they were
COLOURS.update({
    "unchanged": 0xd2d2d2,
    "eco a changed": 0x8fb4f5,
    "eco a added": 0x1f4fc0,
    "eco b changed": 0xffa83c,
    "eco b added": 0xd01010,
    "eco c changed": 0x7fd39a,
    "eco c added": 0x0a7a2f,
})

NAMED_UNITS = [
    (re.compile(r"u_ingress\."), "ingress"),
    (re.compile(r"u_allocator\."), "allocator"),
    (re.compile(r"g_bank\[(\d)\]\.u_bank\."), "bank"),
    (re.compile(r"g_port\[\d\]\.u_egress\."), "egress"),
    (re.compile(r"u_xbar\."), "crossbar"),
    (re.compile(r"u_reclaim\."), "reclaim"),
    (re.compile(r"u_regs\.|u_reg_port\."), "registers"),
]

# Cells that serve the whole slice keep the neutral colour and never join a walk.
SHARED_NAMES = re.compile(r"clkbuf_|scan_enable_|scan_in_buffer|scan_out_buffer|u_core_reset\.|u_mgmt_reset\.")
FILLER_NAMES = re.compile(r"FILLER_|TAP_|PHY_EDGE_")
SEQUENTIAL_MASTERS = re.compile(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SKIPPED_PINS = {"CLK", "clk", "SE", "SI", "GCLK"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the routed layout with its cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="mrb, routed layout")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--height", type=int, default=860)
    parser.add_argument("--oversampling", type=int, default=1)
    parser.add_argument("--changes", action="append", default=[], metavar="ECO=FILE",
                        help="an ECO stage's change list (a, b or c); the picture then marks its cells "
                             "and draws the others in grey")
    parser.add_argument("--mark", type=float, default=1.6, help="side of a changed cell's mark, um")
    return parser.parse_args()


def read_changes(specifications):
    """Return {cell: (eco, kind)} from the ECO stages' change lists, a later list over an earlier one."""
    changes = {}
    counts = collections.Counter()
    for specification in specifications:
        eco, _sign, path = specification.partition("=")
        if eco not in ("a", "b", "c") or not path:
            sys.exit(f"draw_layout: --changes wants a=FILE, b=FILE or c=FILE, not {specification}")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 3 or words[0] not in ("added", "removed", "resized", "moved"):
                    sys.exit(f"draw_layout: unread line {number} of {path}: {line.strip()[:80]}")
                kind, name, _master = words
                counts[eco, kind] += 1
                if kind != "removed":
                    changes[name.replace("\\", "")] = (eco, "added" if kind == "added" else "changed")
    return changes, counts


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                    macro = None
    return sizes


def statements(lines):
    text = []
    for line in lines:
        if line.startswith("END "):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": [], "pins": [], "blockages": [], "nets": []}
    point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                corners = [(int(x), int(y)) for x, y in point.findall(line)]
                design["die"] = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
            elif words[0] == "COMPONENTS":
                for text in statements(lines):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                    if match:
                        name, master, x, y, orient = match.groups()
                        design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif words[0] == "PINS":
                for text in statements(lines):
                    name = text.split()[1]
                    layer = re.search(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if layer and place and "+ SPECIAL" not in text:
                        design["pins"].append((name, int(place.group(1)), int(place.group(2))))
            elif words[0] == "BLOCKAGES":
                for text in statements(lines):
                    match = re.match(r"- LAYER (\S+) .*RECT \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if match:
                        design["blockages"].append((match.group(1), *map(int, match.groups()[1:])))
            elif words[0] == "NETS":
                read_nets(lines, design["nets"])
    return design


def read_nets(lines, nets):
    name = None
    terminals = []
    use = "SIGNAL"
    collecting = False
    for line in lines:
        if line.startswith("END NETS"):
            break
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            name = words[1]
            terminals = []
            use = "SIGNAL"
            collecting = True
            words = words[2:]
        if "+" in words:
            if "USE" in words:
                use = words[words.index("USE") + 1]
            if collecting:
                words = words[:words.index("+")]
            collecting = False
        elif not collecting:
            words = []
        for index in range(len(words) - 3):
            if words[index] == "(" and words[index + 3] == ")":
                terminals.append((words[index + 1].replace("\\", ""), words[index + 2]))
        if line.rstrip().endswith(";"):
            nets.append((name, use, terminals))
            name = None


def unit_of_name(name):
    for pattern, unit in NAMED_UNITS:
        match = pattern.match(name)
        if match:
            return f"bank {match.group(1)}" if unit == "bank" else unit
    return None


def assign_units(design):
    kind = {}
    unit = {}
    sequential = set()
    place = {}
    for name, master, x, y, _orient in design["components"]:
        place[name] = (x, y)
        if FILLER_NAMES.match(name) or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            kind[name] = "filler"
        elif master.startswith("fake"):
            kind[name] = "memory"
        elif SHARED_NAMES.match(name):
            kind[name] = "shared"
        else:
            named = unit_of_name(name)
            kind[name] = "named" if named else "generated"
            if named:
                unit[name] = named
        if SEQUENTIAL_MASTERS.match(master) or master.startswith("fake"):
            sequential.add(name)
    unnamed_registers = [name for name in sequential if kind[name] == "generated"]
    print(f"draw_layout: {len(unit)} named cells, {sum(1 for k in kind.values() if k == 'generated')} "
          f"generated, {len(unnamed_registers)} registers without a unit name")

    # Link each cell that may carry a unit to its signal nets
    cell_nets = collections.defaultdict(list)
    net_cells = []
    skipped_clock = 0
    for _name, use, terminals in design["nets"]:
        if use == "CLOCK":
            skipped_clock += 1
            continue
        members = [cell for cell, pin in terminals
                   if cell != "PIN" and pin not in SKIPPED_PINS and kind.get(cell) in ("named", "generated", "memory")]
        if len(members) < 2:
            continue
        net_index = len(net_cells)
        net_cells.append(members)
        for cell in set(members):
            cell_nets[cell].append(net_index)
    print(f"draw_layout: {len(net_cells)} signal nets walked, {skipped_clock} clock nets skipped")

    # Walk out from the named cells one net at a time, stopping at registers
    # A cell first reached in a step takes the unit that most of the cells reaching it carry.
    for memory in (cell for cell in kind if kind[cell] == "memory"):
        unit[memory] = unit_of_name(memory)
    frontier = list(unit)
    step = 0
    ties = 0
    while frontier:
        step += 1
        frontier_set = set(frontier)
        votes = collections.defaultdict(collections.Counter)
        touched = set()
        for cell in frontier:
            touched.update(cell_nets.get(cell, ()))
        for net_index in touched:
            members = net_cells[net_index]
            reaching = collections.Counter(unit[cell] for cell in members if cell in frontier_set)
            for cell in members:
                if cell not in unit:
                    votes[cell].update(reaching)
        # Settle a tie by the nearest reaching cell, and failing that by the order of the units
        frontier = []
        for cell, counter in votes.items():
            best = max(counter.values())
            leaders = [name for name, count in counter.items() if count == best]
            if len(leaders) > 1:
                x, y = place[cell]
                distance = {}
                for net_index in cell_nets[cell]:
                    for other in net_cells[net_index]:
                        if other in frontier_set and unit[other] in leaders:
                            span = abs(place[other][0] - x) + abs(place[other][1] - y)
                            distance[unit[other]] = min(span, distance.get(unit[other], span))
                nearest = min(distance.values())
                leaders = [name for name in leaders if distance[name] == nearest]
                ties += len(leaders) > 1
            unit[cell] = min(leaders, key=UNITS.index)
            if cell not in sequential:
                frontier.append(cell)
        print(f"draw_layout: step {step}, {len(frontier)} cells reached")

    # Count the outcome
    generated = [name for name, value in kind.items() if value == "generated"]
    unreached = [name for name in generated if name not in unit]
    share = 100.0 * len(unreached) / max(1, len(generated))
    counts = collections.Counter(unit[name] for name in kind if kind[name] in ("named", "generated") and name in unit)
    for name in UNITS:
        print(f"draw_layout: {name:10s} {counts[name]:6d} cells")
    print(f"draw_layout: {len(unreached)} of {len(generated)} generated cells unreached ({share:.2f}%), "
          f"{sum(1 for k in kind.values() if k == 'shared')} shared by name, {ties} ties taken by unit order")
    return kind, unit, len(unreached), len(generated)


def cell_box(design, sizes, master, x, y, orient):
    dbu = design["dbu"]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = x / dbu
    bottom = y / dbu
    return db.DBox(left, bottom, left + width, bottom + height)


def memory_label(name):
    match = re.match(r"g_bank\[(\d)\]\.u_bank\.u_(cell|link)_ram", name)
    if match:
        return ("C" if match.group(2) == "cell" else "L") + match.group(1)
    if name.startswith("u_reclaim."):
        return "H"
    return name


def port_interface(name):
    match = re.match(r"eg(\d)_", name)
    if match:
        return f"egress {match.group(1)}"
    if name.startswith("in_"):
        return "ingress"
    if name.startswith(("reg_", "mgmt_")):
        return "register port"
    return "clock, reset, scan"


def main():
    arguments = parse_arguments()

    # Read the layout
    sizes = read_lef_sizes(arguments.lef)
    print(f"draw_layout: {len(sizes)} masters from {len(arguments.lef)} LEF files")
    design = read_def(arguments.def_file)
    print(f"draw_layout: {len(design['components'])} components, {len(design['pins'])} pins, "
          f"{len(design['nets'])} nets from {arguments.def_file}")
    if not design["components"] or not design["pins"] or not design["nets"] or "die" not in design:
        sys.exit("draw_layout: the DEF lacks components, pins, nets or the die area")
    missing = {master for _n, master, *_rest in design["components"] if master not in sizes}
    if missing:
        sys.exit(f"draw_layout: no LEF size for {sorted(missing)[:5]}")
    bands = [blockage for blockage in design["blockages"] if blockage[0] == "M7"]
    if len(bands) != 1:
        sys.exit(f"draw_layout: expected one M7 blockage for the reserved band, found {len(bands)}")

    changes, change_counts = read_changes(arguments.changes)
    if arguments.changes:
        names = {name for name, *_rest in design["components"]}
        absent = [name for name in changes if name not in names]
        if absent:
            sys.exit(f"draw_layout: {len(absent)} changed cells are not in the DEF, such as {absent[0]}")
        print("draw_layout: " + ", ".join(f"ECO {eco} {kind} {count}" for (eco, kind), count in sorted(change_counts.items())))
        kind = {}
        for name, master, *_rest in design["components"]:
            if FILLER_NAMES.match(name) or master.startswith(("FILLER", "DECAP", "TAPCELL")):
                kind[name] = "filler"
            elif master.startswith("fake"):
                kind[name] = "memory"
            else:
                kind[name] = "unchanged"
        unit, unreached, generated = {}, 0, 0
    else:
        kind, unit, unreached, generated = assign_units(design)

    # Lay out one drawing layer for each colour
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("PICTURE")
    layers = {}
    for index, name in enumerate(COLOURS):
        layers[name] = layout.layer(index + 1, 0)

    def shapes(name):
        return top.shapes(layers[name])

    # Frame the die with room for the pin names and, to the east, the legend
    dbu = design["dbu"]
    die = db.DBox(*(value / dbu for value in design["die"]))
    legend_left = die.right + 14.0
    scale = min(arguments.width / (legend_left + 84.0 - (die.left - 24.0)),
                arguments.height / (die.height() + 26.0))
    view_box = db.DBox(die.left - 24.0, die.bottom - 12.0, die.left - 24.0 + arguments.width / scale,
                       die.bottom - 12.0 + arguments.height / scale)

    # Place every text by its left end, where the viewer marks its origin with a dot
    # The bitmap font advances 8 pixels a character, and the dots are painted over once drawn.
    origins = []

    def write(string, x, y, halign=0, layer="text"):
        x -= halign / 2.0 * len(string) * 8.0 / scale
        text = db.DText(string, db.DTrans(db.DVector(x, y)), 4.0, -1)
        text.valign = 1
        shapes(layer).insert(text)
        origins.append((x, y))

    def swatch(name, x, y, size=4.0):
        shapes(name).insert(db.DBox(x, y - size / 2, x + size, y + size / 2))

    # Draw the cells, and mark the changed ones over them
    memories = []
    marks = []
    for name, master, x, y, orient in design["components"]:
        box = cell_box(design, sizes, master, x, y, orient)
        if name in changes:
            eco, change = changes[name]
            half = arguments.mark / 2.0
            centre = box.center()
            marks.append((f"eco {eco} {change}", db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)))
        if kind[name] == "unchanged":
            shapes("unchanged").insert(box)
        elif kind[name] == "memory":
            memories.append((name, box))
        elif kind[name] == "filler":
            shapes("filler").insert(box)
        elif kind[name] == "shared" or name not in unit:
            shapes("shared").insert(box)
        else:
            shapes(unit[name]).insert(box)
    for layer_name, box in marks:
        shapes(layer_name).insert(box)

    # Outline and name the memories, keeping each name clear of the band edges
    band_edges = [value / dbu for value in (bands[0][1], bands[0][3])]
    for name, box in memories:
        shapes("memory").insert(box)
        centre = box.center().x
        for edge in band_edges:
            if abs(edge - centre) < 3.0:
                centre = (edge + box.right) / 2.0 if box.right - edge > edge - box.left else (box.left + edge) / 2.0
        write(memory_label(name), centre, box.center().y, 1, "label")
    print(f"draw_layout: {len(memories)} memories")

    # Outline the reserved M7 band and mark it above the die
    _layer, left, bottom, right, top_edge = bands[0]
    band = db.DBox(left / dbu, bottom / dbu, right / dbu, top_edge / dbu)
    shapes("band").insert(band)
    shapes("clock").insert(db.DBox(band.left, die.top + 0.5, band.right, die.top + 2.5))
    write(f"no M7 from x {band.left:.1f} to {band.right:.1f} um", band.left, die.top + 6.0)

    # Mark each pin with a tick outside its edge, coloured by interface
    tick = 3.0
    groups = collections.defaultdict(list)
    places = {}
    for name, x, y in design["pins"]:
        x = x / dbu
        y = y / dbu
        places[name] = (x, y)
        interface = port_interface(name)
        groups[interface].append((x, y))
        if x <= die.left + 0.5:
            box = db.DBox(die.left - tick, y - 0.15, die.left, y + 0.15)
        elif x >= die.right - 0.5:
            box = db.DBox(die.right, y - 0.15, die.right + tick, y + 0.15)
        elif y <= die.bottom + 0.5:
            box = db.DBox(x - 0.15, die.bottom - tick, x + 0.15, die.bottom)
        else:
            box = db.DBox(x - 0.15, die.top, x + 0.15, die.top + tick)
        if interface == "ingress":
            colour = "ingress"
        elif interface.startswith("egress"):
            colour = "egress odd" if int(interface[-1]) % 2 else "egress"
        elif interface == "register port":
            colour = "registers"
        else:
            colour = "clock"
        shapes(colour).insert(box)

    # Name the pin groups beside their edges
    for interface, points in groups.items():
        xs = [x for x, _y in points]
        ys = [y for _x, y in points]
        if interface == "ingress":
            write("ingress", die.left - tick - 1.0, (min(ys) + max(ys)) / 2.0, 2)
        elif interface.startswith("egress"):
            write("eg" + interface[-1], die.right + tick + 1.0, (min(ys) + max(ys)) / 2.0)
        elif interface == "register port":
            write("register port", (min(xs) + max(xs)) / 2.0, die.bottom - tick - 4.0, 1)
    if "clk" in places:
        write("clk", places["clk"][0], die.bottom - tick - 4.0, 1)
    print(f"draw_layout: {len(design['pins'])} pins in {len(groups)} groups")

    # Draw the legend to the east of the die
    row = die.top - 2.0
    pitch = 6.5
    write(arguments.title, legend_left, row)
    row -= pitch * 1.5
    if arguments.changes:
        draw_change_legend(arguments, change_counts, legend_left, row, pitch, swatch, write)
        return render(arguments, layout, layers, view_box, scale, origins)
    for name in ("ingress", "allocator"):
        swatch(name, legend_left, row)
        write(name, legend_left + 6.0, row)
        row -= pitch
    for bank in range(8):
        swatch(f"bank {bank}", legend_left + bank * 4.0, row, 3.4)
    write("banks 0 to 7", legend_left + 34.0, row)
    row -= pitch
    entries = [("egress", "egress engines"), ("crossbar", "crossbar"), ("reclaim", "reclaim"),
               ("registers", "registers, register port"), ("shared", "clock, scan, resets, unreached"),
               ("filler", "fill and taps"), ("memory", "memory"), ("band", "reserved M7 band")]
    for name, label in entries:
        swatch(name, legend_left, row)
        write(label, legend_left + 6.0, row)
        row -= pitch
    row -= pitch * 0.5

    # State how unnamed cells got their unit
    share = 100.0 * unreached / max(1, generated)
    notes = [
        "C0-C7 cell and L0-L7 link",
        "memories of banks 0 to 7,",
        "H the heads memory of reclaim.",
        "",
        "A cell with a generated name",
        "takes the unit of the named",
        "registers that reach it first",
        "through signal nets, by",
        "majority, and on a tie the",
        "unit of the nearest of them.",
        f"{generated - unreached:,} of {generated:,} such cells",
        f"reached, {share:.1f}% left neutral.",
        "",
        "Ticks outside the die are the",
        "pins: ingress west, egress",
        "east (eg0 to eg7), register",
        "port, clock, reset and scan",
        "south (black).",
        "",
        "Drawn by scripts/draw_layout.py",
        "from the routed DEF.",
    ]
    for note in notes:
        if note:
            write(note, legend_left, row)
        row -= pitch * 0.7

    render(arguments, layout, layers, view_box, scale, origins)


def draw_change_legend(arguments, counts, left, row, pitch, swatch, write):
    """Name the change marks and the rest in the legend."""
    entries = []
    for eco in ("a", "b", "c"):
        if any(key[0] == eco for key in counts):
            entries.append((f"eco {eco} added", f"ECO {eco} added {counts[eco, 'added']}"))
            entries.append((f"eco {eco} changed",
                            f"ECO {eco} resized {counts[eco, 'resized']}, moved {counts[eco, 'moved']}"))
    entries += [("unchanged", "cells unchanged"), ("filler", "fill and taps"), ("memory", "memory"),
                ("band", "reserved M7 band")]
    for name, label in entries:
        swatch(name, left, row)
        write(label, left + 6.0, row)
        row -= pitch
    row -= pitch * 0.5
    notes = [
        "Each added, resized or moved",
        "cell is marked by a square of",
        f"{arguments.mark:g} um at its place. A cell",
        "that both stages changed takes",
        "the later stage's mark. Removed",
        "cells are not drawn.",
        "",
        "Drawn by scripts/draw_layout.py",
        "from the routed DEF and the",
        "stages' change lists.",
    ]
    for note in notes:
        if note:
            write(note, left, row)
        row -= pitch * 0.7


def render(arguments, layout, layers, view_box, scale, origins):
    """Draw the layers with solid fills, outlined memories and band, and write the picture."""
    # Render with solid fills and outlined memories and band
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for name, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        if name == "memory":
            properties.frame_color = 0x000000
            properties.width = 2
        if name == "band":
            properties.dither_pattern = 1
            properties.width = 3
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(view_box)
    image = view.get_pixels_with_options(arguments.width, arguments.height, 0, arguments.oversampling, 0, view_box)

    # Paint over the origin dots with the colour beside them
    # A dot stands alone within two pixels of the computed origin, and the glyphs start further on.
    def ink(x, y):
        return 0 <= x < image.width() and 0 <= y < image.height() and image.pixel(x, y) & 0xffffff == COLOURS["text"]

    for x, y in origins:
        column = round((x - view_box.left) * scale)
        line = round((view_box.top - y) * scale)
        for dot_x in range(column - 1, column + 2):
            for dot_y in range(line - 5, line + 6):
                alone = not any(ink(dot_x + dx, dot_y + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1) if dx or dy)
                if dot_x >= 2 and ink(dot_x, dot_y) and alone:
                    image.set_pixel(dot_x, dot_y, image.pixel(dot_x - 2, dot_y))
    image.write_png(arguments.output)
    print(f"draw_layout: wrote {arguments.output}, {arguments.width} x {arguments.height} pixels, "
          f"{scale:.2f} pixels per um")


if __name__ == "__main__":
    main()
