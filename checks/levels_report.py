#!/usr/bin/env python3
# SLVT share and clock figures of every routed level

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

REPO = Path(__file__).resolve().parent.parent
LEVELS = ["lane", "distributor", "top"]
PARTITIONS = {"trb_lane": "lane", "trb_distributor": "distributor"}
CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SLVT_LIMIT_PCT = 28.0

# The port budgets of the specification leave 262 ps of the D2 to L1 cycle
# for the clock skew between partitions (600 ps of budgets against 862 ps
# after uncertainty), the tightest of the crossings between levels
LEVEL_SKEW_LIMIT_PS = 262.0
CORNERS = ["slow", "fast"]


class Miss(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise Miss(f"missing input {path}")
    return Path(path)


def slvt_share(level, path):
    """SLVT cells among the kit cells of a level's final netlist."""
    need(path)
    module = netlist.read(path).get(f"trb_{level}")
    if module is None:
        raise Miss(f"{path} holds no module trb_{level}")
    cells = slvt = 0
    others = set()
    for master, _ in module.instances.values():
        match = CELL.search(master)
        if match:
            cells += 1
            slvt += match.group(1) == "SL"
        else:
            others.add(master)
    unknown = others - set(PARTITIONS) - {"fakeregfile_128x64"}
    if unknown:
        raise Miss(f"{level}: cells of no known kind: {sorted(unknown)[:5]}")
    if cells == 0:
        raise Miss(f"{level}: no kit cells in {path}")
    return cells, slvt


def clock_figures(level, threads, work, build, figures=None):
    """Register arrivals of each clock and corner, and the partitions' clock
    pins, from the level's routed database or from the figures of an earlier
    run."""
    if figures is None:
        figures = write_clock_figures(level, threads, work, build)
    rows = []
    lines = need(figures).read_text().splitlines()
    if lines[:1] != ["kind\tname\tmaster\tclock\tcorner\tsinks\tmin\tmean\tmax"]:
        raise Miss(f"{figures}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            kind, name, master, clock, corner = fields[:5]
            sinks = int(fields[5])
            low, mean, high = (float(value) for value in fields[6:9])
        except (ValueError, IndexError):
            raise Miss(f"{figures}:{number}: cannot read '{line}'")
        if len(fields) != 9 or kind not in ("registers", "partition") or corner not in CORNERS:
            raise Miss(f"{figures}:{number}: cannot read '{line}'")
        rows.append({"kind": kind, "name": name, "master": master, "clock": clock, "corner": corner,
                     "sinks": sinks, "min": low, "mean": mean, "max": high})
    return rows


def write_clock_figures(level, threads, work, build):
    work.mkdir(parents=True, exist_ok=True)
    figures = work / f"{level}_clock.tsv"
    figures.unlink(missing_ok=True)
    log = work / f"{level}_clock.log"
    command = ["make", "-s", "--no-print-directory", "-C", str(REPO), f"LEVEL={level}", f"THREADS={threads}",
               f"BUILD_DIR={build}", "run", f"SCRIPT={REPO / 'checks/levels_clock.tcl'}",
               f"SDC_FILE={REPO / 'constraints' / level / 'func.sdc'}"]
    print(f"levels: reading the routed {level} in {build}, log in {log}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True, env={**os.environ, "CLOCK_FIGURES": str(figures)})
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not figures.is_file():
        tail = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("levels:")]
        raise Miss(f"the clock figures of {level} were not written ({'; '.join(tail[-3:]) or 'see the log'})")
    return figures


def clock_path_slew_limits():
    """Constraint lines that limit the slew of clock paths."""
    found = []
    for path in sorted((REPO / "constraints").glob("*/*.sdc")):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            text = line.split("#")[0]
            if re.match(r"\s*set_max_transition\b", text) and "-clock_path" in text:
                found.append(f"{path.relative_to(REPO)}:{number}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold every routed level to the SLVT share and the clock skew "
                                                 "that the specification allows.")
    parser.add_argument("--level", action="append", choices=LEVELS,
                        help="level to report, every level if none is given; the skew between levels needs all")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="netlist of a level in place of build/LEVEL/final.v")
    parser.add_argument("--figures", action="append", default=[], metavar="LEVEL=FILE",
                        help="clock figures of a level from a file of an earlier run, in place of its database")
    parser.add_argument("--top-build", default=str(REPO / "build/top"),
                        help="folder of the routed top, for another revision than A0")
    parser.add_argument("--work", default=str(REPO / "build/checks/levels_report"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    levels = [level for level in LEVELS if level in (args.level or LEVELS)]
    builds = {level: REPO / "build" / level for level in LEVELS}
    builds["top"] = Path(args.top_build).resolve()
    netlists = {level: builds[level] / "final.v" for level in LEVELS}
    figures = {}
    for option, table in ((args.netlist, netlists), (args.figures, figures)):
        for entry in option:
            level, _, path = entry.partition("=")
            if level not in LEVELS or not path:
                sys.exit(f"levels: FAIL, cannot read {entry}")
            table[level] = Path(path).resolve()
    misses = []

    # Clock path slew is measured only where the constraints limit it
    limits = clock_path_slew_limits()
    if limits:
        print(f"levels: the constraints limit clock path slew ({', '.join(limits)}), which this report does not "
              "measure")
        misses.append("clock path slew limit unmeasured")
    else:
        print("levels: note: no constraint limits clock path slew (set_max_transition -clock_path), so none is "
              "measured here")

    try:
        # SLVT share of each level's own cells
        for level in levels:
            cells, slvt = slvt_share(level, netlists[level])
            share = 100.0 * slvt / cells
            verdict = "over the limit" if share > SLVT_LIMIT_PCT else "within"
            print(f"levels: {level}: {cells} cells, {slvt} SLVT, {share:.1f} % ({verdict} {SLVT_LIMIT_PCT:.0f} %)")
            if share > SLVT_LIMIT_PCT:
                misses.append(f"{level} SLVT {share:.1f} %")

        # insertion delay and skew at each level's own registers
        rows = {level: clock_figures(level, args.threads, Path(args.work).resolve(), builds[level],
                                     figures.get(level))
                for level in levels}
        print(f"levels: {'level':<12} {'clock':<5} {'corner':<6} {'sinks':>6} {'min':>8} {'mean':>8} {'max':>8} "
              f"{'skew':>8}  (ps)")
        means = {}
        for level in levels:
            registers = [row for row in rows[level] if row["kind"] == "registers"]
            if not any(row["clock"] == "clk" for row in registers):
                raise Miss(f"{level}: no figures for clk")
            for row in registers:
                print(f"levels: {level:<12} {row['clock']:<5} {row['corner']:<6} {row['sinks']:>6} {row['min']:>8.1f} "
                      f"{row['mean']:>8.1f} {row['max']:>8.1f} {row['max'] - row['min']:>8.1f}")
                means[(level, row["clock"], row["corner"])] = row["mean"]
        print("levels: the skew inside a level has no bound here, because its port budgets count from the level's "
              "mean arrival and sign-off times every path inside it")

        # Mean register arrival of each partition copy as the top's tree
        # and the partition's own tree add up, against the top's own registers
        if levels != LEVELS:
            raise Miss("the skew between levels needs every level")
        print(f"levels: skew between levels on clk, bound {LEVEL_SKEW_LIMIT_PS:.0f} ps between the mean register "
              "arrivals of any two levels, which the port budgets leave for it on the crossing from the distributor "
              "to the lanes")
        partitions = [row for row in rows["top"] if row["kind"] == "partition"]
        found = {row["name"] for row in partitions}
        if found != {"u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_distributor"}:
            raise Miss(f"top: clock pins of {sorted(found)}, not of the five partitions")
        for corner in CORNERS:
            groups = {"top": means[("top", "clk", corner)]}
            for row in partitions:
                if row["corner"] != corner:
                    continue
                inner = means[(PARTITIONS[row["master"]], "clk", corner)]
                groups[row["name"]] = row["mean"] + inner
                print(f"levels: {corner} {row['name']:<14} clock pin {row['mean']:8.1f} + own tree {inner:8.1f} "
                      f"= {row['mean'] + inner:8.1f} ps")
            print(f"levels: {corner} {'top':<14} own registers {groups['top']:8.1f} ps")
            early = min(groups, key=groups.get)
            late = max(groups, key=groups.get)
            skew = groups[late] - groups[early]
            verdict = "over the bound" if skew > LEVEL_SKEW_LIMIT_PS else "within the bound"
            print(f"levels: {corner} skew between levels {skew:.1f} ps, {early} earliest, {late} latest ({verdict})")
            if skew > LEVEL_SKEW_LIMIT_PS:
                misses.append(f"skew between levels {skew:.1f} ps at {corner}")
    except (Miss, netlist.NetlistError, OSError) as error:
        print(f"levels: {error}")
        misses.append("incomplete")
    except Exception as error:
        print(f"levels: crashed: {error!r}")
        misses.append("incomplete")

    if misses:
        print(f"levels: FAIL ({', '.join(misses)})")
        sys.exit(1)
    print("levels: PASS")


if __name__ == "__main__":
    main()
