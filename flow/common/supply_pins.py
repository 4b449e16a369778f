#!/usr/bin/env python3
# Supply pins of an abstract on their top layer

import re
import sys
from pathlib import Path

SUPPLIES = ("VDD", "VSS")


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else -1


def trim_pin(body):
    """Keep the port shapes of the pin's highest metal layer only."""
    groups = re.findall(r"(      LAYER (\S+) ;\n(?:        RECT [^\n]*\n)+)", body)
    if not groups:
        sys.exit("supply pins: a supply pin has no shapes")
    top = max(layer_number(layer) for _, layer in groups)
    # The writer gives each shape a port of its own and may list a shape
    # twice. All are kept once, in one port.
    rects = []
    for text, layer in groups:
        if layer_number(layer) == top:
            for rect in re.findall(r"        RECT [^\n]*\n", text):
                if rect not in rects:
                    rects.append(rect)
    kept = f"      LAYER M{top} ;\n" + "".join(rects)
    dropped = sorted({layer for _, layer in groups if layer_number(layer) != top})
    ports = list(re.finditer(r"    PORT\n.*?    END\n", body, re.S))
    if not ports:
        sys.exit("supply pins: a supply pin has no port")
    port = "    PORT\n" + kept + "    END\n"
    return body[:ports[0].start()] + port + body[ports[-1].end():], f"M{top}", dropped, len(rects)


# The abstract writer may list the rails of the lower layers as supply pins
# too. The level above must join only the pins of the top layer, the pieces
# of the straps where it lands, because the drop check takes the pins as the
# level's feed points.
lef = Path(sys.argv[1])
text = lef.read_text()
for name in SUPPLIES:
    match = re.search(rf"(  PIN {name}\n)(.*?)(  END {name}\n)", text, re.S)
    if match is None:
        sys.exit(f"supply pins: {lef} has no pin {name}")
    body, layer, dropped, shapes = trim_pin(match.group(2))
    text = text[:match.start(2)] + body + text[match.end(2):]
    print(f"supply pins: {name} kept {shapes} shapes on {layer}, left out {', '.join(dropped) or 'no layer'}")
lef.write_text(text)
