#!/usr/bin/env python3
# Figures of each level in two releases

import argparse
import json
import re
import sys
from pathlib import Path

# level, configuration and layout folder, as the build folders name them
LEVELS = (
    ("lane", "lane", "lane"),
    ("distributor", "distributor", "distributor"),
    ("top A0", "top", "top"),
    ("top B0", "top_b0", "top_b0"),
)
# the own checks' folder of each revision, which holds the SLVT count
CHECKS = {"top": "checks", "top_b0": "checks_b0", "lane": "checks", "distributor": "checks"}
SLVT_LINE = re.compile(r"^levels: (\w+): (\d+) cells, (\d+) SLVT, ([\d.]+) %")


def fail(message):
    sys.exit(f"release figures: {message}")


def figures(build, config):
    path = build / "signoff" / config / "report.json"
    if not path.is_file():
        fail(f"missing {path}")
    return json.loads(path.read_text()).get("figures", {})


def value(found, name, config):
    if name not in found:
        fail(f"{config} has no figure {name}")
    return float(found[name])


def slvt(build, config, level):
    """Cells and SLVT share of a level from the own checks' levels report."""
    log = build / CHECKS[config] / "levels_report.log"
    if not log.is_file():
        fail(f"missing {log}")
    name = "top" if config.startswith("top") else level
    for line in log.read_text().splitlines():
        match = SLVT_LINE.match(line)
        if match and match.group(1) == name:
            return int(match.group(2)), float(match.group(4))
    fail(f"{log} gives no SLVT count of {name}")


def hold_cells(build, folder):
    """Hold cells of a routed layout, by the repair's instance names."""
    path = build / folder / "final.def"
    if not path.is_file():
        fail(f"missing {path}")
    count = 0
    inside = False
    with path.open() as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and re.match(r"^\s*- hold\d+ ", line):
                count += 1
    return count


parser = argparse.ArgumentParser(description="Print a table of each level's figures in two releases.")
parser.add_argument("--old", nargs=2, required=True, metavar=("NAME", "BUILD"))
parser.add_argument("--new", nargs=2, required=True, metavar=("NAME", "BUILD"))
args = parser.parse_args()

rows = []
for level, config, folder in LEVELS:
    for name, build in (args.old, args.new):
        build = Path(build)
        found = figures(build, config)
        cells, share = slvt(build, config, level)
        rows.append([
            level if name == args.old[0] else "",
            name,
            f"{1000 * value(found, 'setup_slack_ns', config):+.1f}",
            f"{1000 * value(found, 'hold_slack_ns', config):+.1f}",
            f"{cells:,}",
            f"{share:.1f}%",
            f"{hold_cells(build, folder):,}",
            f"{value(found, 'utilisation_pct', config):.1f}%",
            f"{value(found, 'power_mw', config):.2f}",
            f"{value(found, 'ir_drop_pct', config):.2f}%",
            f"{value(found, 'wire_length_um', config):,.0f}",
        ])

print("Written by runs/release_figures.py from the two builds' sign-off runs at 1.125 GHz and own checks.")
print()
print(".. list-table::")
print("   :header-rows: 1")
print()
header = ["Level", "Release", "Setup at SS (ps)", "Hold at FF (ps)", "Cells", "SLVT", "Hold cells",
          "Utilization", "Power (mW)", "Drop", "Wire (um)"]
for row in [header] + rows:
    print("   * - " + row[0])
    for cell in row[1:]:
        print("     - " + cell)
