# Scratch layout for a metal-only route

import argparse
import re
import sys


def layer_widths(tech_lef, spacings=None):
    """Default wire width of each routing layer, in microns, and its least
    spacing into spacings if given."""
    widths, layer, routing = {}, None, False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer:
            routing = words[1].rstrip(";") == "ROUTING"
        elif words[0] == "WIDTH" and layer and routing and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "SPACING" and layer and routing and spacings is not None and layer not in spacings:
            spacings[layer] = float(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def rule_spacings(text):
    """Spacing of each layer in each non-default rule of a DEF, in its
    units."""
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if section:
        for rule in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.S | re.M):
            rules[rule.group(1)] = {layer: int(spacing) for layer, spacing in
                                    re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", rule.group(2))}
    return rules


def split_sections(text):
    """The text before the NETS section, its entries, and the text after it."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise ValueError("no NETS section")
    body = text[start.end():end.start()]
    entries = re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M)
    return text[:start.start()], entries, text[end.start():]


POINT = r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)"


class WireRect(str):
    """A rectangle that was a wire segment, not a patch or a via, with the
    segment's centre line and whether it tapers to the default rule."""

    def __new__(cls, text, line, taper=False):
        shape = super().__new__(cls, text)
        shape.line = line
        shape.taper = taper
        return shape


def special_wiring(routing, widths, units):
    """Special wiring with the same shapes as a net's regular wiring: each
    segment becomes a rectangle with the default extension, each via and
    patch stays."""
    shapes = []
    for statement in re.split(r"\s(?=NEW\s)|^\s*\+\s*ROUTED\s", routing.strip()):
        statement = re.sub(r"^(NEW|\+ ROUTED|ROUTED)\s+", "", statement.strip())
        if not statement:
            continue
        match = re.match(r"(\S+)\s+(TAPER\s+)?(.*)$", statement, re.S)
        layer, taper, rest = match.group(1), bool(match.group(2)), match.group(3).strip()
        points = re.findall(POINT, rest)
        tail = re.sub(POINT, "", rest).split()
        if not points:
            raise ValueError(f"no point in wiring statement: {statement}")
        x0, y0 = int(points[0][0]), int(points[0][1])
        if tail and tail[0] == "RECT":
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
            dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
            shapes.append(f"+ RECT {layer} ( {x0 + dx1} {y0 + dy1} ) ( {x0 + dx2} {y0 + dy2} )")
        elif len(points) == 1 and len(tail) == 1:
            shapes.append(f"+ ROUTED {layer} 0 ( {x0} {y0} ) {tail[0]}")
        elif len(points) == 2 and not tail:
            half = round(widths[layer] * units / 2)
            x1 = x0 if points[1][0] == "*" else int(points[1][0])
            y1 = y0 if points[1][1] == "*" else int(points[1][1])
            ext0 = int(points[0][2]) if points[0][2] else half
            ext1 = int(points[1][2]) if points[1][2] else half
            if y0 == y1:
                low, high = (x0, ext0), (x1, ext1)
                if x1 < x0:
                    low, high = high, low
                shapes.append(WireRect(f"+ RECT {layer} ( {low[0] - low[1]} {y0 - half} ) ( {high[0] + high[1]} {y0 + half} )",
                                       (layer, x0, y0, x1, y1), taper))
            elif x0 == x1:
                low, high = (y0, ext0), (y1, ext1)
                if y1 < y0:
                    low, high = high, low
                shapes.append(WireRect(f"+ RECT {layer} ( {x0 - half} {low[0] - low[1]} ) ( {x0 + half} {high[0] + high[1]} )",
                                       (layer, x0, y0, x1, y1), taper))
            else:
                raise ValueError(f"diagonal wire: {statement}")
        else:
            raise ValueError(f"wiring statement not understood: {statement}")
    return shapes


def grown(shape, margin):
    """A wire rectangle grown by a margin on every side."""
    layer, x1, y1, x2, y2 = rect_of(shape)
    return f"+ RECT {layer} ( {x1 - margin} {y1 - margin} ) ( {x2 + margin} {y2 + margin} )"


def rect_of(shape):
    """Layer and corners of a rectangle shape."""
    words = shape.replace("(", " ").replace(")", " ").split()
    return (words[2], *(int(value) for value in words[3:7]))


def length(shape):
    """Longer side of a rectangle shape."""
    _, x1, y1, x2, y2 = rect_of(shape)
    return max(x2 - x1, y2 - y1)


def distance(rect, point):
    """Manhattan distance from a point to a rectangle."""
    _, x1, y1, x2, y2 = rect
    return max(x1 - point[0], 0, point[0] - x2) + max(y1 - point[1], 0, point[1] - y2)


def placements(text):
    """Placed origin of every component."""
    places = {}
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="patched layout")
    parser.add_argument("--route", required=True, help="file of the nets to leave to the router, one a line")
    parser.add_argument("--branch", required=True,
                        help="file of the nets that only gain pins, each with its new pins")
    parser.add_argument("--branch-layers", required=True,
                        help="layers of a branch net's wiring that its branches may join, such as M2,M3")
    parser.add_argument("--min-anchor", type=float, default=0.2,
                        help="shortest wire segment, in microns, that a branch may join")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--anchors", required=True, help="file of each branch net's anchor segment, by its centre line")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    spacings = {}
    widths = layer_widths(args.tech_lef, spacings)
    rules = rule_spacings(text)
    routed = {line.strip().replace("\\", "") for line in open(args.route) if line.strip()}
    branches = {}
    for line in open(args.branch):
        words = line.split()
        if words:
            branches[words[0].replace("\\", "")] = [tuple(pin.replace("\\", "").rsplit("/", 1)) for pin in words[1:]]
    join_layers = set(args.branch_layers.split(","))
    min_anchor = round(args.min_anchor * units)
    head, entries, tail = split_sections(text)
    places = placements(head)
    print(f"hold wires: {len(entries)} nets, {len(routed)} to route anew, {len(branches)} to branch")

    # Leave the patch's nets to the router and hold every other wire
    kept, held, pins, anchors, found = [], [], [], [], set()
    grown_nets = 0
    for entry in entries:
        name = entry.split()[1]
        plain = name.replace("\\", "")
        if plain in routed:
            kept.append(entry)
            found.add(plain)
            continue
        match = re.search(r"\+ ROUTED\s(.*?)(?=\+ (?!ROUTED)|;\s*$)", entry, re.S)
        if plain in branches:
            # A branch net keeps its wiring as it is. Its new pins are routed
            # to an anchor pin, the wire segment on the joining layers nearest
            # to them, and the rest of its wiring, vias included, is held as
            # special wiring of its own, so that the branch keeps its spacing
            # to it.
            found.add(plain)
            anchor = f"patch_anchor_{len(pins)}"
            shapes = special_wiring(match.group(1), widths, units) if match else []
            targets = [places[inst] for inst, _ in branches[plain]]
            centre = (sum(x for x, _ in targets) / len(targets), sum(y for _, y in targets) / len(targets))
            wires = [shape for shape in shapes if isinstance(shape, WireRect) and shape.split()[2] in join_layers]
            if not wires:
                sys.exit(f"hold wires: {plain} has no wire on {args.branch_layers}")
            candidates = [shape for shape in wires if length(shape) >= min_anchor]
            if candidates:
                anchor_shape = min(candidates, key=lambda shape: distance(rect_of(shape), centre))
            else:
                anchor_shape = max(wires, key=length)
            joined = [rect_of(anchor_shape)]
            anchors.append(f"{plain} " + " ".join(str(value) for value in anchor_shape.line))
            other = [shape for shape in shapes if shape is not anchor_shape]
            ports = " ".join("+ LAYER {} ( {} {} ) ( {} {} )".format(*rect) for rect in joined)
            pins.append(f"- {anchor} + NET {name} + DIRECTION INOUT + USE SIGNAL\n  + PORT {ports} + FIXED ( 0 0 ) N ;")
            connections = " ".join(f"( {inst} {pin} )" for inst, pin in branches[plain])
            kept.append(f"- {name} {connections} ( PIN {anchor} ) + USE SIGNAL ;")
            held.append(f"- patch_held_{len(pins)}\n      " + "\n      ".join(other) + " ;")
            continue
        head_part = re.sub(r"\+ ROUTED\s.*?(?=\+ (?!ROUTED)|;\s*$)", "", entry, flags=re.S)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head_part)
        head_part = re.sub(r"\+ NONDEFAULTRULE \S+", "", head_part).rstrip().rstrip(";").rstrip()
        shapes = special_wiring(match.group(1), widths, units) if match else []
        if rule:
            # Special wiring has no rule, so a wire of a non-default rule is
            # held grown by the spacing that its rule adds, and new wires keep
            # that spacing to it
            extra = rules.get(rule.group(1), {})
            shapes = [grown(shape, extra[shape.split()[2]] - round(spacings[shape.split()[2]] * units))
                      if isinstance(shape, WireRect) and not shape.taper and shape.split()[2] in extra
                      and extra[shape.split()[2]] > round(spacings[shape.split()[2]] * units) else shape
                      for shape in shapes]
            grown_nets += 1
        held.append(head_part + ("\n      " + "\n      ".join(shapes) if shapes else "") + " ;")
    missing = sorted((routed | set(branches)) - found)
    if missing:
        sys.exit(f"hold wires: nets not in the layout: {' '.join(missing[:10])}")

    # Held nets join the special nets, so that the router takes them as they are
    special = re.search(r"^SPECIALNETS (\d+) ;\n", head, re.M)
    if not special:
        sys.exit("hold wires: no SPECIALNETS section")
    end_special = re.search(r"^END SPECIALNETS\n", head, re.M)
    head = (head[:special.start()] + f"SPECIALNETS {int(special.group(1)) + len(held)} ;\n"
            + head[special.end():end_special.start()] + "\n".join(held) + "\n" + head[end_special.start():])
    with open(args.anchors, "w") as out:
        out.write("\n".join(anchors) + "\n")

    # Anchors join the pins
    pin_section = re.search(r"^PINS (\d+) ;\n", head, re.M)
    end_pins = re.search(r"^END PINS\n", head, re.M)
    head = (head[:pin_section.start()] + f"PINS {int(pin_section.group(1)) + len(pins)} ;\n"
            + head[pin_section.end():end_pins.start()] + "\n".join(pins) + "\n" + head[end_pins.start():])
    with open(args.out, "w") as out:
        out.write(head)
        out.write(f"NETS {len(kept)} ;\n")
        out.write("\n".join(kept) + "\n")
        out.write(tail)
    print(f"hold wires: {len(held)} nets held as special wiring, {grown_nets} of them grown by their rule's spacing,"
          f" {len(kept)} nets to route, {len(pins)} anchors, in {args.out}")


if __name__ == "__main__":
    main()
