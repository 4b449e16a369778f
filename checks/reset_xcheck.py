#!/usr/bin/env python3
# Four-state check of the control outputs after reset

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

REPO = Path(__file__).resolve().parent.parent
BENCH = REPO / "tests/reset_xcheck_tb.sv"
MACRO_MODELS = [REPO / "rtl/fakeregfile_128x64.sv"]


class Miss(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise Miss(f"missing input {path}")
    return Path(path)


def run(design_file, threads):
    design = json.loads(need(design_file).read_text())
    sources = [need(REPO / name) for name in design["files"]]
    print(f"reset xcheck: {design['top']} from {len(sources)} RTL files", flush=True)
    work = REPO / "build/checks/reset_xcheck"
    work.mkdir(parents=True, exist_ok=True)

    # models of the kit cells that the RTL instantiates
    text = "\n".join(path.read_text() for path in sources)
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
    files = [cell_models.write(masters, work / "cells.v")] + [need(m) for m in MACRO_MODELS] + sources
    files.append(need(BENCH))
    listing = work / "files.f"
    listing.write_text("\n".join(str(f) for f in files) + "\n")

    command = ["make", "-s", "--no-print-directory", "-C", str(REPO), "simulate",
               f"SIM_LIST={listing}", "SIM_TOP=reset_xcheck_tb", f"THREADS={threads}"]
    print(f"reset xcheck: simulating, log in {work / 'simulation.log'}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / "simulation.log").write_text(output)

    # the bench's own lines, then its verdict as its last
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("RESET XCHECK")]
    for line in lines:
        if line.startswith("reset xcheck:"):
            print(line)
    if result.returncode != 0 or verdicts != ["RESET XCHECK PASS"]:
        tail = "\n  ".join(output.strip().splitlines()[-10:])
        raise Miss(f"the simulation ended with code {result.returncode}, verdict {verdicts or 'none'}:\n  {tail}")
    count = re.search(r"^reset xcheck: (\d+) samples of (\d+) controls .*, (\d+) unknown$", "\n".join(lines), re.M)
    if not count or int(count.group(1)) == 0 or int(count.group(2)) == 0 or int(count.group(3)) != 0:
        raise Miss("the bench printed no count of its samples, or sampled nothing")


def main():
    parser = argparse.ArgumentParser(description="Simulate the top RTL from an unknown state through both resets "
                                                 "and look for unknown control outputs.")
    parser.add_argument("--design", default=str(REPO / "design.json"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        run(args.design, args.threads)
    except (Miss, cell_models.ModelError, OSError) as error:
        print(f"reset xcheck: {error}")
        print("reset xcheck: FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"reset xcheck: crashed: {error!r}")
        print("reset xcheck: FAIL")
        sys.exit(1)
    print("reset xcheck: PASS")


if __name__ == "__main__":
    main()
