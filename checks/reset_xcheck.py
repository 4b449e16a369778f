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
import netlist  # noqa: E402

REPO = Path(__file__).resolve().parent.parent
BENCH = REPO / "tests/reset_xcheck_tb.sv"
MACRO_MODELS = {"fakeregfile_128x64": REPO / "rtl/fakeregfile_128x64.sv"}
LEVELS = ["top", "lane", "distributor"]


class Miss(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise Miss(f"missing input {path}")
    return Path(path)


def rtl_files(design_file, work):
    design = json.loads(need(design_file).read_text())
    sources = [need(REPO / name) for name in design["files"]]
    print(f"reset xcheck: {design['top']} from {len(sources)} RTL files", flush=True)

    # models of the kit cells that the RTL instantiates
    text = "\n".join(path.read_text() for path in sources)
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
    return [cell_models.write(masters, work / "cells.v")] + list(map(need, MACRO_MODELS.values())) + sources


def gate_files(netlists, work):
    """The routed netlists of the top and its partitions, with the models of
    every cell and macro that they use."""
    modules = {}
    for level in LEVELS:
        print(f"reset xcheck: reading {netlists[level]}", flush=True)
        found = netlist.read(need(netlists[level]))
        if f"trb_{level}" not in found:
            raise Miss(f"{netlists[level]} holds no module trb_{level}")
        twice = set(found) & set(modules)
        if twice:
            raise Miss(f"{netlists[level]} defines {sorted(twice)[0]} again")
        modules.update(found)
    used = {master for master, _ in modules["trb_top"].instances.values()}
    if not {"trb_lane", "trb_distributor"} <= used:
        raise Miss("the top netlist instantiates no lane or no distributor")
    masters = set()
    for module in modules.values():
        masters |= {master for master, _ in module.instances.values()}
    masters -= set(modules)
    macros = [need(MACRO_MODELS[name]) for name in sorted(masters & set(MACRO_MODELS))]
    print(f"reset xcheck: trb_top from {len(modules)} netlist modules, {len(masters)} kinds of cell", flush=True)
    return [cell_models.write(masters - set(MACRO_MODELS), work / "cells.v")] + macros + \
        [netlists[level] for level in LEVELS]


def run(files, work, threads):
    files = files + [need(BENCH)]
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
    parser = argparse.ArgumentParser(description="Simulate the top RTL or netlists from an unknown state through "
                                                 "both resets and look for unknown control outputs.")
    parser.add_argument("--design", default=str(REPO / "design.json"))
    parser.add_argument("--gates", action="store_true",
                        help="simulate the routed netlists of the top and its partitions in place of the RTL")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="with --gates, netlist of a level in place of build/LEVEL/final.v")
    parser.add_argument("--work", help="folder of the run, build/checks/reset_xcheck or reset_xcheck_gates "
                                       "if none is given")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    netlists = {level: REPO / "build" / level / "final.v" for level in LEVELS}
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        if level not in netlists or not path or not args.gates:
            sys.exit(f"reset xcheck: FAIL, cannot take --netlist {entry}")
        netlists[level] = Path(path).resolve()
    work = Path(args.work or REPO / "build/checks" / ("reset_xcheck_gates" if args.gates else "reset_xcheck"))
    try:
        work = work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        files = gate_files(netlists, work) if args.gates else rtl_files(args.design, work)
        run(files, work, args.threads)
    except (Miss, cell_models.ModelError, netlist.NetlistError, OSError) as error:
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
