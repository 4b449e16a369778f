#!/usr/bin/env python3
# Mask check with one shape moved on a kept layer

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

REPO = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(REPO / "checks"))
import masks  # noqa: E402

# Metals tried in turn for the moved shape, the upper ones first because a
# metal-only change leaves them alone
PREFERRED = ["M7", "M6", "M5", "M4", "M3", "M2", "M1", "M8", "M9"]
SHIFT_UM = 0.001


class Miss(Exception):
    pass


def say(text):
    print(f"masks case: {text}", flush=True)


def pick_layer(layout, top, names, allowed, wanted):
    """(layer, datatype) and mask name of a kept metal with shapes in the top cell"""
    by_mask = {mask: (key, layer) for key, (mask, layer) in names.items()}
    for mask in [wanted] if wanted else PREFERRED:
        if mask not in by_mask:
            raise Miss(f"no mask {mask} in the layer properties")
        key, layer = by_mask[mask]
        if masks.allows(allowed, mask, layer, f"{key[0]}/{key[1]}"):
            if wanted:
                raise Miss(f"{mask} is in the allow list, so moving a shape on it proves nothing")
            continue
        index = layout.find_layer(*key)
        if index is not None and not top.shapes(index).is_empty():
            return key, mask
        if wanted:
            raise Miss(f"{top.name} holds no {mask} shape of its own")
    raise Miss(f"no metal outside the allow list has shapes in {top.name}")


def run_check(label, base, new, top, allowed, out, threads):
    say(f"{label}: running the mask check, table in {out}")
    command = [sys.executable, str(REPO / "checks" / "masks.py"), "--base", str(base), "--new", str(new),
               "--top", top, "--allow", ",".join(allowed), "--out", str(out), "--threads", str(threads)]
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    log = out.with_suffix(".log")
    log.write_text(result.stdout + result.stderr)
    lines = out.read_text().splitlines() if out.is_file() else []
    say(f"{label}: exit {result.returncode} after {time.time() - start:.1f} s, "
        f"{lines[-1] if lines else 'no table'}")
    rows = [re.match(r"(\S+)\s+\d+/\d+\s+(changed|same)\s+\d+\s+\d+\s+\d+", line) for line in lines]
    changed = {row[1] for row in rows if row and row[2] == "changed"}
    return result.returncode, lines[-1] if lines else "", changed


def main():
    parser = argparse.ArgumentParser(description="Move one shape on a kept layer and expect the mask check to fail.")
    parser.add_argument("--gds", required=True, help="a routed top's GDS")
    parser.add_argument("--top", default="trb_top")
    parser.add_argument("--allow", required=True, help="comma-separated masks that the change may touch")
    parser.add_argument("--mask", default="", help="the mask of the moved shape, else the first kept metal")
    parser.add_argument("--work", required=True, help="folder for the moved copy and the tables")
    parser.add_argument("--layer-properties", default=masks.LAYER_PROPERTIES)
    parser.add_argument("--threads", type=int, choices=(1, 2), default=2)
    args = parser.parse_args()

    try:
        failures = run(args)
    except (Miss, masks.Unusable) as error:
        failures = [str(error)]
    except Exception as error:
        failures = [f"stopped: {error!r}"]
    if failures:
        for failure in failures:
            say(failure)
        say("FAIL")
        sys.exit(1)
    say("PASS, the check passed the unmodified pair and failed on the moved shape")


def run(args):
    source = Path(args.gds)
    if not source.is_file():
        raise Miss(f"no file {source}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    names = masks.layer_names(args.layer_properties)
    allowed = [entry.strip() for entry in args.allow.split(",") if entry.strip()]

    # Read the layout and choose the layer
    say(f"reading {source}")
    layout = db.Layout()
    layout.read(str(source))
    top = layout.cell(args.top)
    if top is None:
        raise Miss(f"{source} holds no cell {args.top}")
    key, mask = pick_layer(layout, top, names, allowed, args.mask)
    number = f"{key[0]}/{key[1]}"

    # Move the first wire of that layer in the top cell, or else its first polygon
    shift = max(1, round(SHIFT_UM / layout.dbu))
    shapes = list(top.shapes(layout.find_layer(*key)).each())
    shape = next((shape for shape in shapes if shape.is_path()),
                 next((shape for shape in shapes if not shape.is_text()), None))
    if shape is None:
        raise Miss(f"{args.top} holds only texts on {mask}")
    before = masks.shape_record(shape)
    shape.transform(db.Trans(db.Vector(shift, 0)))
    say(f"moved one {mask} ({number}) shape of {args.top} by {shift * layout.dbu * 1000:.2f} nm east: "
        f"{masks.readable(before, layout.dbu)}")
    moved = work / "masks_shape_moved.gds"
    say(f"writing {moved}")
    layout.write(str(moved))
    del layout

    try:
        failures = []

        # Expect a pass on the unmodified pair
        code, final, changed = run_check("unmodified pair", source, source, args.top, allowed,
                                         work / "masks_unmodified.txt", args.threads)
        if code != 0:
            failures.append(f"unmodified pair: the check exited {code}, not 0")
        elif changed:
            failures.append(f"unmodified pair: the table shows changed masks: {', '.join(sorted(changed))}")

        # Expect a failure that names the mask on the moved copy
        code, final, changed = run_check("moved shape", source, moved, args.top, allowed,
                                         work / "masks_shape_moved.txt", args.threads)
        if code != 1:
            failures.append(f"moved shape: the check exited {code}, not 1")
        elif f"{mask} ({number})" not in final:
            failures.append(f"moved shape: the check failed without naming {mask} ({number}): {final}")
        elif changed != {mask}:
            failures.append(f"moved shape: the table shows {', '.join(sorted(changed))} changed, not {mask} alone")
    finally:
        moved.unlink()
    return failures


if __name__ == "__main__":
    main()
