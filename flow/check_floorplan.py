#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import math
import os
import re
import sys
import tomllib
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

# Utilization, chain and plain area targets by level
UTILIZATION = {"lane": 0.53, "distributor": 0.50}
# The outlines are sized for the area that placement holds, so a placed
# level lands within a point of its target. Three points would pass a
# distributor at 53% against its 50%.
UTILIZATION_TOLERANCE = 0.01
# The outline is about 2.2:1, taken as within 3%, with the long edges north
# and south
ASPECT = 2.2
ASPECT_TOLERANCE = 0.03
CHAINS = {"lane": {"clk": 4}, "distributor": {"clk": 2}, "top": {"clk": 2, "pclk": 1}}
PLAIN_WIDTH = 12.0
LANE_MACRO = "fakeregfile_128x64"
LANE_MACRO_ORIENT = "FN"
CENTRE_TOLERANCE = 0.02

# Edge of each port, supply pins left out
EDGES = {
    "lane": [
        (r"clk$", "south"), (r"rst_n$", "south"), (r"in_", "south"), (r"out_", "north"),
        (r"ted_", "south"), (r"timing_word", "south"), (r"cfg_window", "south"),
        (r"flag_", "south"), (r"scan_", "south"),
    ],
    "distributor": [
        (r"clk$", "north"), (r"rst_n$", "north"), (r"in_", "south"), (r"out_", "north"),
        (r"sel", "north"), (r"scan_", "north"),
    ],
    "top": [
        (r"clk$", "south"), (r"fft_", "south"), (r"lane\d_", "north"),
        (r"pclk$", "east"), (r"presetn$", "east"), (r"rst_n$", "east"), (r"apb_", "east"),
        (r"scan_", "east"), (r"test_mode$", "east"),
    ],
}

FLOP = re.compile(r"^(S?DFF|SDF)")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
PIN_TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
STRIP_UNIT = re.compile(r"lane_logic\\?\[(\d)\\?\]\.(u_loop_filter|u_output_stage)\.")


class Faults:
    def __init__(self):
        self.failed = []

    def verdict(self, name, faults):
        if not faults:
            print(f"check {name}: pass")
            return
        print(f"check {name}: FAIL, {len(faults)} faults")
        for fault in faults[:20]:
            print(f"  {fault}")
        self.failed.append(name)


def need(path):
    if not Path(path).is_file():
        sys.exit(f"floorplan check: missing input {path}")
    return path


def read_settings(level):
    values = {}
    with open(need(REPO / "flow" / level / "settings.tcl")) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (.+)$", line.strip())
            if match:
                values[match.group(1)] = match.group(2)
    return values


def words(value):
    return value.replace("{", " ").replace("}", " ").split()


def read_lefs(files):
    """Size, class and pins of every macro, in microns."""
    masters = {}
    sites = {}
    for file in files:
        text = open(need(file)).read()
        for match in re.finditer(r"^SITE (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sites[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"^\s+CLASS (\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s+PIN (\S+)\n(.*?)^\s+END \1\s", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      [float(v) for v in rect.groups()] if rect else None)
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))),
                             "class": kind.group(1) if kind else "CORE", "pins": pins}
    return masters, sites


