#!/usr/bin/env python3
"""Which of a die's DRC windows a set of sign-off runs checked.

Sign-off's DRC at a large level runs the deck on a sample of the die's
windows of 10 um, one clipped GDS a window (drc/windowN.gds in the run's
folder), and another --seed draws another sample. This script reads the
clipped GDS of each run given and names each window by the bounding box
of its M1 shapes, which is the same for one window in every run of one GDS.
It prints how many distinct windows the runs checked together, against the
die's window count that the runs' reports give, with each run's drc status,
and stops unless every run read the same GDS files. It judges nothing about
the layout itself.

    drc_windows.py RUN_FOLDER...

Run it with the Python that has KLayout's module.
"""
import glob
import json
import os
import re
import sys

import klayout.db as db

M1 = (21, 0)  # the platform's GDS layer of M1


def window_places(run):
    places = set()
    files = glob.glob(os.path.join(run, 'drc', 'window*.gds'))
    if not files:
        sys.exit(f'drc_windows: {run} has no drc/window*.gds')
    for path in files:
        layout = db.Layout()
        layout.read(path)
        layer = layout.find_layer(*M1)
        if layer is None:
            sys.exit(f'drc_windows: {path} has no M1 layer')
        # A window's clipped layout is the same in every run of the same
        # GDS, so the bounding box of its M1 shapes names it
        box = db.Region(layout.top_cell().begin_shapes_rec(layer)).bbox()
        if box.empty():
            sys.exit(f'drc_windows: {path} has no M1 shape')
        places.add((box.left, box.bottom, box.right, box.top))
    return places, len(files)


def drc_report(run):
    """status of the run's drc check, the die's window count and the GDS read"""
    report = json.load(open(os.path.join(run, 'report.json')))
    gds = {name: digest for name, digest in report['inputs'].items() if name.endswith('.gds')}
    if not gds:
        sys.exit(f'drc_windows: the report of {run} names no GDS')
    checks = report['checks']
    if 'drc' not in checks:
        sys.exit(f'drc_windows: {run} has no drc check in its report')
    drc = checks['drc']
    counts = [re.search(r'ran on (\d+) of the die.s (\d+) windows', note) for note in drc.get('notes', [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        sys.exit(f'drc_windows: the drc check of {run} gives no window count')
    return drc['status'], int(counts[0].group(1)), int(counts[0].group(2)), gds


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    union = set()
    totals = set()
    first_gds = None
    for run in sys.argv[1:]:
        status, ran, total, gds = drc_report(run)
        if first_gds is None:
            first_gds = gds
        elif gds != first_gds:
            sys.exit(f'drc_windows: {run} read other GDS files than {sys.argv[1]}')
        places, count = window_places(run)
        if count != ran or len(places) != count:
            sys.exit(f'drc_windows: {run} reports {ran} windows, has {count} files at {len(places)} places')
        totals.add(total)
        new = len(places - union)
        union |= places
        print(f'{run}: drc {status}, {count} windows, {new} not in the runs before it')
    if len(totals) != 1:
        sys.exit(f'drc_windows: the runs give different window counts {sorted(totals)}')
    total = totals.pop()
    print(f'together: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)')


if __name__ == '__main__':
    main()
