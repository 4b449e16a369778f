#!/usr/bin/env python3
# Sign-off report excerpts

import argparse
import json
import re
import sys
from pathlib import Path

# Verdict lines and the worst setup path at the slow corner and the worst
# hold path at the fast corner of each mode. Each path is the one of least
# slack in its report, and must give the run's figure for its mode and corner.
HEADER = re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR)\s+\w+|^\s+(fail|error|note|open)\b|^figures:|^SIGNOFF ")


def paths(text):
    """Each path of a timing report as a dict of its fields."""
    found = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]:
        fields = {}
        for key, pattern in (("start", r"^Startpoint: (.*)$"), ("end", r"^Endpoint: (.*)$"),
                             ("group", r"^Path Group: (.*)$"),
                             ("arrival", r"^\s+([-\d.]+)\s+data arrival time"),
                             ("required", r"^\s+([-\d.]+)\s+data required time"),
                             ("slack", r"^\s+([-\d.]+)\s+slack \((\w+)\)")):
            match = re.search(pattern, block, re.M)
            if match is None:
                sys.exit(f"excerpts: a path without {key}: {block.splitlines()[0]}")
            fields[key] = match.group(1)
            if key == "slack":
                fields["state"] = match.group(2)
        found.append(fields)
    return found


def worst_path(report, figure):
    """The path of least slack in a report, which must give the run's figure."""
    if not report.is_file():
        sys.exit(f"excerpts: missing report {report}")
    found = paths(report.read_text())
    if not found:
        sys.exit(f"excerpts: no path in {report}")
    worst = min(found, key=lambda path: float(path["slack"]))
    # The report gives four decimals of a ns
    if abs(float(worst["slack"]) - figure) > 0.00006:
        sys.exit(f"excerpts: the worst path of {report} has {worst['slack']} ns of slack, "
                 f"and the run's figure is {figure:.6f} ns")
    lines = []
    lines.append(f"  from {worst['start']}")
    lines.append(f"  to   {worst['end']}")
    lines.append(f"  group {worst['group']}, the least slack of {len(found)} paths in the report")
    lines.append(f"  arrival {worst['arrival']} ns, required {worst['required']} ns, "
                 f"slack {worst['slack']} ns ({worst['state']})")
    return lines


def figure(figures, name):
    if name not in figures:
        sys.exit(f"excerpts: the run's report has no figure {name}")
    return float(figures[name])


parser = argparse.ArgumentParser(description="Write short excerpts of a sign-off run under runs/.")
parser.add_argument("name", help="the configuration's name, as in runs/signoff/NAME.txt")
parser.add_argument("run", help="the run's folder (--out)")
parser.add_argument("log", help="the run's console output")
parser.add_argument("--commit", required=True)
parser.add_argument("--release-log", help="console output of a --release run of the same build")
args = parser.parse_args()

run = Path(args.run)
log = Path(args.log)
if not log.is_file():
    sys.exit(f"excerpts: missing log {log}")
out = [f"Sign-off run of {args.name} at commit {args.commit}, excerpts written by runs/excerpts.py", ""]
out += [line.rstrip() for line in log.read_text().splitlines() if HEADER.search(line)]
modes = sorted(p.name for p in (run / "timing").iterdir() if p.is_dir()) if (run / "timing").is_dir() else []
if not modes:
    sys.exit(f"excerpts: {run} has no timing reports")
report = run / "report.json"
if not report.is_file():
    sys.exit(f"excerpts: missing {report}")
figures = json.loads(report.read_text()).get("figures", {})
for mode in modes:
    setup = figure(figures, f"setup_slack_{mode}_SS_ns")
    hold = figure(figures, f"hold_slack_{mode}_FF_ns")
    out += ["", f"worst setup path, {mode}, SS (figure {setup:.4f} ns)"]
    out += worst_path(run / "timing" / mode / "SS" / "setup.rpt", setup)
    out += ["", f"worst hold path, {mode}, FF (figure {hold:.4f} ns)"]
    out += worst_path(run / "timing" / mode / "FF" / "hold.rpt", hold)
if args.release_log:
    release = Path(args.release_log)
    if not release.is_file():
        sys.exit(f"excerpts: missing log {release}")
    verdicts = [line for line in release.read_text().splitlines() if line.startswith("SIGNOFF ")]
    if not verdicts:
        sys.exit(f"excerpts: {release} has no verdict")
    out += ["", "release run (signoff run --release) of the same build", "  " + verdicts[-1]]
target = Path(__file__).resolve().parent / "signoff" / f"{args.name}.txt"
target.write_text("\n".join(out) + "\n")
print(f"excerpts: wrote {target}")
