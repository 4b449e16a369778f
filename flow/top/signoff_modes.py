#!/usr/bin/env python3
# Modes of a sign-off configuration

import sys
import tomllib

if len(sys.argv) not in (2, 3):
    sys.exit("usage: signoff_modes.py CONFIG [MODE]")
with open(sys.argv[1], "rb") as handle:
    modes = tomllib.load(handle).get("mode", [])
if not modes:
    sys.exit(f"signoff modes: {sys.argv[1]} lists no mode")

# names alone, for the make loop
if len(sys.argv) == 2:
    print(" ".join(mode["name"] for mode in modes))
    sys.exit()

# one mode's constraint files and variables as a Tcl dict
found = [mode for mode in modes if mode["name"] == sys.argv[2]]
if not found:
    sys.exit(f"signoff modes: {sys.argv[1]} has no mode {sys.argv[2]}")
mode = found[0]
if not mode.get("sdc"):
    sys.exit(f"signoff modes: mode {sys.argv[2]} names no constraints")
files = " ".join(f"{{{path}}}" for path in mode["sdc"])
variables = " ".join(f"{{{name}}} {{{value}}}" for name, value in mode.get("vars", {}).items())
print(f"sdc {{{files}}} vars {{{variables}}}")
