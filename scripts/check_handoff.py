#!/usr/bin/env python3
# Hand-off view check

import argparse
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

# A model arc may differ from the layout's own timing by the larger of these.
TOLERANCE_PS = 1.0
TOLERANCE_SHARE = 0.005

CORNER_LIBRARY = "asap7sc7p5t_INVBUF_RVT_{}_nldm_220122.lib.gz"


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def judge(self, ok, item, text):
        print(f"{'PASS' if ok else 'FAIL'}  {item}  {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed.append(item)
        return ok


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# DEF: units, die, pins and components

def def_name(text):
    return text.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def read_def(path):
    layout = {"pins": {}, "components": {}}
    section = None
    pin = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(values) != 4:
                        raise Unreadable(f"{path}:{number}: only a rectangular die is read: {line.strip()}")
                    layout["die"] = tuple(values)
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                match = re.fullmatch(r"- (\S+) (\S+)( \+ .*)? ;", " ".join(words))
                if not match:
                    raise Unreadable(f"{path}:{number}: component line not read: {line.strip()}")
                layout["components"][def_name(match.group(1))] = match.group(2)
                continue
            if words[0] == "-":
                pin = {"shapes": [], "special": False, "origin": None}
                layout["pins"][def_name(words[1])] = pin
                words = words[2:]
            elif pin is None:
                raise Unreadable(f"{path}:{number}: pin line not read: {line.strip()}")
            pin_words(path, number, line, words, pin)
            if words and words[-1] == ";":
                pin = None
    for pin in layout["pins"].values():
        if pin["origin"] is None:
            raise Unreadable(f"{path}: a pin has no placement")
        dx, dy = pin["origin"]
        pin["shapes"] = [(layer, x1 + dx, y1 + dy, x2 + dx, y2 + dy) for layer, x1, y1, x2, y2 in pin["shapes"]]
    for key in ("dbu", "die"):
        if key not in layout:
            raise Unreadable(f"{path}: no {key} found")
    return layout


def pin_words(path, number, line, words, pin):
    position = 0
    while position < len(words):
        word = words[position]
        if word == "+":
            position += 1
            continue
        if word == ";":
            return
        if word in ("NET", "DIRECTION", "USE"):
            pin[word.lower()] = words[position + 1]
            position += 2
        elif word == "SPECIAL":
            pin["special"] = True
            position += 1
        elif word == "PORT":
            position += 1
        elif word == "LAYER":
            numbers = [int(value) for value in words[position + 2:position + 12] if re.fullmatch(r"-?\d+", value)]
            if words[position + 2] != "(" or len(numbers) != 4:
                raise Unreadable(f"{path}:{number}: pin shape not read: {line.strip()}")
            x1, y1, x2, y2 = numbers
            pin["shapes"].append((words[position + 1], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            position += 10
        elif word in ("PLACED", "FIXED"):
            if words[position + 5] != "N":
                raise Unreadable(f"{path}:{number}: only pins in orientation N are read: {line.strip()}")
            pin["origin"] = (int(words[position + 2]), int(words[position + 3]))
            position += 6
        else:
            raise Unreadable(f"{path}:{number}: pin word {word} not read: {line.strip()}")


# LEF abstract: size, pins and obstructions

def read_lef(path, dbu):
    def length(text):
        return round(float(text) * dbu)

    abstract = {"pins": {}, "obstructions": [], "size": None}
    context = []
    layer = None
    pin = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            place = context[-1] if context else None
            if keyword == "END" and words[1:] == ["LIBRARY"] and not context:
                continue
            if keyword == "END":
                if not context:
                    raise Unreadable(f"{path}:{number}: END outside a group")
                context.pop()
                layer = None if place in ("PORT", "OBS") else layer
                continue
            if place is None and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if place is None and keyword == "UNITS":
                context.append("UNITS")
            elif place == "UNITS" and keyword == "DATABASE":
                if int(words[2]) != dbu:
                    raise Unreadable(f"{path}:{number}: database units {words[2]}, the DEF's are {dbu}")
            elif place is None and keyword == "MACRO":
                abstract["name"] = words[1]
                context.append("MACRO")
            elif place == "MACRO" and keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            elif place == "MACRO" and keyword == "ORIGIN":
                if (float(words[1]), float(words[2])) != (0.0, 0.0):
                    raise Unreadable(f"{path}:{number}: origin off zero: {line.strip()}")
            elif place == "MACRO" and keyword == "SIZE":
                abstract["size"] = (length(words[1]), length(words[3]))
            elif place == "MACRO" and keyword == "PIN":
                pin = {"shapes": []}
                abstract["pins"][words[1]] = pin
                context.append("PIN")
            elif place == "PIN" and keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = words[1]
            elif place == "PIN" and keyword == "SHAPE":
                continue
            elif place == "PIN" and keyword == "PORT":
                context.append("PORT")
            elif place == "MACRO" and keyword == "OBS":
                context.append("OBS")
            elif place in ("PORT", "OBS") and keyword == "LAYER":
                layer = words[1]
            elif place in ("PORT", "OBS") and keyword == "RECT" and layer and len(words) == 6 and words[5] == ";":
                x1, y1, x2, y2 = (length(value) for value in words[1:5])
                shape = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                (pin["shapes"] if place == "PORT" else abstract["obstructions"]).append(shape)
            else:
                raise Unreadable(f"{path}:{number}: LEF line not read: {line.strip()}")
    if context or abstract["size"] is None:
        raise Unreadable(f"{path}: the macro is not closed or has no size")
    return abstract


# Liberty: groups, attributes and tables

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def read_liberty(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: Liberty text not read: {text[position:position + 40]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token.strip('"') if token.startswith('"') else token, line))
        line += token.count("\n")
        position = match.end()
    groups, end = liberty_statements(path, tokens, 0)
    if end != len(tokens) or len(groups) != 1:
        raise Unreadable(f"{path}: one library group expected")
    return groups[0]


def liberty_statements(path, tokens, index):
    statements = []
    while index < len(tokens) and tokens[index][0] != "}":
        name, line = tokens[index]
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None
        if following == ":":
            value, terminator = tokens[index + 2], tokens[index + 3]
            if terminator[0] != ";":
                raise Unreadable(f"{path}:{line}: attribute {name} not closed")
            statements.append({"name": name, "value": value[0]})
            index += 4
        elif following == "(":
            arguments = []
            index += 2
            while tokens[index][0] != ")":
                if tokens[index][0] != ",":
                    arguments.append(tokens[index][0])
                index += 1
            index += 1
            if tokens[index][0] == ";":
                statements.append({"name": name, "arguments": arguments})
                index += 1
            elif tokens[index][0] == "{":
                children, index = liberty_statements(path, tokens, index + 1)
                if index >= len(tokens) or tokens[index][0] != "}":
                    raise Unreadable(f"{path}:{line}: group {name} not closed")
                statements.append({"name": name, "arguments": arguments, "children": children})
                index += 1
            else:
                raise Unreadable(f"{path}:{line}: statement {name} not closed")
        else:
            raise Unreadable(f"{path}:{line}: Liberty statement not read at {name!r}")
    return statements, index


def attribute(group, name):
    for child in group.get("children", []):
        if child["name"] == name and "value" in child:
            return child["value"]
    return None


def children(group, name):
    return [child for child in group.get("children", []) if child["name"] == name and "children" in child]


def numbers(text):
    return [float(value) for value in text.split(",")]


def corner_table(path, templates, table, first_variable, second_variable, second_start):
    values = [numbers(row) for child in table["children"] if child["name"] == "values" for row in child["arguments"]]
    template = table["arguments"][0]
    if template == "scalar":
        return values[0][0]
    variables = templates.get(template)
    if variables is None or variables[0][0] != first_variable or variables[0][1][0] != 0.0:
        raise Unreadable(f"{path}: table {template} does not start at {first_variable} 0")
    if len(variables) > 1:
        variable, index = variables[1]
        if variable != second_variable or abs(index[0] - second_start) > 1e-3:
            raise Unreadable(f"{path}: table {template} does not start at {second_variable} {second_start}")
    return values[0][0]


def model_arcs(path):
    library = read_liberty(path)
    units = (attribute(library, "time_unit"),
             [child["arguments"] for child in library["children"] if child["name"] == "capacitive_load_unit"])
    if units != ("1ps", [["1", "fF"]]):
        raise Unreadable(f"{path}: units {units}, not ps and fF")
    templates = {}
    for template in children(library, "lu_table_template"):
        axes = []
        for axis in ("1", "2"):
            variable = attribute(template, "variable_" + axis)
            index = [child["arguments"][0] for child in template["children"] if child["name"] == "index_" + axis]
            if variable:
                axes.append((variable, numbers(index[0])))
        templates[template["arguments"][0]] = axes
    cells = children(library, "cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: one cell expected, found {len(cells)}")
    arcs = {}
    pins = children(cells[0], "pin") + [pin for bus in children(cells[0], "bus") for pin in children(bus, "pin")]
    for pin in pins:
        name = pin["arguments"][0]
        own_load = float(attribute(pin, "capacitance") or 0)
        for timing in children(pin, "timing"):
            clock = attribute(timing, "related_pin")
            kind = attribute(timing, "timing_type")
            early = attribute(timing, "sdf_cond") is not None
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    for table in children(timing, edge + "_constraint"):
                        value = corner_table(path, templates, table, "related_pin_transition",
                                             "constrained_pin_transition", 0.0)
                        arcs.setdefault((name, clock, kind.split("_")[0], edge), []).append(value)
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    for table in children(timing, "cell_" + edge):
                        value = corner_table(path, templates, table, "input_net_transition",
                                             "total_output_net_capacitance", own_load)
                        arcs.setdefault((name, clock, "early" if early else "late", edge), []).append(value)
    nominal = (float(attribute(library, "nom_voltage")), float(attribute(library, "nom_temperature")))
    return arcs, nominal


def kit_corner(platform, corner):
    with gzip.open(Path(platform) / "lib" / "NLDM" / CORNER_LIBRARY.format(corner), "rt") as stream:
        head = stream.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
    if not voltage or not temperature:
        raise Unreadable(f"the kit's {corner} library names no nominal voltage and temperature")
    return float(voltage.group(1)), float(temperature.group(1))


def read_reference(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5 or words[2] not in ("setup", "hold", "late", "early") or words[3] not in ("rise", "fall"):
                raise Unreadable(f"{path}:{number}: reference line not read: {line.strip()}")
            rows.append((words[0], words[1], words[2], words[3], float(words[4])))
    if not rows:
        raise Unreadable(f"{path}: no arcs")
    return rows


def read_derates(path):
    derates = {}
    with open(path) as stream:
        for line in stream:
            match = re.fullmatch(r"set_timing_derate -(early|late) ([0-9.]+)", line.strip())
            if match:
                derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise Unreadable(f"{path}: no design-wide early and late derates")
    return derates


# Checks

def check_abstract(report, views, layout):
    abstract = read_lef(views / "mrb.lef", layout["dbu"])
    x0, y0, x1, y1 = layout["die"]
    dbu = layout["dbu"]
    report.judge(abstract["size"] == (x1 - x0, y1 - y0), "lef_size",
                 f"{abstract['size'][0] / dbu} x {abstract['size'][1] / dbu} um against the DEF's die "
                 f"{(x1 - x0) / dbu} x {(y1 - y0) / dbu} um")

    print(f"check_handoff: comparing {len(abstract['pins'])} LEF pins with {len(layout['pins'])} DEF pins", flush=True)
    misses = []
    for name in sorted(set(abstract["pins"]) | set(layout["pins"])):
        lef_pin = abstract["pins"].get(name)
        def_pin = layout["pins"].get(name)
        if lef_pin is None or def_pin is None:
            misses.append(f"{name} only in the {'DEF' if lef_pin is None else 'LEF'}")
            continue
        if (lef_pin.get("direction"), lef_pin.get("use")) != (def_pin.get("direction"), def_pin.get("use")):
            misses.append(f"{name} direction or use differ")
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted((layer, a - x0, b - y0, c - x0, d - y0) for layer, a, b, c, d in def_pin["shapes"])
        if lef_shapes != def_shapes:
            misses.append(f"{name} shapes differ: LEF {lef_shapes[:2]} DEF {def_shapes[:2]}")
    report.judge(not misses, "lef_pins",
                 f"{len(layout['pins'])} pins, names, directions, layers and shapes"
                 + ("" if not misses else f"; {len(misses)} differ, first: " + "; ".join(misses[:5])))

    width = x1 - x0
    covered = sorted((a, c) for layer, a, b, c, d in
                     abstract["obstructions"] + [shape for pin in abstract["pins"].values() for shape in pin["shapes"]]
                     if layer == "M7")
    gap = (0, 0)
    reach = 0
    for left, right in covered + [(width, width)]:
        if left - reach > gap[1] - gap[0]:
            gap = (reach, left)
        reach = max(reach, right)
    report.judge(3 * (gap[1] - gap[0]) >= width, "lef_m7_band",
                 f"widest M7-free band x {gap[0] / dbu} to {gap[1] / dbu} um, {(gap[1] - gap[0]) / dbu} um "
                 f"against a third of the width, {width / dbu / 3:.3f} um")


def check_pin_list(report, views, layout):
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    path = views / "mrb_pins.csv"
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "edge,pin,layer,x_um,y_um":
        raise Unreadable(f"{path}:1: header not read")
    signal = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    misses = []
    seen = set()
    order = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 5 or fields[0] not in ("west", "east", "south", "north"):
            raise Unreadable(f"{path}:{number}: pin list line not read: {line}")
        edge, name, layer = fields[:3]
        x, y = (round(float(value) * dbu) for value in fields[3:])
        if name in seen:
            misses.append(f"{name} listed twice")
        seen.add(name)
        pin = signal.get(name)
        if pin is None:
            misses.append(f"{name} is no signal pin of the DEF")
            continue
        centres = [(shape[0], (shape[1] + shape[3]) // 2, (shape[2] + shape[4]) // 2) for shape in pin["shapes"]]
        if not any(shape_layer == layer and abs(cx - x) <= 1 and abs(cy - y) <= 1 for shape_layer, cx, cy in centres):
            misses.append(f"{name} at {layer} ({fields[3]}, {fields[4]}) is not on a DEF shape")
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        if distances[edge] != min(distances.values()):
            misses.append(f"{name} is not on the {edge} edge")
        order.append((edge, y if edge in ("west", "east") else x, name))
    for name in sorted(set(signal) - seen):
        misses.append(f"{name} missing")
    for before, after in zip(order, order[1:]):
        if before[0] == after[0] and after[1] < before[1]:
            misses.append(f"{after[2]} out of order after {before[2]}")
    runs = [edge for index, (edge, along, name) in enumerate(order) if index == 0 or order[index - 1][0] != edge]
    if len(runs) != len(set(runs)):
        misses.append("an edge's pins are not listed together")
    report.judge(not misses, "pin_list",
                 f"{len(order)} rows against {len(signal)} signal pins of the DEF: edge, layer, position and order"
                 + ("" if not misses else f"; {len(misses)} misses, first: " + "; ".join(misses[:5])))


def check_netlist(report, views, layout, proof):
    text = (views / "mrb.v").read_text()
    end = text.index(");")
    head, count = re.subn(r",\s*scan_out\b", "", text[:end])
    body, found = re.subn(r"\boutput (\[15:0\] )?scan_out;", r"wire \1scan_out;", text[end:])
    if count != 1 or found != 1:
        raise Unreadable(f"{views / 'mrb.v'}: scan_out not found once in the port list and declarations")
    proved = proof / "in" / "net.v"
    summary = proof / "report.json"
    if not proved.exists() or not summary.exists():
        report.judge(False, "netlist_proved", f"no equivalence run in {proof}")
        return
    result = json.loads(summary.read_text())
    candidates = [design["inputs"] for design in result.get("designs", []) if design.get("role") == "candidate"]
    verdict = (result.get("verdict"), result.get("exit_code"), (proof / "pass").exists(), candidates)
    report.judge(verdict == ("EQUIVALENT", 0, True, [["in/net.v", "in/ref.v.boxes"]]), "netlist_verdict",
                 f"{summary}: verdict {verdict[0]}, exit {verdict[1]}, pass stamp {verdict[2]}, candidate {candidates}")
    same = (head + body).encode() == proved.read_bytes()
    report.judge(same, "netlist_proved",
                 f"hand-off netlist (sha256 {sha256(views / 'mrb.v')[:16]}), with scan_out made a wire, "
                 f"{'equals' if same else 'differs from'} the proved {proved} (sha256 {sha256(proved)[:16]})")

    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*\.", text, re.M):
        name = match.group(2)
        instances[name[1:] if name.startswith("\\") else name] = match.group(1)
    misses = [name for name, master in instances.items() if layout["components"].get(name) != master]
    report.judge(not misses and bool(instances), "netlist_instances",
                 f"{len(instances)} instances of the netlist placed in the DEF with the same cell, "
                 f"{len(layout['components']) - len(instances)} DEF components are physical only"
                 + ("" if not misses else f"; {len(misses)} differ, first: " + ", ".join(misses[:5])))


def check_timing(report, views, reference, corner, derates, platform):
    model_path = views / f"mrb_{corner}.lib"
    arcs, nominal = model_arcs(model_path)
    kit = kit_corner(platform, corner)
    report.judge(nominal == kit, f"corner_{corner}",
                 f"model at {nominal[0]} V and {nominal[1]} C, the kit's {corner} library at {kit[0]} V and {kit[1]} C")
    rows = read_reference(reference / f"reference_{corner}.txt")
    print(f"check_handoff: {corner}: {len(rows)} arcs of {model_path.name} against the layout's timing; "
          f"delay arcs are scaled by the design-wide derates {derates['late']} (late) and {derates['early']} (early)",
          flush=True)
    for port, clock, kind, edge, layout_ps in rows:
        values = arcs.get((port, clock, kind, edge), [])
        item = f"arc_{corner}_{port}_{kind}_{edge}"
        if len(values) != 1:
            report.judge(False, item, f"{len(values)} {kind} {edge} arcs of {port} to {clock} in the model")
            continue
        model_ps = values[0] * derates.get(kind, 1.0)
        limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(layout_ps))
        report.judge(abs(model_ps - layout_ps) <= limit, item,
                     f"{clock}: model {model_ps:.2f} ps, layout {layout_ps:.2f} ps, "
                     f"difference {model_ps - layout_ps:+.2f} ps (limit {limit:.2f})")
    kinds = {
        "ingress input setup": lambda row: row[0].startswith("in_") and row[2] == "setup",
        "egress output delay": lambda row: re.match(r"eg\d_(?!credit)", row[0]) and row[2] == "late",
        "credit input setup": lambda row: re.match(r"eg\d_credit", row[0]) and row[2] == "setup",
        "register input setup": lambda row: row[0].startswith("reg_") and row[1] == "mgmt_clk" and row[2] == "setup",
        "register output delay": lambda row: row[0].startswith("reg_") and row[1] == "mgmt_clk" and row[2] == "late",
    }
    missing = [kind for kind, test in kinds.items() if not any(test(row) for row in rows)]
    report.judge(not missing, f"arcs_{corner}", "every interface has an arc" if not missing
                 else "no arc for " + ", ".join(missing))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed layout.")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--proof", type=Path, required=True, help="folder of the equivalence run of the netlist")
    parser.add_argument("--reference", type=Path, required=True, help="folder of the layout's port timing")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()

    views = arguments.views
    report = Report()
    print(f"check_handoff: revision {arguments.revision}, views in {views}", flush=True)
    names = (["mrb.gds", "mrb.lef", "mrb.v", "mrb_pins.csv"] + [f"mrb_{mode}.sdc" for mode in arguments.modes]
             + [f"mrb_{corner}.{kind}" for corner in arguments.corners for kind in ("lib", "spef")])
    missing = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
    report.judge(not missing, "views", f"{len(names) - len(missing)} of {len(names)} views present"
                 + (f"; missing or empty: {', '.join(missing)}" if missing else ""))

    steps = [
        ("layout", lambda: read_def(arguments.def_path)),
        ("abstract", lambda: check_abstract(report, views, layout)),
        ("pin list", lambda: check_pin_list(report, views, layout)),
        ("netlist", lambda: check_netlist(report, views, layout, arguments.proof)),
    ]
    layout = None
    for step, run in steps:
        print(f"check_handoff: reading the {step}", flush=True)
        try:
            value = run()
            if step == "layout":
                layout = value
                print(f"check_handoff: {arguments.def_path}: {len(layout['pins'])} pins, "
                      f"{len(layout['components'])} components", flush=True)
        except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
            report.judge(False, step.replace(" ", "_"), f"cannot read: {error}")
            if layout is None:
                break

    try:
        same = sha256(views / "mrb.gds") == sha256(arguments.gds)
        report.judge(same, "gds", f"hand-off GDS {'equals' if same else 'differs from'} the routed {arguments.gds}")
    except OSError as error:
        report.judge(False, "gds", f"cannot read: {error}")

    for mode in arguments.modes:
        try:
            text = (views / f"mrb_{mode}.sdc").read_text()
            clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
            report.judge(sorted(clocks) == ["clk", "mgmt_clk"], f"sdc_{mode}", f"clocks {', '.join(clocks) or 'none'}")
        except OSError as error:
            report.judge(False, f"sdc_{mode}", f"cannot read: {error}")

    for corner in arguments.corners:
        try:
            with open(views / f"mrb_{corner}.spef") as stream:
                head = "".join(stream.readline() for _ in range(20))
            report.judge('*DESIGN "mrb"' in head, f"spef_{corner}", "names the design mrb" if '*DESIGN "mrb"' in head
                         else "does not name the design mrb")
        except OSError as error:
            report.judge(False, f"spef_{corner}", f"cannot read: {error}")

    try:
        derates = read_derates(views / "mrb_func.sdc")
    except (Unreadable, OSError) as error:
        report.judge(False, "derates", f"cannot read: {error}")
        derates = None
    for corner in arguments.corners if derates else []:
        try:
            check_timing(report, views, arguments.reference, corner, derates, arguments.platform)
        except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
            report.judge(False, f"timing_{corner}", f"cannot read: {error}")

    total = report.passed + len(report.failed)
    if report.failed:
        print(f"check_handoff: FAIL ({len(report.failed)} of {total} items: {', '.join(report.failed[:8])})")
        return 1
    print(f"check_handoff: PASS ({total} items)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
