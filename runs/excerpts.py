#!/usr/bin/env python3
# Sign-off report excerpts

import argparse
import re
import sys
from pathlib import Path

# Verdict lines and the worst setup path at the slow corner and the worst
# hold path at the fast corner of each mode
HEADER = re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR)\s+\w+|^\s+(fail|error|note|open)\b|^figures:|^SIGNOFF ")


def worst_path(report):
    """Start, end, arrival, required and slack of the first path of a report."""
    if not report.is_file():
        sys.exit(f"excerpts: missing report {report}")
    text = report.read_text()
    if "Startpoint:" not in text:
        sys.exit(f"excerpts: no path in {report}")
    start = re.search(r"^Startpoint: (.*)$", text, re.M).group(1)
    end = re.search(r"^Endpoint: (.*)$", text, re.M).group(1)
    arrival = re.search(r"^\s+([-\d.]+)\s+data arrival time", text, re.M).group(1)
    required = re.search(r"^\s+([-\d.]+)\s+data required time", text, re.M).group(1)
    slack = re.search(r"^\s+([-\d.]+)\s+slack \((\w+)\)", text, re.M)
    lines = []
    lines.append(f"  from {start}")
    lines.append(f"  to   {end}")
    lines.append(f"  arrival {arrival} ns, required {required} ns, slack {slack.group(1)} ns ({slack.group(2)})")
    return lines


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
for mode in modes:
    out += ["", f"worst setup path, {mode}, SS"] + worst_path(run / "timing" / mode / "SS" / "setup.rpt")
    out += ["", f"worst hold path, {mode}, FF"] + worst_path(run / "timing" / mode / "FF" / "hold.rpt")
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
