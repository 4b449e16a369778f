# Netlist copy with patch registers under their RTL names

import re
import sys

netlist, patch = sys.argv[1], sys.argv[2]
text = open(netlist).read()
count = 0
for line in open(patch):
    fields = line.rstrip("\n").split("\t")
    if len(fields) < 3 or fields[0] != "register":
        continue
    instance, name = fields[1], fields[2]
    # rename the instance only, so that every connection stays as it is
    text, found = re.subn(r"(\n\s*\w+\s+)" + re.escape(instance) + r"(\s*\()",
                          lambda match: match.group(1) + "\\" + name + " " + match.group(2), text)
    if found != 1:
        raise SystemExit(f"rename registers: {instance} is {found} times in {netlist}, not once")
    print(f"rename registers: {instance} as {name}", file=sys.stderr)
    count += 1
if count == 0:
    raise SystemExit(f"rename registers: {patch} names no register")
sys.stdout.write(text)
