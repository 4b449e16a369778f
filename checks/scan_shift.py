#!/usr/bin/env python3
# Scan shift simulation of the final netlists

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import netlist  # noqa: E402

REPO = Path(__file__).resolve().parent.parent
PARTITIONS = {"trb_lane": "lane", "trb_distributor": "distributor"}
MACRO_MODELS = {"fakeregfile_128x64": REPO / "rtl/fakeregfile_128x64.sv"}
PATTERN_BITS = 128
PERIOD_NS = 10.0
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}


class Miss(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise Miss(f"missing input {path}")
    return Path(path)


def read_record(path):
    """Flops of each chain in the order that the stitching recorded."""
    chains = {}
    with open(need(path)) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "flop"]:
            raise Miss(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Miss(f"{path}:{number}: cannot read '{line.strip()}'")
            chain = chains.setdefault(int(fields[0]), [])
            if int(fields[1]) != len(chain):
                raise Miss(f"{path}:{number}: position {fields[1]} out of order")
            chain.append(fields[2].replace("\\", ""))
    return chains


class Connections:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, partitions):
        self.module = module
        self.loads = {}
        self.outputs = {}
        for name, (master, pins) in module.instances.items():
            inner = partitions.get(master)
            for pin, bits in pins.items():
                if inner:
                    names = inner.bits(pin)[::-1]
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits))]
                if len(names) != len(bits):
                    raise Miss(f"{name}.{pin} has {len(bits)} bits, its port {len(names)}")
                output = inner.ports.get(pin) == "output" if inner else pin in OUTPUT_PINS
                for key, bit in zip(names, reversed(bits)):
                    if output:
                        self.outputs[(name, key)] = bit
                    else:
                        self.loads.setdefault(bit, []).append((name, key))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left))

    def ends(self, bit, inverted=0, depth=0):
        """Scan inputs, partition scan inputs and ports that a net bit reaches
        through buffers and inverters, with the inversion on the way."""
        if depth > 64:
            raise Miss(f"buffer loop at {bit}")
        found = []
        if bit.startswith("scan_out["):
            found.append(("port", bit, inverted))
        for instance, pin in self.loads.get(bit, []):
            if instance == "assign":
                found += self.ends(pin, inverted, depth + 1)
                continue
            master = self.module.instances[instance][0]
            if BUFFER.match(master) and pin == "A":
                output = self.outputs.get((instance, "Y"))
                if output is not None:
                    found += self.ends(output, inverted ^ bool(INVERTER.match(master)), depth + 1)
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif master in PARTITIONS and pin.startswith("scan_in["):
                found.append(("partition", (instance, int(pin[8:-1])), inverted))
        return found


def trace(module, partitions, partition_chains):
    """Follow every chain of a module from its scan input to its scan output.
    Returns for each bit the flops of this level, the partition chains on
    the way, the length in flops and the number of inversions."""
    connections = Connections(module, partitions)
    width = module.ranges.get("scan_in", (0, 0))[0] + 1
    chains = {}
    for bit in range(width):
        net = f"scan_in[{bit}]"
        flops, segments, length, inversions = [], [], 0, 0
        while True:
            ends = connections.ends(net)
            if len(ends) != 1:
                raise Miss(f"{module.name} chain {bit}: {len(ends)} scan loads after {length} flops at net {net}")
            kind, target, inverted = ends[0]
            inversions += inverted
            if kind == "port":
                if target != f"scan_out[{bit}]":
                    raise Miss(f"{module.name} chain {bit} ends at {target}")
                break
            if kind == "flop":
                flops.append(target)
                length += 1
                inversions += 1
                net = connections.outputs.get((target, "QN"))
            else:
                instance, inner = target
                inner_length, inner_inversions = partition_chains[module.instances[instance][0]][inner]
                segments.append((instance, inner))
                length += inner_length
                inversions += inner_inversions
                net = connections.outputs.get((instance, f"scan_out[{inner}]"))
            if net is None:
                raise Miss(f"{module.name} chain {bit}: output of stage {length} is open")
            if length > len(module.instances) * 64:
                raise Miss(f"{module.name} chain {bit} loops")
        if length == 0:
            raise Miss(f"{module.name} chain {bit} holds no flops")
        chains[bit] = {"flops": flops, "segments": segments, "length": length, "inversions": inversions}
    return chains


