#!/usr/bin/env python3
# Static IR drop of the top from its bumps to the partitions' supply pins

import argparse
import csv
import glob
import json
import os
import re
import sys
import time
import tomllib
from bisect import bisect_left, bisect_right
from pathlib import Path

# Pin the vector sums to one thread, so that every run repeats exactly
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"
import numpy as np  # noqa: E402

REPO = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
NETS = ["VDD", "VSS"]
BUFFER_MACRO = "fakeregfile_128x64"

# The sign-off command takes power at the typical corner, whose supply is 0.7 V
SUPPLY_VOLTS = 0.7

# Nodes closer than this along one wire are taken as one node, which keeps
# the conductances within a range that the solver handles well
MERGE_DBU = 20

# A via of one row of cuts longer than this is an array along a rail, and
# joins its two layers over its whole length instead of at one point
ARRAY_DBU = 1000

SOLVER_TOLERANCE = 1e-10
SOLVER_ITERATIONS = 200000


class Miss(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise Miss(f"missing input {path}")
    return Path(path)


def say(text):
    print(f"top_ir: {text}", flush=True)


def shown(path):
    path = Path(path)
    return path.relative_to(REPO) if path.is_relative_to(REPO) else path


# Technology

def read_tech(path):
    """Routing and cut layers in order, each layer's minimum width, and the fixed vias."""
    layers = []
    widths = {}
    vias = {}
    layer = via = None
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if layer:
                known = [name for name, _ in layers]
                if words[0] == "TYPE" and words[1] in ("ROUTING", "CUT") and layer not in known:
                    layers.append((layer, words[1]))
                elif words[0] == "WIDTH" and layer not in widths:
                    widths[layer] = float(words[1])
                elif words[0] == "END" and words[1:2] == [layer]:
                    layer = None
            elif via:
                if words[0] == "LAYER":
                    via_layer = words[1]
                elif words[0] == "RECT":
                    box = [float(value) for value in words[1:5]]
                    vias[via].setdefault(via_layer, []).append(box)
                elif words[0] == "END" and words[1:2] == [via]:
                    via = None
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = {}
    routing = [name for name, kind in layers if kind == "ROUTING"]
    if not routing:
        raise Miss(f"{path}: no routing layers")
    cuts = {}
    for position, (name, kind) in enumerate(layers):
        if kind != "CUT":
            continue
        below = [other for other, other_kind in layers[:position] if other_kind == "ROUTING"]
        above = [other for other, other_kind in layers[position + 1:] if other_kind == "ROUTING"]
        if below and above:
            cuts[name] = (below[-1], above[0])
    return routing, cuts, widths, vias


def read_resistance(rc_path, pdn_path, widths):
    """Sheet resistance of each layer in ohm and resistance of each cut in ohm."""
    setting = re.compile(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)")
    values = {}
    for path in (rc_path, pdn_path):
        with open(need(path)) as handle:
            for line in handle:
                match = setting.search(line.split("#")[0])
                if match:
                    values[(match.group(1), match.group(2))] = (float(match.group(3)), path)
    sheet = {}
    cut = {}
    sources = {}
    for (kind, name), (value, path) in values.items():
        # the flow's settings are in kilohm per micron of a minimum wide wire, and in kilohm per cut
        if kind == "layer":
            if name not in widths:
                raise Miss(f"{path}: layer {name} has no width in the technology LEF")
            sheet[name] = value * 1000.0 * widths[name]
        else:
            cut[name] = value * 1000.0
        sources.setdefault(Path(path).name, []).append(name)
    return sheet, cut, sources


def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(need(path)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Miss("no cell sizes in the cell LEFs")
    return sizes


def read_partition_lef(path, macro, routing):
    """Size of a hardened partition and its supply pins on their highest layer."""
    size = None
    pins = {}
    inside = False
    pin = layer = None
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise Miss(f"{path}: {macro} has an origin off (0, 0)")
            elif words[0] == "PIN" and words[1] in NETS:
                pin = words[1]
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                box = [float(value) for value in words[1:5]]
                pins.setdefault(pin, {}).setdefault(layer, []).append(box)
    if size is None:
        raise Miss(f"{path}: no macro {macro}")
    tops = {}
    for net in NETS:
        if net not in pins:
            raise Miss(f"{path}: {macro} has no {net} pin")
        layer = max(pins[net], key=routing.index)
        tops[net] = (layer, pins[net][layer])
    return size, tops


# Configuration and powers

def expand(text, variables, path):
    """A configuration's path with its [vars] entries and $FLOW_HOME or
    $PDK_ROOT put in."""
    def value(match):
        name = match.group(1)
        if name in variables:
            return str(variables[name])
        if name == "FLOW_HOME":
            return str(FLOW_HOME)
        if name == "PDK_ROOT" and name in os.environ:
            return os.environ[name]
        raise Miss(f"{path}: no value for ${name} in {text}")
    return re.sub(r"\$(\w+)", value, text)


def read_config(path, defines):
    with open(need(path), "rb") as handle:
        config = tomllib.load(handle)
    unknown = sorted(set(defines) - set(config.get("vars", {})))
    if unknown:
        raise Miss(f"{path}: no [vars] entry {unknown[0]} to set")
    variables = {**config.get("vars", {}), **defines}
    limits = config.get("include")
    if not limits:
        raise Miss(f"{path}: no included limits file")
    with open(need(REPO / expand(limits, variables, path)), "rb") as handle:
        limit_values = tomllib.load(handle)
    limit = limit_values.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise Miss(f"{limits}: no [limits] ir_drop_pct")
    sources = config.get("power", {}).get("sources", {})
    for net in NETS:
        if not sources.get(net):
            raise Miss(f"{path}: no [power] sources.{net}")
    partitions = {}
    for macro in config.get("macro", []):
        if "report" in macro:
            if "lef" not in macro:
                raise Miss(f"{path}: macro {macro['name']} has a report but no LEF")
            partitions[macro["name"]] = {"lef": REPO / expand(macro["lef"], variables, path),
                                         "report": REPO / expand(macro["report"], variables, path)}
    if not partitions:
        raise Miss(f"{path}: no hardened partitions under [[macro]]")
    return float(limit), sources, partitions


def read_report(path):
    with open(need(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Miss(f"{path}: {error}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise Miss(f"{path}: no figure power_mw")
    return figures


def count_macros(def_path, master):
    count = 0
    inside = False
    with open(need(def_path)) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and f" {master} " in line:
                count += 1
    if not inside:
        raise Miss(f"{def_path}: no COMPONENTS section")
    return count


def read_limits_macro_mw(config_path, master):
    """Power that a partition's configuration adds to each instance of a macro."""
    with open(need(config_path), "rb") as handle:
        config = tomllib.load(handle)
    files = [config]
    if "include" in config:
        with open(need(REPO / config["include"]), "rb") as handle:
            files.append(tomllib.load(handle))
    for values in files:
        power = values.get("power", {}).get("macro_mw", {})
        if master in power:
            return float(power[master])
    raise Miss(f"{config_path}: no [power] macro_mw for {master}")


def read_instance_power(path):
    powers = {}
    with open(need(path)) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if not rows.fieldnames or "instance" not in rows.fieldnames or "total_w" not in rows.fieldnames:
            raise Miss(f"{path}: no instance and total_w columns")
        for row in rows:
            watts = float(row["total_w"])
            if watts > 0.0:
                powers[row["instance"].replace("\\", "")] = watts
    return powers


# Layout

class Layout:
    def __init__(self):
        self.dbu = None
        self.vias = {}
        self.components = []
        self.wires = {}
        self.placed_vias = {}
        self.die = None


def statements(handle, end):
    """Statements of one DEF section, as token lists, up to its END line."""
    tokens = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and words[1:2] == [end] and not tokens:
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            elif word.endswith(";"):
                tokens.append(word[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise Miss(f"DEF section {end} has no END")


def parse_def_via(tokens, cuts):
    """Cut count, layers and cut array extent (dbu, about the via's origin) of a DEF via."""
    name = tokens[1]
    fields = {}
    rects = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise Miss(f"DEF via {name}: cannot read '{tokens[index]}'")
        key = tokens[index + 1]
        if key == "RECT":
            layer = tokens[index + 2]
            numbers = [int(tokens[index + k]) for k in (4, 5, 8, 9)]
            rects.append((layer, numbers))
            index += 11
        elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            width = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                     "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}[key]
            fields[key] = tokens[index + 2:index + 2 + width]
            index += 2 + width
        else:
            raise Miss(f"DEF via {name}: cannot read '+ {key}'")
    if "LAYERS" in fields:
        bottom, cut, top = fields["LAYERS"]
        size_x, size_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        half_x = (columns * size_x + (columns - 1) * space_x) / 2
        half_y = (rows * size_y + (rows - 1) * space_y) / 2
        box = (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)
    else:
        cut_rects = [numbers for layer, numbers in rects if layer in cuts]
        cut_layers = {layer for layer, numbers in rects if layer in cuts}
        if len(cut_layers) != 1 or not cut_rects:
            raise Miss(f"DEF via {name}: not one cut layer")
        cut = cut_layers.pop()
        bottom, top = cuts[cut]
        box = (min(rect[0] for rect in cut_rects), min(rect[1] for rect in cut_rects),
               max(rect[2] for rect in cut_rects), max(rect[3] for rect in cut_rects))
        rows = len({(rect[1], rect[3]) for rect in cut_rects})
        columns = len({(rect[0], rect[2]) for rect in cut_rects})
    if cut not in cuts or cuts[cut] != (bottom, top):
        raise Miss(f"DEF via {name}: layers {bottom} {cut} {top} are not adjacent in the technology")
    return {"bottom": bottom, "top": top, "cut": cut, "cuts": rows * columns, "rows": rows,
            "columns": columns, "box": box}


def lef_via(name, definition, cuts, dbu):
    cut_layers = [layer for layer in definition if layer in cuts]
    if len(cut_layers) != 1:
        raise Miss(f"LEF via {name}: not one cut layer")
    cut = cut_layers[0]
    rects = definition[cut]
    box = (min(r[0] for r in rects) * dbu, min(r[1] for r in rects) * dbu,
           max(r[2] for r in rects) * dbu, max(r[3] for r in rects) * dbu)
    bottom, top = cuts[cut]
    rows = len({(rect[1], rect[3]) for rect in rects})
    columns = len({(rect[0], rect[2]) for rect in rects})
    return {"bottom": bottom, "top": top, "cut": cut, "cuts": len(rects), "rows": rows,
            "columns": columns, "box": box}


def parse_special_net(tokens, nets, layout):
    """Wires and vias of one special net; anything this reader does not know is an error."""
    name = tokens[1]
    if name not in nets:
        return
    wires = layout.wires.setdefault(name, [])
    vias = layout.placed_vias.setdefault(name, [])
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] != "(":
            raise Miss(f"special net {name}: cannot read '{tokens[index]}'")
        index = tokens.index(")", index) + 1
    while index < len(tokens):
        if tokens[index] != "+":
            raise Miss(f"special net {name}: cannot read '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER"):
            index = parse_wiring(tokens, index, name, wires, vias)
        elif key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "PATTERN", "ORIGINAL", "ESTCAP"):
            index += 1
        else:
            raise Miss(f"special net {name}: cannot read '+ {key}'")


def parse_wiring(tokens, index, name, wires, vias):
    while True:
        layer = tokens[index]
        width = int(tokens[index + 1])
        index += 2
        shape = None
        while tokens[index] == "+":
            key = tokens[index + 1]
            if key == "SHAPE":
                shape = tokens[index + 2]
            elif key not in ("STYLE", "MASK"):
                raise Miss(f"special net {name}: cannot read '+ {key}' in a wire")
            index += 3
        point = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    raise Miss(f"special net {name}: cannot read point {' '.join(values)}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    if x != point[0] and y != point[1]:
                        raise Miss(f"special net {name}: diagonal wire on {layer}")
                    wires.append((layer, width, shape, point, (x, y)))
                point = (x, y)
                index = close + 1
            elif word in ("DO", "MASK", "RECT", "VIRTUAL"):
                raise Miss(f"special net {name}: cannot read '{word}' in a wire")
            else:
                if point is None:
                    raise Miss(f"special net {name}: via {word} before any point")
                vias.append((word, point))
                index += 1
        if index >= len(tokens) or tokens[index] == "+":
            return index
        index += 1


def read_def(path, nets, wanted, cuts, tech_vias):
    """Units, vias, the wanted components and the supply nets' wiring of the top's DEF."""
    layout = Layout()
    seen = set()
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                layout.die = [int(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] == "VIAS":
                declared = int(words[1])
                for tokens in statements(handle, "VIAS"):
                    layout.vias[tokens[1]] = parse_def_via(tokens, cuts)
                if len(layout.vias) != declared:
                    raise Miss(f"{path}: VIAS declares {declared}, read {len(layout.vias)}")
                seen.add("VIAS")
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                count = 0
                for tokens in statements(handle, "COMPONENTS"):
                    count += 1
                    if tokens[0] != "-":
                        raise Miss(f"{path}: cannot read component '{' '.join(tokens[:4])}'")
                    instance = tokens[1].replace("\\", "")
                    if not wanted(instance, tokens[2]):
                        continue
                    for status in ("PLACED", "FIXED", "COVER"):
                        if status in tokens:
                            at = tokens.index(status)
                            layout.components.append((instance, tokens[2], int(tokens[at + 2]),
                                                      int(tokens[at + 3]), tokens[at + 5]))
                            break
                    else:
                        raise Miss(f"{path}: {instance} is not placed")
                if count != declared:
                    raise Miss(f"{path}: COMPONENTS declares {declared}, read {count}")
                seen.add("COMPONENTS")
            elif words[0] == "SPECIALNETS":
                declared = int(words[1])
                count = 0
                for tokens in statements(handle, "SPECIALNETS"):
                    count += 1
                    if tokens[0] != "-":
                        raise Miss(f"{path}: cannot read special net '{' '.join(tokens[:4])}'")
                    parse_special_net(tokens, nets, layout)
                if count != declared:
                    raise Miss(f"{path}: SPECIALNETS declares {declared}, read {count}")
                seen.add("SPECIALNETS")
                break
    for section in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if section not in seen:
            raise Miss(f"{path}: no {section} section")
    if layout.dbu is None or layout.die is None:
        raise Miss(f"{path}: no UNITS or DIEAREA")
    for net in nets:
        if not layout.wires.get(net):
            raise Miss(f"{path}: no wiring for {net}")
    for net in nets:
        for name, _ in layout.placed_vias[net]:
            if name not in layout.vias:
                if name not in tech_vias:
                    raise Miss(f"{path}: via {name} is defined nowhere")
                layout.vias[name] = lef_via(name, tech_vias[name], cuts, layout.dbu)
    return layout


def place_box(box, origin, orient, size, dbu):
    """A partition's LEF rectangle in the top's coordinates."""
    width, height = size
    x1, y1, x2, y2 = box
    if orient == "N":
        corners = (x1, y1, x2, y2)
    elif orient == "FN":
        corners = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        corners = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    else:
        raise Miss(f"partition orientation {orient} is not handled")
    return (origin[0] + round(corners[0] * dbu), origin[1] + round(corners[1] * dbu),
            origin[0] + round(corners[2] * dbu), origin[1] + round(corners[3] * dbu))


# Network

class Network:
    """Nodes at (layer, x, y) with conductances between them, for one net."""

    def __init__(self):
        self.index = {}
        self.keys = []
        self.first = []
        self.second = []
        self.conductance = []
        self.merged = []

    def node(self, layer, x, y):
        key = (layer, x, y)
        number = self.index.get(key)
        if number is None:
            number = len(self.keys)
            self.index[key] = number
            self.keys.append(key)
        return number

    def resistor(self, first, second, ohms):
        self.first.append(first)
        self.second.append(second)
        self.conductance.append(1.0 / ohms)


def line_nodes(network, layer, horizontal, centre, half_width, low, high):
    """Nodes of a layer on one wire, as (position along it, node)."""
    lines = network.line_keys[(layer, horizontal)]
    start = bisect_left(lines, centre - half_width)
    stop = bisect_right(lines, centre + half_width)
    nodes = []
    for line in lines[start:stop]:
        for number in network.by_line[(layer, horizontal)][line]:
            key = network.keys[number]
            along = key[1] if horizontal else key[2]
            if low <= along <= high:
                nodes.append((along, number))
    return nodes


def index_lines(network):
    network.by_line = {}
    for number, (layer, x, y) in enumerate(network.keys):
        network.by_line.setdefault((layer, True), {}).setdefault(y, []).append(number)
        network.by_line.setdefault((layer, False), {}).setdefault(x, []).append(number)
    network.line_keys = {key: sorted(lines) for key, lines in network.by_line.items()}


def build_network(net, layout, sheet, cut_ohms, routing, partitions, sources, cells, partition_amperes,
                  top_amperes):
    """Resistor network of one supply net, with its sinks and its sources."""
    dbu = layout.dbu
    network = Network()
    wires = layout.wires[net]
    sinks = {}
    groups = {}

    # every wire's ends, so that wires that meet share a node
    for layer, width, shape, start, end in wires:
        network.node(layer, *start)
        network.node(layer, *end)

    # both ends of every small via, and the extent of every via array
    arrays = []
    point_vias = []
    for name, (x, y) in layout.placed_vias[net]:
        via = layout.vias[name]
        box = via["box"]
        if via["cut"] not in cut_ohms:
            raise Miss(f"no cut resistance for {via['cut']} (via {name})")
        single = via["rows"] == 1 or via["columns"] == 1
        if single and max(box[2] - box[0], box[3] - box[1]) > ARRAY_DBU:
            arrays.append((via, x, y))
        else:
            x += round((box[0] + box[2]) / 2)
            y += round((box[1] + box[3]) / 2)
            bottom = network.node(via["bottom"], x, y)
            top = network.node(via["top"], x, y)
            point_vias.append((via, bottom, top))
            network.resistor(bottom, top, cut_ohms[via["cut"]] / via["cuts"])

    # partitions' supply pins under the vias that land on them
    for instance, (layer, boxes) in partitions.items():
        pins = np.array(boxes, dtype=np.int64)
        landed = []
        for via, bottom, top in point_vias:
            for number in (bottom, top):
                key = network.keys[number]
                if key[0] != layer:
                    continue
                across = (pins[:, 0] <= key[1]) & (key[1] <= pins[:, 2])
                along = (pins[:, 1] <= key[2]) & (key[2] <= pins[:, 3])
                if (across & along).any():
                    landed.append(number)
        if not landed:
            raise Miss(f"{net}: no via of the top lands on the {layer} supply pins of {instance}")
        groups[instance] = sorted(set(landed))

    # the top's own cells on their rails
    rails = {}
    for layer, width, shape, start, end in wires:
        if layer == routing[0] and start[1] == end[1]:
            rails.setdefault(start[1], []).append((min(start[0], end[0]), max(start[0], end[0])))
    rail_lines = sorted(rails)
    cell_nodes = {}
    if cells is not None:
        for instance, x1, y1, x2, y2, amperes in cells:
            centre = (x1 + x2) // 2
            lines = rail_lines[bisect_left(rail_lines, y1 - MERGE_DBU):bisect_right(rail_lines, y2 + MERGE_DBU)]
            spans = [(line, low, high) for line in lines for low, high in rails[line] if low <= centre <= high]
            if not spans:
                raise Miss(f"{net}: cell {instance} at ({x1 / dbu:.3f}, {y1 / dbu:.3f}) is on no {routing[0]} rail")
            for line, low, high in spans:
                # bin the cells on a rail every half micron
                step = dbu // 2
                along = min(max(round(centre / step) * step, low), high)
                number = network.node(routing[0], along, line)
                cell_nodes[number] = cell_nodes.get(number, 0.0) + amperes / len(spans)
    else:
        # without the cells' own powers, the stacks from the rails take the top's current evenly
        stacks = sorted({bottom for via, bottom, top in point_vias if via["bottom"] == routing[1]})
        if not stacks:
            raise Miss(f"{net}: no via stacks on the {routing[1]} rails")
        for number in stacks:
            cell_nodes[number] = top_amperes / len(stacks)
    for number, amperes in cell_nodes.items():
        sinks[number] = sinks.get(number, 0.0) + amperes
    groups["top cells"] = sorted(cell_nodes)

    # bumps on the straps of their layer
    fixed = []
    for layer, x_um, y_um in sources:
        x = round(x_um * dbu)
        y = round(y_um * dbu)
        for wire_layer, width, shape, start, end in wires:
            if wire_layer != layer:
                continue
            low_x, high_x = sorted((start[0], end[0]))
            low_y, high_y = sorted((start[1], end[1]))
            half = width // 2
            if low_x - half <= x <= high_x + half and low_y - half <= y <= high_y + half:
                on_x = start[0] if start[0] == end[0] else x
                on_y = start[1] if start[1] == end[1] else y
                fixed.append(network.node(layer, on_x, on_y))
                break
        else:
            raise Miss(f"{net}: the bump at ({x_um}, {y_um}) lies on no {layer} wire of {net}")

    # via arrays join their layers at every node along them
    index_lines(network)
    for via, x, y in arrays:
        box = via["box"]
        horizontal = box[2] - box[0] >= box[3] - box[1]
        centre = y + round((box[1] + box[3]) / 2) if horizontal else x + round((box[0] + box[2]) / 2)
        low = (x + box[0]) if horizontal else (y + box[1])
        high = (x + box[2]) if horizontal else (y + box[3])
        positions = {low, high}
        for layer in (via["bottom"], via["top"]):
            for along, number in line_nodes(network, layer, horizontal, centre, 0, low, high):
                positions.add(along)
        positions = sorted(positions)
        per_dbu = via["cuts"] / (high - low)
        for place, along in enumerate(positions):
            left = positions[place - 1] if place else along
            right = positions[place + 1] if place + 1 < len(positions) else along
            share = (right - left) / 2 * per_dbu
            if share <= 0:
                continue
            point = (along, centre) if horizontal else (centre, along)
            bottom = network.node(via["bottom"], *point)
            top = network.node(via["top"], *point)
            network.resistor(bottom, top, cut_ohms[via["cut"]] / share)

    # wires between the nodes that lie on them
    index_lines(network)
    for layer, width, shape, start, end in wires:
        horizontal = start[1] == end[1]
        centre = start[1] if horizontal else start[0]
        low, high = sorted((start[0], end[0]) if horizontal else (start[1], end[1]))
        half = width // 2
        nodes = sorted(line_nodes(network, layer, horizontal, centre, half, low - half, high + half))
        for (first_along, first), (second_along, second) in zip(nodes, nodes[1:]):
            length = second_along - first_along
            if length < MERGE_DBU:
                network.merged.append((first, second))
            else:
                network.resistor(first, second, sheet[layer] * length / width)

    # partitions' currents spread evenly over the nodes on their pins
    for instance, amperes in partition_amperes.items():
        nodes = groups[instance]
        for number in nodes:
            sinks[number] = sinks.get(number, 0.0) + amperes / len(nodes)
    return network, sinks, fixed, groups


def merge_nodes(network):
    parent = list(range(len(network.keys)))

    def root(number):
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    for first, second in network.merged:
        first, second = root(first), root(second)
        if first != second:
            parent[max(first, second)] = min(first, second)
    return np.array([root(number) for number in range(len(parent))], dtype=np.int64)


def reachable(count, first, second, starts):
    """Nodes joined to any of the starts, by label spreading over the edges."""
    parent = np.arange(count, dtype=np.int64)
    while True:
        low = np.minimum(parent[first], parent[second])
        before = parent.copy()
        np.minimum.at(parent, first, low)
        np.minimum.at(parent, second, low)
        parent = parent[parent]
        if np.array_equal(parent, before):
            break
    labels = set(parent[starts].tolist())
    return np.isin(parent, list(labels))


def solve(net, network, sinks, fixed):
    """Drop at every node, by conjugate gradients with a diagonal preconditioner."""
    mapping = merge_nodes(network)
    count = len(network.keys)
    first = mapping[np.array(network.first, dtype=np.int64)]
    second = mapping[np.array(network.second, dtype=np.int64)]
    conductance = np.array(network.conductance)
    keep = first != second
    first, second, conductance = first[keep], second[keep], conductance[keep]
    fixed_nodes = np.unique(mapping[np.array(fixed, dtype=np.int64)])
    current = np.zeros(count)
    for number, amperes in sinks.items():
        current[mapping[number]] += amperes
    if not current.sum() > 0:
        raise Miss(f"{net}: no current to solve for")

    # every sink must reach a bump
    joined = reachable(count, first, second, fixed_nodes)
    lost = (~joined) & (current > 0)
    if lost.any():
        where = [network.keys[number] for number in np.flatnonzero(lost)[:3]]
        text = ", ".join(f"{layer} ({x / 1000:.3f}, {y / 1000:.3f})" for layer, x, y in where)
        raise Miss(f"{net}: {int(lost.sum())} sink nodes ({current[lost].sum() * 1e3:.3f} mA) "
                   f"reach no bump, first at {text}")
    loose = int(((~joined) & (mapping == np.arange(count))).sum())

    # unknowns: the joined nodes that are not bumps
    free = joined & (mapping == np.arange(count))
    free[fixed_nodes] = False
    order = np.full(count, -1, dtype=np.int64)
    order[free] = np.arange(int(free.sum()))
    size = int(free.sum())
    diagonal = np.zeros(size)
    for this, other in ((first, second), (second, first)):
        use = order[this] >= 0
        np.add.at(diagonal, order[this][use], conductance[use])
    both = (order[first] >= 0) & (order[second] >= 0)
    row = order[first][both]
    column = order[second][both]
    coupling = conductance[both]
    rhs = current[free]
    say(f"{net}: {size} unknown nodes, {len(conductance)} resistors, {len(fixed_nodes)} bumps, "
        f"{loose} nodes of floating metal left out")

    def multiply(vector):
        result = diagonal * vector
        result -= np.bincount(row, coupling * vector[column], size)
        result -= np.bincount(column, coupling * vector[row], size)
        return result

    started = time.time()
    drop = np.zeros(size)
    residual = rhs.copy()
    scaled = residual / diagonal
    direction = scaled.copy()
    product = residual @ scaled
    target = SOLVER_TOLERANCE * np.linalg.norm(rhs)
    for iteration in range(1, SOLVER_ITERATIONS + 1):
        image = multiply(direction)
        step = product / (direction @ image)
        drop += step * direction
        residual -= step * image
        norm = np.linalg.norm(residual)
        if iteration % 2000 == 0:
            say(f"{net}: iteration {iteration}, relative residual {norm / np.linalg.norm(rhs):.2e}")
        if norm <= target:
            break
        scaled = residual / diagonal
        next_product = residual @ scaled
        direction = scaled + (next_product / product) * direction
        product = next_product
    else:
        raise Miss(f"{net}: the solver did not converge in {SOLVER_ITERATIONS} iterations "
                   f"(relative residual {norm / np.linalg.norm(rhs):.2e})")

    # check the answer against the equations, and the bumps' currents against the sinks
    error = np.linalg.norm(multiply(drop) - rhs) / np.linalg.norm(rhs)
    if not error <= 10 * SOLVER_TOLERANCE:
        raise Miss(f"{net}: the solution misses its equations by {error:.2e}")
    full = np.zeros(count)
    full[free] = drop
    into_bumps = np.zeros(count)
    np.add.at(into_bumps, first, conductance * (full[second] - full[first]))
    np.add.at(into_bumps, second, conductance * (full[first] - full[second]))
    supplied = into_bumps[fixed_nodes].sum()
    if abs(supplied - current.sum()) > 1e-6 * current.sum():
        raise Miss(f"{net}: the bumps carry {supplied * 1e3:.4f} mA for {current.sum() * 1e3:.4f} mA of sinks")
    say(f"{net}: converged in {iteration} iterations, {time.time() - started:.1f} s, "
        f"bumps carry {supplied * 1e3:.3f} mA")
    return full[mapping]


# Report

def describe(network, number, groups):
    layer, x, y = network.keys[number]
    for name, nodes in groups.items():
        if number in nodes:
            owner = "a rail under the top's cells" if name == "top cells" else f"the supply pin of {name}"
            return f"{layer} ({x / 1000:.3f}, {y / 1000:.3f}), {owner}"
    return f"{layer} ({x / 1000:.3f}, {y / 1000:.3f})"


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top with the partitions' currents "
                                                 "on their supply pins")
    parser.add_argument("--config", default=str(REPO / "signoff/top.toml"))
    parser.add_argument("--def", dest="def_path", default=str(REPO / "build/top/final.def"))
    parser.add_argument("--lane-def", default=str(REPO / "build/lane/final.def"))
    parser.add_argument("--lane-config", default=str(REPO / "signoff/lane.toml"))
    parser.add_argument("--top-run", default=str(REPO / "build/signoff/top"))
    parser.add_argument("--tech-lef", default=str(PLATFORM / "lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--rc", default=str(PLATFORM / "setRC.tcl"))
    parser.add_argument("--pdn", default=str(REPO / "flow/top/pdn.tcl"))
    parser.add_argument("--partitions-off", action="store_true",
                        help="take the partitions at zero power, to compare with the sign-off command")
    parser.add_argument("--buffer-macros-alone", action="store_true",
                        help="take each buffer macro at the configured power alone, without its Liberty power")
    parser.add_argument("-D", "--define", action="append", default=[], metavar="NAME=VALUE",
                        help="set an entry of the configuration's [vars], as the sign-off command takes it")
    parser.add_argument("--sheet", action="append", default=[], metavar="LAYER=OHMS",
                        help="replace a layer's sheet resistance")
    arguments = parser.parse_args()

    try:
        # technology and the project's resistances
        routing, cuts, widths, tech_vias = read_tech(arguments.tech_lef)
        sheet, cut_ohms, origins = read_resistance(arguments.rc, arguments.pdn, widths)
        for item in arguments.sheet:
            layer, _, value = item.partition("=")
            sheet[layer] = float(value)
        for layer in routing[:9]:
            if layer not in sheet:
                raise Miss(f"no resistance for {layer} in {arguments.rc} or {arguments.pdn}")
        say("sheet resistance (ohm/sq): " + ", ".join(f"{layer} {sheet[layer]:.3f}" for layer in routing[:9]))
        say("cut resistance (ohm): " + ", ".join(f"{cut} {value:.1f}" for cut, value in sorted(cut_ohms.items())))
        say("from " + "; ".join(f"{name}: {' '.join(layers)}" for name, layers in origins.items()))

        # limits, bumps and partitions
        say(f"configuration {shown(arguments.config)}, layout {shown(arguments.def_path)}, "
            f"sign-off run {shown(arguments.top_run)}")
        defines = dict(item.partition("=")[::2] for item in arguments.define)
        limit, sources, partition_views = read_config(arguments.config, defines)
        say(f"limit {limit:.1f} % of {SUPPLY_VOLTS} V on each net; "
            + ", ".join(f"{len(sources[net])} bumps on {net}" for net in NETS))

        # partitions' powers from their own sign-off runs
        partition_mw = {}
        for macro, view in partition_views.items():
            figures = read_report(view["report"])
            power = float(figures["power_mw"])
            if macro == "trb_lane":
                buffers = count_macros(arguments.lane_def, BUFFER_MACRO)
                each = read_limits_macro_mw(arguments.lane_config, BUFFER_MACRO)
                counted = float(figures.get("macro_power_mw", 0.0))
                if arguments.buffer_macros_alone:
                    power += buffers * each - counted
                    say(f"{macro}: {power:.3f} mW, its run's {power - buffers * each + counted:.3f} mW with its "
                        f"macro power {counted:.3f} mW replaced by {buffers} x {each:.1f} mW for {BUFFER_MACRO}")
                elif buffers and counted + 1e-9 >= buffers * each:
                    say(f"{macro}: {power:.3f} mW from {shown(view['report'])}, whose macro power "
                        f"{counted:.3f} mW already holds {buffers} x {each:.1f} mW for {BUFFER_MACRO}")
                else:
                    power += buffers * each
                    say(f"{macro}: {power:.3f} mW, its run's {power - buffers * each:.3f} mW and "
                        f"{buffers} x {each:.1f} mW for {BUFFER_MACRO}, which its macro power "
                        f"{counted:.3f} mW leaves out")
            else:
                say(f"{macro}: {power:.3f} mW from {shown(view['report'])}")
            partition_mw[macro] = power
        if arguments.partitions_off:
            partition_mw = {macro: 0.0 for macro in partition_mw}
            say("partitions taken at zero power")

        # the top's own cells
        top_run = Path(arguments.top_run)
        instances = top_run / "power/instances.tsv"
        top_powers = None
        top_mw = None
        if instances.is_file():
            top_powers = read_instance_power(instances)
            say(f"top cells: {len(top_powers)} instances with power in {shown(instances)}")
        else:
            figures = read_report(top_run / "report.json")
            top_mw = float(figures["power_mw"]) - float(figures.get("macro_power_mw", 0.0))
            say(f"top cells: no {instances}, so {top_mw:.3f} mW (its power_mw less its macro power) "
                f"is spread evenly over the rail stacks")

        # partition views
        partition_lefs = {}
        for macro, view in partition_views.items():
            partition_lefs[macro] = read_partition_lef(view["lef"], macro, routing)
        cell_lefs = sorted(glob.glob(str(PLATFORM / "lef/asap7sc7p5t_28_*_1x_*.lef")))
        sizes = read_cell_sizes(cell_lefs)

        # top DEF
        started = time.time()
        say(f"reading {shown(arguments.def_path)}")

        def wanted(instance, master):
            return master in partition_views or (top_powers is not None and instance in top_powers)

        layout = read_def(arguments.def_path, NETS, wanted, cuts, tech_vias)
        dbu = layout.dbu
        say(f"read {sum(len(layout.wires[net]) for net in NETS)} wires and "
            f"{sum(len(layout.placed_vias[net]) for net in NETS)} vias of {', '.join(NETS)}, "
            f"{len(layout.components)} components of interest, in {time.time() - started:.1f} s")

        # placed partitions and cells
        placed = {}
        cells = []
        for instance, master, x, y, orient in layout.components:
            if master in partition_views:
                placed[instance] = (master, (x, y), orient)
                continue
            if master not in sizes:
                raise Miss(f"no LEF size for {master} ({instance})")
            width, height = sizes[master]
            amperes = top_powers[instance] / SUPPLY_VOLTS
            if orient not in ("N", "S", "FN", "FS"):
                raise Miss(f"cell {instance} has orientation {orient}")
            cells.append((instance, x, y, x + round(width * dbu), y + round(height * dbu), amperes))
        if top_powers is not None:
            missing = set(top_powers) - {cell[0] for cell in cells} - set(placed)
            if missing:
                raise Miss(f"{len(missing)} instances with power are not in the DEF, such as {sorted(missing)[0]}")
        for macro in partition_views:
            if not any(entry[0] == macro for entry in placed.values()):
                raise Miss(f"no instance of {macro} in the DEF")
        top_cell_mw = (sum(cell[5] for cell in cells) * SUPPLY_VOLTS * 1e3) if top_powers is not None else top_mw
        per_instance = {instance: partition_mw[entry[0]] for instance, entry in placed.items()}
        total_mw = sum(per_instance.values()) + top_cell_mw
        say(f"power: top cells {top_cell_mw:.3f} mW, "
            + ", ".join(f"{instance} {mw:.3f} mW" for instance, mw in sorted(per_instance.items()))
            + f", {total_mw:.3f} mW in all ({total_mw / SUPPLY_VOLTS:.2f} mA)")

        worst = {}
        for net in NETS:
            started = time.time()
            pins = {}
            for instance, (master, origin, orient) in placed.items():
                size, tops = partition_lefs[master]
                layer, boxes = tops[net]
                pins[instance] = (layer, [place_box(box, origin, orient, size, dbu) for box in boxes])
            amperes = {instance: mw / 1e3 / SUPPLY_VOLTS for instance, mw in per_instance.items()}
            network, sinks, fixed, groups = build_network(
                net, layout, sheet, cut_ohms, routing, pins, sources[net],
                cells if top_powers is not None else None, amperes,
                top_cell_mw / 1e3 / SUPPLY_VOLTS)
            say(f"{net}: {len(network.keys)} nodes built in {time.time() - started:.1f} s; "
                + ", ".join(f"{name} on {len(nodes)} nodes" for name, nodes in groups.items()))
            drop = solve(net, network, sinks, fixed)
            number = int(np.argmax(drop))
            percent = drop[number] / SUPPLY_VOLTS * 100
            worst[net] = percent
            say(f"{net}: worst drop {percent:.3f} % ({drop[number] * 1e3:.2f} mV) at "
                f"{describe(network, number, groups)}")
            for name, nodes in groups.items():
                if nodes:
                    values = drop[np.array(nodes)]
                    say(f"{net}:   {name:<14} worst {values.max() / SUPPLY_VOLTS * 100:.3f} %, "
                        f"mean {values.mean() / SUPPLY_VOLTS * 100:.3f} % over {len(nodes)} nodes")
    except (Miss, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        say(f"{error}")
        say("FAIL")
        return 1

    over = [net for net in NETS if worst[net] > limit]
    summary = ", ".join(f"{net} {worst[net]:.3f} %" for net in NETS)
    if over:
        say(f"FAIL ({summary}, over the top's {limit:.1f} % on {', '.join(over)})")
        return 1
    say(f"PASS ({summary}, at most {limit:.1f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
