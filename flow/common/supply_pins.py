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
    kept = "".join(text for text, layer in groups if layer_number(layer) == top)
    dropped = sorted({layer for _, layer in groups if layer_number(layer) != top})
    port = re.search(r"(    PORT\n)(.*?)(    END\n)", body, re.S)
    if port is None:
        sys.exit("supply pins: a supply pin has no port")
    return body[:port.start(2)] + kept + body[port.end(2):], f"M{top}", dropped


# The abstract writer lists the rails of the lower layers as supply pins
# too. The level above must join only the straps of the top layer, because
# the drop check takes the pins as the level's feed points.
lef = Path(sys.argv[1])
text = lef.read_text()
for name in SUPPLIES:
    match = re.search(rf"(  PIN {name}\n)(.*?)(  END {name}\n)", text, re.S)
    if match is None:
        sys.exit(f"supply pins: {lef} has no pin {name}")
    body, layer, dropped = trim_pin(match.group(2))
    text = text[:match.start(2)] + body + text[match.end(2):]
    print(f"supply pins: {name} kept on {layer}, left out {', '.join(dropped) or 'nothing'}")
lef.write_text(text)
