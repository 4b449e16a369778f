# Netlist copy without some output ports

import re
import sys

netlist, ports = sys.argv[1], sys.argv[2:]
text = open(netlist).read()
for port in ports:
    # drop the port from the module header and keep its net as a wire
    text, count = re.subn(r"(\(|,)(\s*)" + re.escape(port) + r"\s*(,|\))",
                          lambda match: match.group(1) if match.group(3) == "," else match.group(3),
                          text, count=1)
    if count != 1:
        raise SystemExit(f"strip ports: {port} is not in the header of {netlist}")
    text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                          lambda match: "wire" + (match.group(1) or "") + " " + port + ";", text, count=1)
    if count != 1:
        raise SystemExit(f"strip ports: {port} is no output of {netlist}")
sys.stdout.write(text)
