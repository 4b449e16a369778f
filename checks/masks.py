#!/usr/bin/env python3
# Masks changed between two layouts

import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = "/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp"
PURPOSES = ("drawing", "pin", "label", "net", "blockage")
SHOWN_CELLS = 3
SHOWN_SHAPES = 3
BIG_CELL = 20000


class Unusable(Exception):
    pass


def say(text):
    print(f"masks: {text}", flush=True)


def layer_names(path):
    """(layer, datatype) -> (mask, layer name) from a layer properties file"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unusable(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if not source:
            continue
        words = re.sub(r"^\d+\s*/\s*\d+", "", (entry.findtext("name") or "").strip()).split()
        if not words:
            continue

        # "M1 drawing" is mask M1 and "M1 pin" is M1.pin, while a name
        # without a known purpose ("Die Area") is taken whole
        purpose = words[-1].lower()
        if len(words) > 1 and purpose in PURPOSES:
            layer = "_".join(words[:-1])
        else:
            layer, purpose = "_".join(words), "drawing"
        mask = layer if purpose == "drawing" else f"{layer}.{purpose}"
        names.setdefault((int(source[1]), int(source[2])), (mask, layer))
    if not names:
        raise Unusable(f"no named layer in {path}")
    return names


def allows(allowed, mask, layer, number):
    """An allow entry names the mask, its whole layer or its numbers"""
    return mask in allowed or layer in allowed or number in allowed


def shape_record(shape):
    if shape.is_path():
        record = "path " + shape.path.to_s()
    elif shape.is_text():
        text = shape.text
        record = f"text {text.to_s()} size={text.size} font={text.font} {text.halign} {text.valign}"
    elif shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        record = "polygon " + shape.polygon.to_s()
    else:
        record = "other " + shape.to_s()
    if shape.prop_id:
        record += " properties=" + repr(sorted(shape.properties().items(), key=repr))
    return record


def instance_record(instance, names):
    if instance.is_complex():
        trans = instance.cplx_trans
        placement = f"r{trans.angle!r} m{int(trans.is_mirror())} *{trans.mag!r} {trans.disp.x},{trans.disp.y}"
    else:
        placement = instance.trans.to_s()
    if instance.is_regular_array():
        placement += f" array {instance.a.to_s()} {instance.b.to_s()} {instance.na}x{instance.nb}"
    if instance.prop_id:
        placement += " properties=" + repr(sorted(instance.properties().items(), key=repr))
    return names[instance.cell_index], placement


def describe(path, top_name, label):
    """Sorted shape and instance records of every cell under the top cell"""
    start = time.time()
    if not os.path.isfile(path):
        raise Unusable(f"{label}: no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unusable(f"{label}: cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Unusable(f"{label}: {path} holds no cell {top_name}")
    say(f"{label}: read {path} in {time.time() - start:.1f} s, {layout.cells()} cells")

    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), []).append(index)
    tree = sorted([top.cell_index()] + list(top.called_cells()), key=lambda index: names[index])
    others = sorted(cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index())

    # Collect each cell's records
    cells = {}
    step = max(1, len(tree) // 4)
    for count, index in enumerate(tree, 1):
        cell = layout.cell(index)
        shapes = {}
        for key, indexes in layers.items():
            records = [shape_record(shape) for layer in indexes for shape in cell.shapes(layer).each()]
            if records:
                records.sort()
                shapes[key] = records
        instances = sorted(instance_record(instance, names) for instance in cell.each_inst())
        children = sorted({child for child, _ in instances})
        cells[cell.name] = (shapes, instances, children)
        size = len(instances) + sum(len(records) for records in shapes.values())
        if size >= BIG_CELL or count % step == 0 or count == len(tree):
            say(f"{label}: {count}/{len(tree)} cells done, {cell.name} with {len(instances)} instances "
                f"and {size - len(instances)} shapes")

    say(f"{label}: described in {time.time() - start:.1f} s")
    return {"dbu": layout.dbu, "cells": cells, "others": others}


def tree_layers(cells, name, memo):
    """Layers with shapes in a cell or below it"""
    if name not in memo:
        shapes, _, children = cells[name]
        found = set(shapes)
        for child in children:
            found |= tree_layers(cells, child, memo)
        memo[name] = found
    return memo[name]


def difference(base, new):
    """Records only in the base and only in the new, both sorted"""
    base_count = collections.Counter(base)
    new_count = collections.Counter(new)
    return sorted((base_count - new_count).elements()), sorted((new_count - base_count).elements())


def readable(record, dbu):
    """A record with its coordinates in um, where it can be read back"""
    try:
        if isinstance(record, tuple):
            child, placement = record
            rotation, displacement, *rest = placement.split(" ")
            if "*" in rotation:
                return f"instance {child} {placement}"
            trans = db.Trans.from_s(f"{rotation} {displacement}").to_dtype(dbu)
            return " ".join([f"instance {child} {trans} um"] + rest)
        kind, body = record.split(" ", 1)
        if kind == "polygon":
            text = db.Polygon.from_s(body).to_dtype(dbu).to_s()
        elif kind == "path":
            text = db.Path.from_s(body).to_dtype(dbu).to_s()
        else:
            return record
        return f"{kind} {text[:150]}{'...' if len(text) > 150 else ''} um"
    except (RuntimeError, ValueError):
        return str(record)


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def compare(base, new, changes):
    """Fill changes[(layer, datatype)][cell] with notes and example records"""
    base_cells, new_cells = base["cells"], new["cells"]
    base_memo, new_memo = {}, {}

    def mark(key, cell, note, examples=()):
        entry = changes[key].setdefault(cell, [])
        entry.append((note, list(examples)))

    # Cells of one layout only
    for name in sorted(set(base_cells) ^ set(new_cells)):
        side, cells, memo = ("base", base_cells, base_memo) if name in base_cells else ("new", new_cells, new_memo)
        for key in tree_layers(cells, name, memo):
            mark(key, name, f"cell only in the {side}")

    # Shapes and instances of the common cells
    common = sorted(set(base_cells) & set(new_cells))
    for count, name in enumerate(common, 1):
        base_shapes, base_instances, _ = base_cells[name]
        new_shapes, new_instances, _ = new_cells[name]
        for key in set(base_shapes) | set(new_shapes):
            before = base_shapes.get(key, [])
            after = new_shapes.get(key, [])
            if before == after:
                continue
            removed, added = difference(before, after)
            examples = [("only in the base", record) for record in removed[:SHOWN_SHAPES]]
            examples += [("only in the new", record) for record in added[:SHOWN_SHAPES]]
            mark(key, name, f"{len(removed)} shapes only in the base, {len(added)} only in the new", examples)

        if count % max(1, len(common) // 4) == 0:
            say(f"compared {count}/{len(common)} common cells")
        if base_instances == new_instances:
            continue
        removed, added = difference(base_instances, new_instances)
        moved = collections.defaultdict(lambda: [0, 0, []])
        for column, records in ((0, removed), (1, added)):
            for record in records:
                entry = moved[record[0]]
                entry[column] += 1
                if len(entry[2]) < SHOWN_SHAPES:
                    entry[2].append((("only in the base", "only in the new")[column], record))
        for child, (gone, came, examples) in sorted(moved.items()):
            keys = set()
            if gone:
                keys |= tree_layers(base_cells, child, base_memo) if child in base_cells else set()
            if came:
                keys |= tree_layers(new_cells, child, new_memo) if child in new_cells else set()
            for key in keys:
                mark(key, name, f"instances of {child}: {gone} only in the base, {came} only in the new", examples)
        say(f"compared {count}/{len(common)} common cells, {name} has {len(removed)} instances only in the base "
            f"and {len(added)} only in the new")
    say(f"compared {len(common)} common cells")


def shape_counts(cells):
    counts = collections.Counter()
    for shapes, _, _ in cells.values():
        for key, records in shapes.items():
            counts[key] += len(records)
    return counts


def main():
    parser = argparse.ArgumentParser(
        description="Compare two layouts cell by cell and list the masks that differ.",
        epilog="An allow entry names a mask (M1, M1.pin), a whole layer with every datatype (M1), or numbers (235/0).")
    parser.add_argument("--base", required=True, help="the released GDS")
    parser.add_argument("--new", required=True, help="the changed GDS")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--allow", required=True, help="comma-separated masks that the change may touch")
    parser.add_argument("--out", required=True, help="table of masks")
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES, help="the kit's layer properties (.lyp)")
    parser.add_argument("--threads", type=int, choices=(1, 2), default=2, help="layouts read side by side")
    args = parser.parse_args()

    start = time.time()
    try:
        lines, failed = run(args)
    except Unusable as error:
        lines, failed = [f"masks: ERROR, {error}"], None
    except Exception as error:
        lines, failed = [f"masks: ERROR, the comparison stopped: {error!r}"], None

    # Write the table, or the error alone so that no stale table is left
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"masks: ERROR, cannot write {args.out}: {error}")
        sys.exit(2)
    print(lines[-1])
    say(f"done in {time.time() - start:.1f} s, table in {args.out}")
    sys.exit(2 if failed is None else 1 if failed else 0)


def run(args):
    names = layer_names(args.layer_properties)
    say(f"{len(names)} named layers in {args.layer_properties}")

    # Read the allow list
    known = {mask for mask, _ in names.values()} | {layer for _, layer in names.values()}
    allowed = [entry.strip() for entry in args.allow.split(",") if entry.strip()]
    unknown = [entry for entry in allowed if entry not in known and not re.fullmatch(r"\d+/\d+", entry)]
    if unknown:
        raise Unusable(f"no such mask in the allow list: {', '.join(unknown)}")
    say(f"allowed to change: {', '.join(allowed) if allowed else 'nothing'}")

    # Describe both layouts, side by side when two threads are given
    inputs = (("base", args.base), ("new", args.new))
    for label, path in inputs:
        if not os.path.isfile(path):
            raise Unusable(f"{label}: no file {path}")
    if args.threads == 2:
        context = multiprocessing.get_context("fork")
        with concurrent.futures.ProcessPoolExecutor(max_workers=2, mp_context=context) as pool:
            futures = [pool.submit(describe, path, args.top, label) for label, path in inputs]
            base, new = (future.result() for future in futures)
    else:
        base, new = (describe(path, args.top, label) for label, path in inputs)
    if base["dbu"] != new["dbu"]:
        raise Unusable(f"the database units differ: base {base['dbu']}, new {new['dbu']}")
    base_counts = shape_counts(base["cells"])
    new_counts = shape_counts(new["cells"])
    for label, counts, side in (("base", base_counts, base), ("new", new_counts, new)):
        if not counts:
            raise Unusable(f"{label}: {args.top} holds no shapes")
        if side["others"]:
            say(f"{label}: note: cells outside {args.top} are not compared: {', '.join(side['others'][:5])}")

    changes = collections.defaultdict(dict)
    compare(base, new, changes)

    # Name every layer found
    rows = []
    for key in sorted(set(base_counts) | set(new_counts) | set(changes)):
        number = f"{key[0]}/{key[1]}"
        mask, layer = names.get(key, (number, number))
        rows.append((mask, number, key, allows(allowed, mask, layer, number)))

    # Table of masks
    lines = [f"base {args.base}", f"new  {args.new}", f"top  {args.top}",
             f"allowed to change: {', '.join(allowed) if allowed else 'nothing'}", "",
             f"{'mask':<14} {'layer':<8} {'state':<8} {'base':>9} {'new':>9} {'cells':>6}  where",
             "-" * 78]
    for mask, number, key, permitted in rows:
        cells = changes.get(key, {})
        state = "changed" if cells else "same"
        where = ", ".join(list(cells)[:SHOWN_CELLS]) + (f" and {len(cells) - SHOWN_CELLS} more"
                                                        if len(cells) > SHOWN_CELLS else "")
        lines.append(f"{mask:<14} {number:<8} {state:<8} {base_counts[key]:>9} {new_counts[key]:>9} "
                     f"{len(cells):>6}  {where}".rstrip())
    lines += ["", "Shapes are counted as each cell holds them, not flattened."]
    for line in lines:
        print(line)

    # Changes outside the allow list, with the first cell and records of each
    outside = [(mask, number, key) for mask, number, key, permitted in rows if changes.get(key) and not permitted]
    if outside:
        lines += ["", "Changed outside the allow list:"]
    for mask, number, key in outside:
        cells = changes[key]
        cell = next(iter(cells))
        note, examples = cells[cell][0]
        summary = f"{mask} ({number}) in {plural(len(cells), 'cell')}, first {cell}: {note}"
        lines.append(f"  {summary}")
        say(summary)
        for side in ("only in the base", "only in the new"):
            for record in [record for where, record in examples if where == side][:1]:
                say(f"  {side}: {readable(record, base['dbu'])}")

    changed = [f"{mask} ({number})" for mask, number, key, permitted in rows if changes.get(key)]
    if outside:
        lines.append(f"masks: FAIL, changed outside the allow list: "
                     f"{', '.join(f'{mask} ({number})' for mask, number, _ in outside)}")
    elif changed:
        lines.append(f"masks: PASS, {len(changed)} of {len(rows)} masks changed, every one allowed: "
                     f"{', '.join(changed)}")
    else:
        lines.append(f"masks: PASS, every one of {len(rows)} masks is the same")
    return lines, bool(outside)


if __name__ == "__main__":
    main()
