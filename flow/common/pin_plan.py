# Pin planner for partition edges

import json
import re


class Plan:
    def __init__(self, floorplan_file):
        with open(floorplan_file) as handle:
            floorplan = json.load(handle)
        self.die = floorplan["die"]
        self.edges = floorplan["edges"]
        self.length = floorplan["pin_length"]
        self.clearance = floorplan["pin_clearance"]
        self.straps = floorplan["straps"]
        self.ports = floorplan["ports"]
        self.places = {}

    def bits(self, group):
        """Ports of a bus or a single port, lowest bit first."""
        pattern = re.compile(re.escape(group) + r"(\[(\d+)\])?$")
        found = []
        for port in self.ports:
            match = pattern.match(port)
            if match:
                found.append((int(match.group(2) or 0), port))
        if not found:
            raise SystemExit(f"pin plan: no port {group}")
        return [port for _, port in sorted(found)]

    def crossed(self, side):
        """True where straps of a higher layer in the pin's direction drop
        their vias onto the rails along this edge, through the pin's layer."""
        def number(layer):
            return int(re.sub(r"\D", "", layer))
        pin, strap = number(self.edges[side]["layer"]), number(self.straps["layer"])
        return side in ("north", "south") and strap > pin and (strap - pin) % 2 == 0

    def blocked(self, side, position):
        """True where a pin would come too near a supply strap of its layer,
        or too near the vias of a strap above it."""
        edge = self.edges[side]
        straps = self.straps
        if edge["layer"] != straps["layer"] and not self.crossed(side):
            return False
        pair = 2 * straps["width"] + straps["spacing"]
        start = (position - straps["offset"]) % straps["pitch"]
        half = edge["width"] / 2 + self.clearance
        return start > straps["pitch"] - half or start < pair + half

    def tracks(self, side, start, end):
        edge = self.edges[side]
        origin, pitch = edge["origin"], edge["pitch"]
        position = origin + pitch * max(0, round((start - origin) / pitch + 0.5))
        tracks = []
        while position <= end:
            if not self.blocked(side, position):
                tracks.append(round(position, 4))
            position += pitch
        return tracks

    def edge(self, side, groups, span=None, centre=None, margin=1.0):
        """Spread the groups in order along an edge, from west or from south."""
        if side not in self.edges:
            raise SystemExit(f"pin plan: the settings give no pin layer for the {side} edge")
        if side in ("north", "south"):
            low, high = self.die[0], self.die[2]
        else:
            low, high = self.die[1], self.die[3]
        start, end = span or (low + margin, high - margin)
        tracks = self.tracks(side, start, end)
        names = [port for group in groups for port in self.bits(group)]
        if centre:
            middle = (low + high) / 2
            index = min(range(len(tracks)), key=lambda i: abs(tracks[i] - middle))
            self.place(centre, side, tracks[index])
            # leave one free track either side of the centre pin
            tracks = tracks[:max(0, index - 1)] + tracks[index + 2:]
        if len(names) > len(tracks):
            raise SystemExit(f"pin plan: {len(names)} pins on {len(tracks)} tracks of the {side} edge")
        step = (len(tracks) - 1) / max(1, len(names) - 1)
        for number, name in enumerate(names):
            self.place(name, side, tracks[round(number * step)])

    def place(self, name, side, position):
        if name in self.places:
            raise SystemExit(f"pin plan: {name} placed twice")
        width = self.edges[side]["width"]
        if side == "south":
            location, size = (position, self.die[1] + self.length / 2), (width, self.length)
        elif side == "north":
            location, size = (position, self.die[3] - self.length / 2), (width, self.length)
        elif side == "west":
            location, size = (self.die[0] + self.length / 2, position), (self.length, width)
        else:
            location, size = (self.die[2] - self.length / 2, position), (self.length, width)
        self.places[name] = (side, location, size)

    def write(self, tcl_file):
        missing = [port for port in self.ports if port not in self.places]
        if missing:
            raise SystemExit(f"pin plan: {len(missing)} ports have no place, such as {missing[0]}")
        with open(tcl_file, "w") as out:
            out.write("# Pin places\n")
            for name, (side, (x, y), (width, height)) in sorted(self.places.items(), key=lambda item: item[1][:2]):
                out.write(f"place_pin -pin_name {{{name}}} -layer {self.edges[side]['layer']}"
                          f" -location {{{x:.3f} {y:.3f}}} -pin_size {{{width:.3f} {height:.3f}}} -placed_status\n")
        counts = {}
        for side, _, _ in self.places.values():
            counts[side] = counts.get(side, 0) + 1
        print("pin plan: " + ", ".join(f"{count} pins {side}" for side, count in sorted(counts.items())))
