#!/usr/bin/env python3
# Outline, pin and plain area check of revision B0

import argparse
import math
import os
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "flow"))
import check_floorplan as floorplan  # noqa: E402

CONTROL = re.compile(r"^(u_apb_bridge|u_regs|u_core_reset_sync|u_apb_reset_sync)\.|^core_rst_n")
TOLERANCE = 1e-6


def pin_shapes(path):
    """Layer, shape relative to the pin's point, point and orientation of each
    signal pin."""
    text = open(floorplan.need(path)).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    pins = {}
    for match in re.finditer(r"^\s+- (\S+) \+ NET \S+(.*?);\s*$", section.group(1), re.S | re.M):
        name, rest = match.groups()
        if re.search(r"\+ USE (POWER|GROUND)", rest):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", rest)
        if not shape or not place:
            sys.exit(f"b0 check: pin {name} of {path} has no shape or place")
        pins[name] = (shape.group(1), tuple(int(v) for v in shape.groups()[1:]),
                      (int(place.group(1)), int(place.group(2))), place.group(3))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Hold revision B0 to its outline, its pins and the channel limit, "
                                                 "against A0's routed top.")
    parser.add_argument("a0_def")
    parser.add_argument("b0_def")
    parser.add_argument("--lef", nargs="*", default=os.environ.get("LEF_FILES", "").split())
    args = parser.parse_args()
    if not args.lef:
        sys.exit("b0 check: no LEF files given")

    print(f"b0 check: A0 {args.a0_def}, B0 {args.b0_def}")
    settings = floorplan.read_settings("top")
    shrink = float(settings["shrink"])
    masters, sites = floorplan.read_lefs(args.lef)
    kit = open(floorplan.need(REPO / "flow/common/kit.tcl")).read()
    site = float(re.search(r"^set site_width (\S+)", kit, re.M).group(1))
    a0 = floorplan.read_def(args.a0_def)
    b0 = floorplan.read_def(args.b0_def)
    faults = floorplan.Faults()

    # outline: the east edge at a tenth of A0's width in, on the site grid
    found = []
    die = a0["die"]
    edge = die[0] + math.floor(shrink * (die[2] - die[0]) / site + 1e-9) * site
    expected = (die[0], die[1], edge, die[3])
    print(f"b0 check: A0 die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, B0 die "
          f"{b0['die'][2] - b0['die'][0]:.3f} x {b0['die'][3] - b0['die'][1]:.3f} um, edge expected at {edge:.3f}")
    if any(abs(a - b) > TOLERANCE for a, b in zip(expected, b0["die"])):
        found.append(f"die is {b0['die']}, expected {list(expected)}")
    if (b0["die"][2] - b0["die"][0]) * (b0["die"][3] - b0["die"][1]) > shrink * (die[2] - die[0]) * (die[3] - die[1]):
        found.append("die area is over the shrink of A0's")
    faults.verdict("outline", found)

    # pins: north, south and west kept exactly, east moved onto the new edge
    # in their order, on their layer and at their y
    found = []
    a0_pins = pin_shapes(args.a0_def)
    b0_pins = pin_shapes(args.b0_def)
    units = 1000
    shift = round((b0["die"][2] - die[2]) * units)
    east = []
    if set(a0_pins) != set(b0_pins):
        found.append(f"the pins differ: {sorted(set(a0_pins) ^ set(b0_pins))[:5]}")
    for name in sorted(set(a0_pins) & set(b0_pins)):
        layer, shape, (x, y), orient = a0_pins[name]
        if floorplan.side_of(a0, name) != "east":
            if b0_pins[name] != a0_pins[name]:
                found.append(f"{name} moved from {a0_pins[name]} to {b0_pins[name]}")
            continue
        east.append(name)
        if b0_pins[name] != (layer, shape, (x + shift, y), orient):
            found.append(f"east pin {name} is {b0_pins[name]}, expected {(layer, shape, (x + shift, y), orient)}")
        elif floorplan.side_of(b0, name) != "east":
            found.append(f"east pin {name} is not on B0's east edge")
    order = [name for name in sorted(east, key=lambda n: a0_pins[n][2][1])]
    if order != sorted(east, key=lambda n: b0_pins[n][2][1]):
        found.append("the east pins are in another order")
    print(f"b0 check: {len(a0_pins) - len(east)} pins kept, {len(east)} east pins moved by {shift / units:.3f} um")
    if not east:
        found.append("A0 has no east pins")
    faults.verdict("pins", found)

    # control logic in the room east of the partitions
    found = []
    components = b0["components"]
    macros = [n for n, c in components.items() if masters[c["master"]]["class"] == "BLOCK"]
    partitions = [floorplan.box(b0, masters, n) for n in macros]
    room = max(x1 for _, _, x1, _ in partitions)
    control = [n for n in components if CONTROL.match(n.replace("\\", ""))]
    for name in control:
        x0, y0, x1, y1 = floorplan.box(b0, masters, name)
        if x0 < room - TOLERANCE or x1 > b0["die"][2] + TOLERANCE:
            found.append(f"{name} lies at x = {x0:.3f}, outside the room from {room:.3f} to {b0['die'][2]:.3f}")
    print(f"b0 check: {len(control)} control cells, room from x = {room:.3f}")
    if not control:
        found.append("no control cells found")
    faults.verdict("control", found)

    # plain areas: the largest square with no logic, the channel limit
    found = []
    logic = [floorplan.box(b0, masters, n) for n in components
             if n not in macros and components[n]["origin"] and not floorplan.NOT_LOGIC.match(components[n]["master"])]
    side, at = floorplan.largest_empty_square(b0["die"], partitions + logic)
    print(f"b0 check: largest plain square {side:.2f} um near ({at[0]:.1f}, {at[1]:.1f})")
    if side > floorplan.PLAIN_WIDTH:
        found.append(f"a plain area {side:.2f} um wide near ({at[0]:.1f}, {at[1]:.1f})")
    faults.verdict("plain_areas", found)

    if faults.failed:
        print(f"b0 check: FAIL ({', '.join(faults.failed)})")
        sys.exit(1)
    print("b0 check: pass")


if __name__ == "__main__":
    main()