def read_def(path):
    text = open(need(path)).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "units": units, "rows": [], "components": {}, "pins": {}, "nets": {}, "regions": {},
              "wires": []}
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count, rows, step, _ = match.groups()
        x, y = float(x) / units, float(y) / units
        design["rows"].append((site, x, y, x + int(count) * float(step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        region = re.search(r"\+ REGION (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "origin": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
            "region": region.group(1) if region else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for match in re.finditer(r"^\s+- (\S+) \+ NET (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name, _, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) ?(\w*)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": [(shape[0], *(int(v) for v in shape[1:]))
                       for shape in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", rest)],
            "point": (int(place.group(1)), int(place.group(2))) if place else None,
            "orient": place.group(3) if place else None,
        }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for match in re.finditer(r"^\s+- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name, rest = match.groups()
        # connections only, since the points of routed wires have the same form
        connections = re.split(r"\s\+\s", rest, maxsplit=1)[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        design["wires"] += [(name, layer) for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", rest)]
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"^\s+- (\S+)((?: \( \S+ \S+ \))+)", section.group(1), re.M):
            corners = [float(v) / units for v in re.findall(r"[-\d.]+", match.group(2))]
            design["regions"][match.group(1)] = [corners[i:i + 4] for i in range(0, len(corners), 4)]
    return design


def box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(design, pin):
    x, y = design["pins"][pin]["at"]
    die = design["die"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def layer_number(name):
    return int(name[1:])


def largest_empty_square(die, boxes, step=0.25):
    """Side in microns of the largest square of the die that no box touches."""
    columns = int((die[2] - die[0]) / step)
    rows = int((die[3] - die[1]) / step)
    used = [bytearray(columns) for _ in range(rows)]
    for x0, y0, x1, y1 in boxes:
        first_column = max(0, int((x0 - die[0]) / step))
        last_column = min(columns - 1, int((x1 - die[0]) / step))
        for row in range(max(0, int((y0 - die[1]) / step)), min(rows - 1, int((y1 - die[1]) / step)) + 1):
            used[row][first_column:last_column + 1] = b"\x01" * (last_column - first_column + 1)
    best = 0
    best_at = None
    previous = [0] * columns
    for row in range(rows):
        current = [0] * columns
        line = used[row]
        for column in range(columns):
            if not line[column]:
                if row and column:
                    current[column] = 1 + min(previous[column], current[column - 1], previous[column - 1])
                else:
                    current[column] = 1
                if current[column] > best:
                    best = current[column]
                    best_at = (die[0] + (column + 1) * step, die[1] + (row + 1) * step)
        previous = current
    return best * step, best_at


def clock_root(design, masters, drivers, instance, pin):
    """Port at the root of a clock pin, through buffers, inverters and gates."""
    for _ in range(32):
        net = drivers["pin_net"].get((instance, pin))
        if net is None:
            return None
        source = drivers["net_driver"].get(net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        instance = source[0]
        inputs = [name for name, (direction, _) in masters[design["components"][instance]["master"]]["pins"].items()
                  if direction == "INPUT" and name in ("CLK", "A")]
        if not inputs:
            return None
        pin = inputs[0]
    return None


def pin_box(data):
    """Box of a pin's shapes around its point, in database units."""
    boxes = []
    turn = PIN_TURNS[data["orient"]]
    for _, x0, y0, x1, y1 in data["shapes"]:
        corners = [turn(x0, y0), turn(x1, y1)]
        boxes.append((min(c[0] for c in corners), min(c[1] for c in corners),
                      max(c[0] for c in corners), max(c[1] for c in corners)))
    x, y = data["point"]
    return (x + min(b[0] for b in boxes), y + min(b[1] for b in boxes),
            x + max(b[2] for b in boxes), y + max(b[3] for b in boxes))


def strip_fault(name, unit, unit_box, lane_boxes):
    """A loop filter cell must lie under its lane and an output stage cell
    above it."""
    x0, y0, x1, y1 = unit_box
    lane_box = lane_boxes[int(unit.group(1))]
    below = unit.group(2) == "u_loop_filter"
    margin = 1e-3
    if x0 < lane_box[0] - margin or x1 > lane_box[2] + margin or \
            (y1 > lane_box[1] + margin if below else y0 < lane_box[3] - margin):
        return f"{name} is not {'under' if below else 'above'} lane {unit.group(1)}"
    return None


def check_top_pins(design, masters, components, distributor, lane_boxes, faults):
    # each lane's pins above the lane, the FFT pins under their distributor pins
    found = []
    for index, (x0, _, x1, _) in enumerate(lane_boxes):
        for pin, data in design["pins"].items():
            if pin.startswith(f"lane{index}_") and not x0 <= data["at"][0] <= x1:
                found.append(f"{pin} at x = {data['at'][0]:.3f} is not above lane {index}")
    origin = components[distributor]["origin"]
    pins = masters["trb_distributor"]["pins"]
    worst = 0.0
    for pin, data in design["pins"].items():
        match = re.match(r"fft_data\[(\d+)\]$", pin)
        if match:
            rect = pins[f"in_data[{match.group(1)}]"][1]
            worst = max(worst, abs(data["at"][0] - (origin[0] + (rect[0] + rect[2]) / 2)))
    print(f"floorplan check: FFT pins lie up to {worst:.3f} um beside their distributor pins")
    if worst > PLAIN_WIDTH / 2:
        found.append(f"an FFT pin lies {worst:.3f} um beside its distributor pin")
    faults.verdict("top_pins", found)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=os.environ.get("LEF_FILES", "").split())
    parser.add_argument("--revision", choices=["A0", "B0"], default="A0",
                        help="B0 holds the shrunk top's routed DEF to A0's")
    parser.add_argument("--a0-def", help="A0's DEF, which B0 is held to")
    args = parser.parse_args()
    level = args.level

    if args.revision == "B0":
        if level != "top" or not args.a0_def:
            sys.exit("floorplan check: revision B0 is a top and needs --a0-def")
        print(f"floorplan check: {level} revision B0, reading {args.def_file} against A0's {args.a0_def}")
    else:
        print(f"floorplan check: {level}, reading {args.def_file}")
    settings = read_settings(level)
    limits = tomllib.load(open(need(REPO / "signoff" / f"{level}.limits.toml"), "rb"))
    if not args.lef:
        sys.exit("floorplan check: no LEF files given")
    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if missing:
        sys.exit(f"floorplan check: no LEF for {missing[0]} and {len(missing) - 1} more")
    faults = Faults()
    die = design["die"]
    components = design["components"]
    macros = [name for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"]

    # utilization: cells, taps and macros over the core, which the rows span
    rows = [(x0, y, x1, y + sites[site][1]) for site, x0, y, x1 in design["rows"]]
    if not rows:
        sys.exit("floorplan check: the design has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(masters[components[n]["master"]]["size"][0] * masters[components[n]["master"]]["size"][1]
               for n in components if not re.match(r"^(FILLER|DECAP)", components[n]["master"]))
    utilization = used / core_area
    print(f"floorplan check: core {core_area:.1f} um2, utilization {100 * utilization:.1f} %")
    found = []
    if level in UTILIZATION:
        target = UTILIZATION[level]
        if abs(utilization - target) > UTILIZATION_TOLERANCE:
            found.append(f"utilization {100 * utilization:.1f} % is off the target {100 * target:.0f} % "
                         f"by more than {100 * UTILIZATION_TOLERANCE:.0f} points")
        if abs(float(settings.get("utilization", 0)) - target) > 1e-6:
            found.append(f"settings size the core for {settings.get('utilization')}, the target is {target}")
    faults.verdict("utilization", found)

    # Keep-outs: rows stop a halo short of every macro, so that no cell can
    # be legalized there. Cells of a global placement may still overlap it.
    found = []
    halo = [float(v) for v in words(settings.get("macro_halo", "0 0"))]
    if macros and halo[0] <= 0 and halo[1] <= 0:
        found.append("the settings give the macros no halo")
    for name in macros:
        x0, y0, x1, y1 = box(design, masters, name)
        keep_out = (x0 - halo[0] + 1e-3, y0 - halo[1] + 1e-3, x1 + halo[0] - 1e-3, y1 + halo[1] - 1e-3)
        for row in rows:
            if overlaps(keep_out, row):
                found.append(f"a row at y = {row[1]:.3f} enters the keep-out of {name}")
                break
    faults.verdict("keep_outs", found)

    # pins: stated edges, no west pins, clock at the centre, spans and orders
    found = []
    signal_pins = [p for p, d in design["pins"].items() if d["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        if design["pins"][pin]["at"] is None:
            found.append(f"{pin} has no place")
            continue
        side = side_of(design, pin)
        if side == "west":
            found.append(f"{pin} is on the west edge")
        stated = next((s for pattern, s in EDGES[level] if re.match(pattern, pin)), None)
        if stated is None:
            found.append(f"{pin} has no stated edge")
        elif side != stated:
            found.append(f"{pin} is on the {side} edge, stated {stated}")
    width = die[2] - die[0]
    clock_x = design["pins"]["clk"]["at"][0]
    if level == "top":
        span = [float(v) for v in words(settings["pin_span"])]
        middle = (span[0] + span[1]) / 2
        north_end = float(settings["north_pin_end"])
        for pin in signal_pins:
            side = side_of(design, pin)
            if side in ("north", "south"):
                x = design["pins"][pin]["at"][0]
                end = north_end if side == "north" else span[1]
                if not span[0] <= x <= end:
                    found.append(f"{pin} at x = {x:.3f} lies outside {span[0]} to {end}")
    else:
        middle = (die[0] + die[2]) / 2
    if abs(clock_x - middle) > CENTRE_TOLERANCE * width:
        found.append(f"clk at x = {clock_x:.3f} is not at the centre {middle:.3f}")
    buses = {"top": ["fft_data"], "distributor": ["in_data", "out_data"], "lane": []}[level]
    for bus in buses:
        bits = sorted((design["pins"][p]["at"][0], int(p.split("[")[1][:-1]))
                      for p in signal_pins if p.startswith(bus + "["))
        order = [(bit % 20, bit // 20) for _, bit in bits]
        if order != sorted(order):
            found.append(f"{bus} is not in bit-plane order along its edge")
    faults.verdict("pins", found)

    # macros: lane buffers in orientation MY against the core's west edge,
    # partitions unturned
    found = []
    for name in macros:
        component = components[name]
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            found.append(f"{name} is not fixed")
        if component["master"] == LANE_MACRO:
            if component["orient"] != LANE_MACRO_ORIENT:
                found.append(f"{name} is {ORIENTS.get(component['orient'], component['orient'])}, not MY")
            if abs(component["origin"][0] - core[0]) > 1e-3:
                found.append(f"{name} stands {component['origin'][0] - core[0]:.3f} um off the west edge")
        elif component["orient"] != "N":
            found.append(f"{name} is {ORIENTS.get(component['orient'], component['orient'])}, not R0")
    if level == "lane" and sum(components[n]["master"] == LANE_MACRO for n in macros) != 3:
        found.append(f"the lane holds {sum(components[n]['master'] == LANE_MACRO for n in macros)} buffer macros, not 3")
    faults.verdict("macros", found)

    # routing layers: settings, signal pins and signal wires within the limit
    found = []
    top_layer = layer_number(limits["routing"]["top_layer"])
    supply_layer = limits["routing"]["top_supply_layer"]
    for key in ("signal_layers", "clock_layers"):
        highest = layer_number(settings[key].split("-")[1])
        if highest > top_layer:
            found.append(f"{key} reach M{highest}, the limit is M{top_layer}")
    for pin, data in design["pins"].items():
        if data["layer"] is None:
            continue
        if data["use"] in ("POWER", "GROUND"):
            if data["layer"] != supply_layer:
                found.append(f"supply pin {pin} is on {data['layer']}, the limit names {supply_layer}")
        elif layer_number(data["layer"]) > top_layer:
            found.append(f"{pin} is on {data['layer']}, above M{top_layer}")
    for net, layer in design["wires"]:
        if layer_number(layer) > top_layer:
            found.append(f"net {net} is routed on {layer}, above M{top_layer}")
            break
    faults.verdict("layers", found)

    # scan: trace each chain from its input port through the flops' scan
    # inputs to its output port
    found = []
    pin_net = {}
    net_driver = {}
    for net, ends in design["nets"].items():
        for instance, pin in ends:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    net_driver[net] = ("PIN", pin)
            elif masters[components[instance]["master"]]["pins"].get(pin, ("INPUT", None))[0] == "OUTPUT":
                net_driver[net] = (instance, pin)
    drivers = {"pin_net": pin_net, "net_driver": net_driver}

    def loads(net):
        """Instance pins that a net reaches, through buffers and inverters."""
        reached = []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                reached.append(("PIN", pin))
                continue
            master = components[instance]["master"]
            if re.match(r"^(BUF|INV|HB)", master) and pin == "A":
                reached += loads(pin_net.get((instance, "Y")))
            else:
                reached.append((instance, pin))
        return reached

    expected = CHAINS[level]
    scan_in, scan_out = settings["scan_in_port"], settings["scan_out_port"]
    configured = {}
    for clock, bits in re.findall(r"(\w+) \{([\d ]+)\}", settings["scan_chains"]):
        configured[clock] = [int(b) for b in bits.split()]
    for clock, count in expected.items():
        if len(configured.get(clock, [])) != count:
            found.append(f"settings give {len(configured.get(clock, []))} chains on {clock}, the target is {count}")
    exclude = [re.escape(p).replace(r"\*", ".*") for p in words(settings.get("scan_exclude", ""))]
    not_last = [re.escape(p).replace(r"\*", ".*") for p in words(settings.get("scan_not_last", ""))]
    on_chain = {}
    for clock, bits in configured.items():
        for bit in bits:
            net = pin_net.get(("PIN", f"{scan_in}[{bit}]"))
            chain = []
            if net is None:
                found.append(f"{scan_in}[{bit}] drives nothing")
            while net is not None and len(chain) <= len(components):
                ends = [end for end in loads(net) if end[1] == "SI" or end == ("PIN", f"{scan_out}[{bit}]")]
                if ("PIN", f"{scan_out}[{bit}]") in ends:
                    break
                if len(ends) != 1:
                    found.append(f"chain {bit} forks or stops after {len(chain)} flops")
                    net = None
                    break
                flop = ends[0][0]
                if flop in on_chain:
                    found.append(f"{flop} is on chains {on_chain[flop]} and {bit}")
                    net = None
                    break
                on_chain[flop] = bit
                chain.append(flop)
                net = pin_net.get((flop, "QN")) or pin_net.get((flop, "Q"))
            if net is None:
                continue
            if not chain:
                found.append(f"chain {bit} holds no flops")
            roots = {clock_root(design, masters, drivers, flop, "CLK") for flop in chain}
            if roots != {clock}:
                found.append(f"chain {bit} has flops on {sorted(r or 'no clock' for r in roots)}, not only {clock}")
            if chain and any(re.fullmatch(p, chain[-1]) for p in not_last):
                found.append(f"chain {bit} ends on {chain[-1]}, a synchronizer's first stage")
            print(f"floorplan check: chain {bit} on {clock}, {len(chain)} flops")
    for name, component in components.items():
        if FLOP.match(component["master"]) and name not in on_chain \
                and not any(re.fullmatch(p, name) for p in exclude):
            found.append(f"{name} is on no chain")
    faults.verdict("scan", found)

    if level == "top" and args.revision == "B0":
        check_b0(design, read_def(args.a0_def), masters, sites, settings, components, macros, faults)
    elif level == "top":
        check_top(design, masters, sites, settings, components, macros, faults)

    if faults.failed:
        print(f"floorplan check: FAIL ({', '.join(faults.failed)})")
        sys.exit(1)
    print("floorplan check: pass")


def check_top(design, masters, sites, settings, components, macros, faults):
    die = design["die"]

    # outline ratio
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    print(f"floorplan check: outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {aspect:.3f}:1")
    low, high = ASPECT * (1 - ASPECT_TOLERANCE), ASPECT * (1 + ASPECT_TOLERANCE)
    found = []
    if not low <= aspect <= high:
        found.append(f"outline is {aspect:.3f}:1, outside {low:.2f} to {high:.2f}")
    faults.verdict("outline", found)
    # B0's east edge lies at 0.9 of the width, floored to the site grid
    shrink = float(settings["shrink"])
    site_width = min(size[0] for size in sites.values() if size[1] > 0.2)
    shrunk = die[0] + math.floor(shrink * (die[2] - die[0]) / site_width + 1e-6) * site_width
    lanes = sorted(n for n in macros if components[n]["master"] == "trb_lane")
    distributor = next(n for n in macros if components[n]["master"] == "trb_distributor")
    lane_boxes = [box(design, masters, n) for n in lanes]
    partition_boxes = lane_boxes + [box(design, masters, distributor)]

    check_top_pins(design, masters, components, distributor, lane_boxes, faults)

    # B0 keeps every partition and every north and south pin out of its east tenth
    found = []
    for x0, y0, x1, y1 in partition_boxes:
        if x1 > shrunk:
            found.append(f"a partition ends at x = {x1:.3f}, beyond B0's east edge at {shrunk:.3f}")
    tenth = die[0] + shrink * (shrunk - die[0])
    for pin, data in design["pins"].items():
        if side_of(design, pin) in ("north", "south") and data["at"][0] >= tenth:
            found.append(f"{pin} lies in B0's east tenth, which starts at {tenth:.3f}")
    faults.verdict("shrink", found)

    # units in their regions: filters under, stages above their lanes, and
    # the control logic in the east tenth
    found = []
    control_west = shrunk
    for name, component in components.items():
        if component["origin"] is None:
            continue
        x0, y0, x1, y1 = box(design, masters, name)
        unit = STRIP_UNIT.match(name)
        if unit:
            fault = strip_fault(name, unit, (x0, y0, x1, y1), lane_boxes)
            if fault:
                found.append(fault)
        elif re.match(r"(u_apb_bridge|u_regs|u_core_reset_sync|u_apb_reset_sync)\.", name):
            if x0 < control_west - 1e-3:
                found.append(f"{name} lies west of the control column at {control_west:.3f}")
    faults.verdict("regions", found)

    # plain areas: the largest square with no logic, in A0 as placed and in
    # B0 as planned, where the control logic moves east of lane 3 and into
    # the ends of the strips
    found = []
    logic = [box(design, masters, n) for n in components
             if n not in macros and components[n]["origin"] and not NOT_LOGIC.match(components[n]["master"])]
    side, at = largest_empty_square(die, partition_boxes + logic)
    print(f"floorplan check: A0 largest plain square {side:.2f} um near ({at[0]:.1f}, {at[1]:.1f})")
    if side > PLAIN_WIDTH:
        found.append(f"A0 has a plain area {side:.2f} um wide near ({at[0]:.1f}, {at[1]:.1f})")
    regions = design["regions"]
    strips = [b for n, boxes in regions.items() if n.startswith(("loop_filter", "output_stage")) for b in boxes]
    if not strips:
        found.append("the design has no strip regions")
    row_east = max(b[2] for b in lane_boxes)
    b0 = (die[0], die[1], shrunk, die[3])
    planned = [(min(s[0] for s in strips if s[1] == y0), y0, shrunk, y1)
               for y0, y1 in {(s[1], s[3]) for s in strips}]
    planned.append((row_east, lane_boxes[0][1], shrunk, lane_boxes[0][3]))
    side, at = largest_empty_square(b0, partition_boxes + planned)
    print(f"floorplan check: B0 largest plain square {side:.2f} um near ({at[0]:.1f}, {at[1]:.1f})")
    if side > PLAIN_WIDTH:
        found.append(f"B0 has a plain area {side:.2f} um wide near ({at[0]:.1f}, {at[1]:.1f})")
    faults.verdict("plain_areas", found)


def check_b0(design, a0, masters, sites, settings, components, macros, faults):
    die = design["die"]
    old = a0["die"]
    units = design["units"]
    if a0["units"] != units:
        sys.exit(f"floorplan check: A0's DEF has {a0['units']:.0f} units a micron, B0's {units:.0f}")
    signal = {revision: {n: d for n, d in pins.items() if d["use"] not in ("POWER", "GROUND")}
              for revision, pins in (("A0", a0["pins"]), ("B0", design["pins"]))}

    # outline: A0's die with the east edge at 0.9 of its width, floored to
    # the site grid
    found = []
    shrink = float(settings["shrink"])
    site_width = min(size[0] for size in sites.values() if size[1] > 0.2)
    edge = old[0] + math.floor(shrink * (old[2] - old[0]) / site_width + 1e-6) * site_width
    print(f"floorplan check: A0 outline {old[2] - old[0]:.3f} x {old[3] - old[1]:.3f} um, B0 outline "
          f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, B0's east edge due at x = {edge:.3f}")
    expected = (old[0], old[1], edge, old[3])
    if any(abs(a - b) > 0.5 / units for a, b in zip(die, expected)):
        found.append(f"B0's die is ({', '.join(f'{v:.3f}' for v in die)}), "
                     f"due ({', '.join(f'{v:.3f}' for v in expected)})")
    faults.verdict("b0_outline", found)

    # pins: north, south and west ones as in A0, east ones on the new edge
    # in A0's order, on A0's layer and shape and at A0's height
    found = []
    for name in sorted(set(signal["A0"]) ^ set(signal["B0"])):
        found.append(f"{name} is a pin of {'A0' if name in signal['A0'] else 'B0'} only")
    east = []
    kept = 0
    edge_dbu = round(die[2] * units)
    for name in sorted(set(signal["A0"]) & set(signal["B0"])):
        before, after = signal["A0"][name], signal["B0"][name]
        if before["point"] is None or after["point"] is None or not before["shapes"] or not after["shapes"]:
            found.append(f"{name} has no place or shape in {'A0' if before['point'] is None else 'B0'}")
            continue
        fields = ["direction", "use", "shapes", "orient"]
        if side_of(a0, name) != "east":
            kept += 1
            changed = [field for field in fields + ["point"] if before[field] != after[field]]
            if changed:
                found.append(f"{name} changed its {', '.join(changed)}: {before['point']} {before['shapes']} "
                             f"in A0, {after['point']} {after['shapes']} in B0")
            continue
        east.append(name)
        changed = [field for field in fields if before[field] != after[field]]
        if changed:
            found.append(f"east pin {name} changed its {', '.join(changed)}")
        if after["point"][1] != before["point"][1]:
            found.append(f"east pin {name} moved from y = {before['point'][1] / units:.3f} "
                         f"to {after['point'][1] / units:.3f}")
        reach = pin_box(after)[2]
        if reach != edge_dbu:
            found.append(f"east pin {name} ends at x = {reach / units:.3f}, not on B0's east edge at {die[2]:.3f}")
    order = {revision: sorted(east, key=lambda n: (signal[revision][n]["point"][1], n)) for revision in signal}
    if order["A0"] != order["B0"]:
        moved = next(a for a, b in zip(order["A0"], order["B0"]) if a != b)
        found.append(f"the east pins are not in A0's order, first at {moved}")
    print(f"floorplan check: {kept} north, south and west pins kept, {len(east)} east pins moved")
    if not east:
        found.append("A0 has no east pins")
    faults.verdict("b0_pins", found)

    # partitions where A0 has them
    found = []
    a0_macros = sorted(n for n, c in a0["components"].items() if masters[c["master"]]["class"] == "BLOCK")
    if sorted(macros) != a0_macros:
        found.append(f"B0 has the partitions {sorted(macros)}, A0 {a0_macros}")
    for name in sorted(set(macros) & set(a0_macros)):
        before, after = a0["components"][name], components[name]
        changed = [key for key in ("master", "origin", "orient", "status") if before[key] != after[key]]
        if changed:
            found.append(f"{name} changed its {', '.join(changed)}: {before['origin']} {before['orient']} in A0, "
                         f"{after['origin']} {after['orient']} in B0")
    faults.verdict("b0_partitions", found)

    # every cell inside the die, the control logic among them
    found = []
    margin = 0.5 / units
    lanes = sorted(n for n in macros if components[n]["master"] == "trb_lane")
    distributor = next(n for n in macros if components[n]["master"] == "trb_distributor")
    lane_boxes = [box(design, masters, n) for n in lanes]
    partition_boxes = lane_boxes + [box(design, masters, distributor)]
    row_east = max(b[2] for b in lane_boxes)
    control = re.compile(r"^(u_apb_bridge|u_regs|u_core_reset_sync|u_apb_reset_sync)\.|^core_rst_n")
    control_cells = 0
    east_of_lanes = 0
    for name, component in components.items():
        if component["origin"] is None:
            found.append(f"{name} is not placed")
            continue
        x0, y0, x1, y1 = box(design, masters, name)
        if x0 < die[0] - margin or y0 < die[1] - margin or x1 > die[2] + margin or y1 > die[3] + margin:
            found.append(f"{name} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) is not inside B0's die")
        if control.match(name):
            control_cells += 1
            east_of_lanes += x0 >= row_east - margin
    print(f"floorplan check: {control_cells} control cells, {east_of_lanes} of them east of lane 3 "
          f"(x >= {row_east:.3f})")
    if control_cells == 0:
        found.append("no control cells found")
    faults.verdict("b0_inside", found)

    check_top_pins(design, masters, components, distributor, lane_boxes, faults)

    # north and south pins clear of B0's own east tenth
    found = []
    tenth = die[0] + shrink * (die[2] - die[0])
    east_end = 0.0
    for name, data in signal["B0"].items():
        if data["point"] is None or not data["shapes"] or side_of(design, name) not in ("north", "south"):
            continue
        reach = pin_box(data)[2] / units
        east_end = max(east_end, reach)
        if reach > tenth:
            found.append(f"{name} ends at x = {reach:.3f}, in B0's east tenth from {tenth:.3f}")
    print(f"floorplan check: north and south pins end by x = {east_end:.3f}, B0's east tenth starts at {tenth:.3f}")
    faults.verdict("b0_tenth", found)

    # loop filters under and output stages above their lanes, as in A0
    found = []
    for name, component in components.items():
        unit = STRIP_UNIT.match(name)
        if unit and component["origin"] is not None:
            fault = strip_fault(name, unit, box(design, masters, name), lane_boxes)
            if fault:
                found.append(fault)
    faults.verdict("regions", found)

    # plain areas: the largest square with no logic in B0 as routed
    found = []
    logic = [box(design, masters, n) for n in components
             if n not in macros and components[n]["origin"] and not NOT_LOGIC.match(components[n]["master"])]
    side, at = largest_empty_square(die, partition_boxes + logic)
    print(f"floorplan check: B0 largest plain square {side:.2f} um near ({at[0]:.1f}, {at[1]:.1f})")
    if side > PLAIN_WIDTH:
        found.append(f"B0 has a plain area {side:.2f} um wide near ({at[0]:.1f}, {at[1]:.1f})")
    faults.verdict("plain_areas", found)


if __name__ == "__main__":
    main()