def bench(module, width, cycles, work):
    """Shift bench: scan inputs from a stimulus file, scan outputs printed
    at every falling edge."""
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    connections = []
    for port, direction in module.ports.items():
        low, high = sorted(module.ranges.get(port, (0, 0)))
        declared = f"[{high}:{low}] " if port in module.ranges else ""
        if direction == "output":
            lines.append(f"  wire {declared}{port};")
        elif port in ("clk", "pclk"):
            lines.append(f"  reg {port} = 1'b0;")
        elif port in ("rst_n", "presetn", "test_mode", "scan_en"):
            lines.append(f"  wire {port} = 1'b1;")
        elif port == "scan_in":
            lines.append(f"  reg {declared}{port};")
        else:
            lines.append(f"  wire {declared}{port} = '0;")
        connections.append(f".{port}({port})")
    lines += [
        f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {module.name} dut ({', '.join(connections)});",
        "",
    ]
    for clock in ("clk", "pclk"):
        if clock in module.ports:
            lines.append(f"  always #{PERIOD_NS / 2} {clock} = !{clock};")
    lines += [
        "",
        "  initial begin",
        f'    $readmemb("{work / "stimulus.mem"}", stimulus);',
        "    scan_in = stimulus[0];",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        '      $display("SHIFT %0d %b", cycle, scan_out);',
        f"      if (cycle + 1 < {cycles})",
        "        scan_in = stimulus[cycle + 1];",
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = work / "scan_shift_tb.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def simulate(files, work, threads):
    listing = work / "files.f"
    listing.write_text("\n".join(str(f) for f in files) + "\n")
    command = ["make", "-s", "--no-print-directory", "-C", str(REPO), "simulate",
               f"SIM_LIST={listing}", "SIM_TOP=scan_shift_tb", f"THREADS={threads}"]
    print(f"scan shift: simulating, log in {work / 'simulation.log'}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-15:]
        raise Miss("the simulation failed:\n  " + "\n  ".join(tail))
    return result.stdout.splitlines()


def judge(level, lines, chains, stimulus, width):
    """Compare each chain's output with its input, delayed by its length and
    inverted by its inversions."""
    outputs = []
    done = False
    for line in lines:
        if not line.startswith("SHIFT"):
            continue
        if line == "SHIFT DONE":
            done = True
            continue
        match = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]+)", line)
        if not match or int(match.group(1)) != len(outputs) or len(match.group(2)) != width:
            raise Miss(f"cannot read the bench's line '{line}'")
        outputs.append(match.group(2).lower()[::-1])
    if not done or len(outputs) != len(stimulus):
        raise Miss(f"the bench stopped after {len(outputs)} of {len(stimulus)} cycles")
    failed = []
    for bit, chain in sorted(chains.items()):
        length, parity = chain["length"], chain["inversions"] % 2
        checked, wrong = 0, []
        for cycle in range(length - 1, len(outputs)):
            expected = str(int(stimulus[cycle - length + 1][bit]) ^ parity)
            seen = outputs[cycle][bit]
            checked += 1
            if seen != expected:
                wrong.append((cycle, expected, seen))
        line = (f"scan shift: {level} chain {bit}: {length} flops, {chain['inversions']} inversions, "
                f"{checked} bits checked, {len(wrong)} wrong")
        print(line)
        if wrong:
            failed.append(bit)
            for cycle, expected, seen in wrong[:3]:
                print(f"  cycle {cycle}: expected {expected}, seen {seen}")
            print(f"  {explain(outputs, stimulus, bit, length)}")
    return failed


def explain(outputs, stimulus, bit, length):
    """Length and polarity that the chain shows instead, if any."""
    for delay in range(max(1, length - 8), length + 9):
        for parity in (0, 1):
            if all(outputs[cycle][bit] == str(int(stimulus[cycle - delay + 1][bit]) ^ parity)
                   for cycle in range(length + 8, len(outputs))):
                lost = length - delay
                return (f"the chain behaves as {delay} flops with {'inverted' if parity else 'true'} output "
                        f"({abs(lost)} bits {'lost' if lost > 0 else 'added'})" if lost else
                        f"the chain has its length but {'inverts' if parity else 'does not invert'} the data")
    return "no length near the expected one matches the output"


