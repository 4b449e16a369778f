#!/usr/bin/env python3
# Pin placement of the routed top

import argparse
import re
import sys
import tomllib
from pathlib import Path

EDGES = ("south", "north", "east", "west", "area")


def read_def(path):
    """Die box and pins of a DEF, in database units."""
    die = None
    units = None
    pins = []
    pin = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    sys.exit(f"pin placement: {path} has a die that is not a rectangle")
                die = numbers
            elif line.startswith("PINS "):
                break
        else:
            sys.exit(f"pin placement: {path} has no PINS section")

        # A pin holds ports, each with its shapes and one placement
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            if words[0] == "-":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "ports": [], "shapes": []}
                pins.append(pin)
            if "DIRECTION" in words:
                pin["direction"] = words[words.index("DIRECTION") + 1].lower()
            if "USE" in words:
                pin["use"] = words[words.index("USE") + 1]
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(corners) != 2:
                    sys.exit(f"pin placement: {pin['name']} has a shape that is not a rectangle")
                box = [int(value) for corner in corners for value in corner]
                pin["shapes"].append((layer, box))
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    x, y = int(words[at + 2]), int(words[at + 3])
                    orientation = words[at + 5]
                    if orientation != "N":
                        sys.exit(f"pin placement: {pin['name']} has orientation {orientation}, only N is read")
                    pin["ports"].append((pin["shapes"], x, y))
                    pin["shapes"] = []
        else:
            sys.exit(f"pin placement: {path} ends inside its PINS section")
    if units is None or die is None:
        sys.exit(f"pin placement: {path} has no units or no die")
    return units, die, pins


def edge_of(box, die):
    """Die edge that a shape touches, or area for one inside the die."""
    touched = [name for name, hit in (
        ("west", box[0] <= die[0]), ("south", box[1] <= die[1]),
        ("east", box[2] >= die[2]), ("north", box[3] >= die[3])) if hit]
    if len(touched) > 1:
        sys.exit(f"pin placement: a shape at {box} touches the {' and '.join(touched)} edges")
    return touched[0] if touched else "area"


def lef_pins(path):
    """Layers of each pin of a LEF macro."""
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                name = words[1]
                layers[name] = set()
            elif words[:1] == ["END"] and name is not None and words[1:2] == [name]:
                name = None
            elif words[:1] == ["LAYER"] and name is not None:
                layers[name].add(words[1])
    return layers


parser = argparse.ArgumentParser(description="pin placement of a routed top")
parser.add_argument("def_file")
parser.add_argument("--limits", required=True, help="limits that name the top's supply layer")
parser.add_argument("--lef", required=True, help="abstract that must agree with the DEF")
parser.add_argument("--revision", required=True)
parser.add_argument("--target", required=True, help="make target named in the first line")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.limits, "rb") as handle:
    supply_layer = tomllib.load(handle)["routing"]["top_supply_layer"]
units, die, pins = read_def(arguments.def_file)
print(f"pin placement: {len(pins)} pins in {arguments.def_file}, supplies on {supply_layer}")

# One row a port shape. Supplies keep only their shapes on the supply layer,
# as the abstract does.
rows = []
faults = []
for pin in pins:
    supply = pin["use"] in ("POWER", "GROUND")
    for shapes, x, y in pin["ports"]:
        for layer, box in shapes:
            if supply and layer != supply_layer:
                continue
            placed = [x + box[0], y + box[1], x + box[2], y + box[3]]
            edge = "area" if supply else edge_of(placed, die)
            if edge == "area" and not supply:
                faults.append(f"{pin['name']} on {layer} lies on no edge of the die")
            rows.append((pin["name"], pin["direction"], edge, layer, placed))
    if not pin["ports"]:
        faults.append(f"{pin['name']} is not placed")

# The abstract must offer the same pins on the same layers, and its supply
# pins the supply layer alone
abstract = lef_pins(arguments.lef)
placed_layers = {}
for name, _, _, layer, _ in rows:
    placed_layers.setdefault(name, set()).add(layer)
for name in sorted(set(abstract) | {pin["name"] for pin in pins}):
    if name not in abstract:
        faults.append(f"{name} is missing from {arguments.lef}")
    elif name not in placed_layers:
        faults.append(f"{name} of {arguments.lef} is not a pin of the DEF")
    elif abstract[name] != placed_layers[name]:
        faults.append(f"{name} is on {', '.join(sorted(abstract[name]))} in {arguments.lef} "
                      f"and on {', '.join(sorted(placed_layers[name]))} in the DEF")
if faults:
    for fault in faults[:20]:
        print(f"pin placement: FAIL {fault}")
    sys.exit(f"pin placement: FAIL, {len(faults)} faults")
print(f"pin placement: the abstract has the DEF's {len(placed_layers)} pins on the same layers")

# rows by edge, then along it
def along(row):
    _, _, edge, _, box = row
    return (EDGES.index(edge), box[1] if edge in ("east", "west") else box[0], box[1], row[0])


def microns(value):
    return f"{value / units:.3f}"


rows.sort(key=along)
width, height = die[2] - die[0], die[3] - die[1]
out = Path(arguments.out)
out.parent.mkdir(parents=True, exist_ok=True)
with open(out, "w") as handle:
    handle.write(f"# Generated by flow/top/handoff_pins.py (make {arguments.target}) from the routed DEF of "
                 f"revision {arguments.revision}. Do not edit.\n")
    handle.write(f"# Die {microns(width)} x {microns(height)} um. Each line gives the centre and size of one pin shape.\n")
    handle.write("pin,direction,edge,layer,x_um,y_um,width_um,height_um\n")
    for name, direction, edge, layer, box in rows:
        handle.write(",".join([name, direction, edge, layer,
                               microns((box[0] + box[2]) / 2), microns((box[1] + box[3]) / 2),
                               microns(box[2] - box[0]), microns(box[3] - box[1])]) + "\n")
counts = {edge: sum(1 for row in rows if row[2] == edge) for edge in EDGES}
print("pin placement: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES if counts[edge]))
print(f"pin placement: wrote {out}")
