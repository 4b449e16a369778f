# Routes of a metal-only patch, for the patched layout

import argparse
import re
import sys

from hold_wires import split_sections

POINT = r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)"


def statements(entry):
    """A net's wiring statements, each as a Tcl list of layer, points, and a
    via or patch."""
    match = re.search(r"\+ ROUTED\s(.*?)(?=\+ (?!ROUTED)|;\s*$)", entry, re.S)
    if not match:
        return []
    out = []
    for statement in re.split(r"\s(?=NEW\s)", " " + match.group(1).strip()):
        statement = re.sub(r"^NEW\s+", "", statement.strip())
        if not statement:
            continue
        layer, rest = statement.split(None, 1)
        if rest.startswith("TAPER"):
            sys.exit(f"merge routes: a tapered wire in the router's output: {statement}")
        points = re.findall(POINT, rest)
        tail = re.sub(POINT, "", rest).split()
        x0, y0 = points[0][0], points[0][1]
        words = [layer, f"{{{x0} {y0}{' ' + points[0][2] if points[0][2] else ''}}}"]
        if len(points) == 2:
            x1 = x0 if points[1][0] == "*" else points[1][0]
            y1 = y0 if points[1][1] == "*" else points[1][1]
            words.append(f"{{{x1} {y1}{' ' + points[1][2] if points[1][2] else ''}}}")
        if tail and tail[0] == "RECT":
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
            words += ["RECT", "{" + " ".join(rect.groups()) + "}"]
        elif tail:
            if len(tail) != 1 or len(points) != 1:
                sys.exit(f"merge routes: wiring statement not understood: {statement}")
            words += ["VIA", tail[0]]
        out.append("{" + " ".join(words) + "}")
    return out


def outside_anchor(statement, anchor):
    """A wiring statement less the part of it that runs along the anchor
    segment's centre line, as a list of statements. The router covers the
    anchor with wire of its own, which the net already has, and what is left
    meets the anchor at its ends."""
    words = statement.strip("{}").replace("{", " ").replace("}", " ").split()
    if len(words) != 5 or words[0] != anchor[0] or not all(re.fullmatch(r"-?\d+", word) for word in words[1:]):
        return [statement]
    x0, y0, x1, y1 = (int(value) for value in words[1:])
    _, ax0, ay0, ax1, ay1 = anchor
    if x0 == x1 == ax0 == ax1:
        axis, low, high, anchor_low, anchor_high = 1, min(y0, y1), max(y0, y1), min(ay0, ay1), max(ay0, ay1)
    elif y0 == y1 == ay0 == ay1:
        axis, low, high, anchor_low, anchor_high = 0, min(x0, x1), max(x0, x1), min(ax0, ax1), max(ax0, ax1)
    else:
        return [statement]
    pieces = [(low, min(high, anchor_low)), (max(low, anchor_high), high)]
    out = []
    for start, end in pieces:
        if end > start:
            if axis == 1:
                out.append(f"{{{words[0]} {{{x0} {start}}} {{{x0} {end}}}}}")
            else:
                out.append(f"{{{words[0]} {{{start} {y0}}} {{{end} {y0}}}}}")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="scratch layout after routing")
    parser.add_argument("--new", required=True, help="file of the nets routed anew")
    parser.add_argument("--branch", required=True, help="file of the nets that gain a branch")
    parser.add_argument("--anchors", required=True, help="file of each branch net's anchor segment")
    parser.add_argument("--out", required=True, help="Tcl file of the wiring")
    args = parser.parse_args()

    routed_text = open(args.routed).read()
    anchors = {}
    for line in open(args.anchors):
        if line.split():
            name, layer, *corners = line.split()
            anchors[name] = (layer, *(int(value) for value in corners))
    _, routed, _ = split_sections(routed_text)
    routed = {entry.split()[1].replace("\\", ""): entry for entry in routed}
    lines = []
    for path, mode in ((args.new, "new"), (args.branch, "append")):
        for line in open(path):
            if not line.split():
                continue
            name = line.split()[0]
            entry = routed.get(name.replace("\\", ""))
            if entry is None:
                sys.exit(f"merge routes: {name} is missing from the routed layout")
            wiring = statements(entry)
            if mode == "append":
                anchor = anchors[name.replace("\\", "")]
                wiring = [piece for statement in wiring for piece in outside_anchor(statement, anchor)]
            if not wiring:
                sys.exit(f"merge routes: the router left {name} without wiring")
            lines.append(f"patch_wire {{{name}}} {mode} {{\n  " + "\n  ".join(wiring) + "\n}")
            print(f"merge routes: {name} {mode} {len(wiring)} wiring statements")
    with open(args.out, "w") as out:
        out.write("# Wiring of the patch's nets, written by eco/merge_routes.py from the router's output\n\n")
        out.write("\n".join(lines) + "\n")
    print(f"merge routes: {len(lines)} nets in {args.out}")


if __name__ == "__main__":
    main()