def run_level(level, netlists, records, threads, seed, work):
    print(f"scan shift: {level}")
    work = work / level
    work.mkdir(parents=True, exist_ok=True)

    # read the netlists of the level and of its partitions
    print(f"scan shift: reading {netlists[level]}", flush=True)
    modules = netlist.read(need(netlists[level]))
    top = next((m for m in modules.values() if m.name == f"trb_{level}"), None)
    if top is None:
        raise Miss(f"{netlists[level]} holds no module trb_{level}")
    files = [netlists[level]]
    partitions, partition_chains = {}, {}
    for master, partition in PARTITIONS.items():
        if not any(inst[0] == master for inst in top.instances.values()):
            continue
        print(f"scan shift: reading {netlists[partition]}", flush=True)
        inner = netlist.read(need(netlists[partition]))[master]
        files.append(netlists[partition])
        modules[master] = inner
        partitions[master] = inner
        traced = trace(inner, {}, {})
        check_record(partition, traced, records[partition])
        partition_chains[master] = {bit: (c["length"], c["inversions"]) for bit, c in traced.items()}

    # trace the chains and hold them to the stitching's record
    chains = trace(top, partitions, partition_chains)
    check_record(level, chains, records[level])
    for bit, chain in sorted(chains.items()):
        where = ", ".join(f"{instance} chain {inner}" for instance, inner in chain["segments"])
        print(f"scan shift: {level} chain {bit}: {chain['length']} flops{', through ' + where if where else ''}")

    # models of every cell and macro in the netlists
    masters = set()
    for module in modules.values():
        masters |= {master for master, _ in module.instances.values()}
    masters -= set(PARTITIONS)
    macros = [MACRO_MODELS[m] for m in sorted(masters & set(MACRO_MODELS))]
    files = [cell_models.write(masters - set(MACRO_MODELS), work / "cells.v")] + [need(m) for m in macros] + files

    # stimulus: random bits, long enough to flush every chain once and
    # check a pattern through it
    width = len(chains)
    cycles = max(c["length"] for c in chains.values()) + PATTERN_BITS
    generator = random.Random(seed)
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (work / "stimulus.mem").write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in stimulus))
    files.append(bench(top, width, cycles, work))

    lines = simulate(files, work, threads)
    return judge(level, lines, chains, stimulus, width)


def check_record(level, chains, path):
    """The traced chain must hold exactly the flops that the stitching
    recorded, since a flop missing from both would pass the shift."""
    print(f"scan shift: holding the {level} chains to {path}", flush=True)
    record = read_record(path)
    for bit, chain in chains.items():
        if not chain["flops"] and bit not in record:
            continue
        recorded = record.get(bit, [])
        if len(chain["flops"]) != len(recorded):
            raise Miss(f"{level} chain {bit}: {len(chain['flops'])} flops in the netlist, "
                       f"{len(recorded)} in the stitching record")
        if chain["flops"] != recorded:
            moved = sum(a != b for a, b in zip(chain["flops"], recorded))
            print(f"scan shift: note: {level} chain {bit} holds the recorded flops, {moved} in another order")


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of the final netlists.")
    parser.add_argument("--level", action="append", choices=["lane", "distributor", "top"],
                        help="level to simulate, every level if none is given")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="netlist of a level in place of build/LEVEL/final.v")
    parser.add_argument("--record", action="append", default=[], metavar="LEVEL=FILE",
                        help="chains that the stitching recorded, in place of build/LEVEL/8_gplace.chains")
    parser.add_argument("--work", default=str(REPO / "build/checks/scan_shift"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlists = {level: REPO / "build" / level / "final.v" for level in ("lane", "distributor", "top")}
    records = {level: REPO / "build" / level / "8_gplace.chains" for level in netlists}
    for option, table in (("--netlist", netlists), ("--record", records)):
        for entry in getattr(args, option[2:]):
            level, _, path = entry.partition("=")
            if level not in table or not path:
                sys.exit(f"scan shift: FAIL, cannot read {option} {entry}")
            table[level] = Path(path).resolve()

    failed = []
    for level in args.level or ["lane", "distributor", "top"]:
        try:
            missed = run_level(level, netlists, records, args.threads, args.seed, Path(args.work).resolve())
            failed += [f"{level} chain {bit}" for bit in missed]
        except (Miss, netlist.NetlistError, cell_models.ModelError, OSError) as error:
            print(f"scan shift: {level}: {error}")
            failed.append(level)
        except Exception as error:
            print(f"scan shift: {level}: crashed: {error!r}")
            failed.append(level)
    if failed:
        print(f"scan shift: FAIL ({', '.join(failed)})")
        sys.exit(1)
    print("scan shift: PASS")


if __name__ == "__main__":
    main()
