#!/usr/bin/env python3
"""Clock-to-output of a partition's timing views, corner against corner.

Reads the slow, typical and fast Liberty views of one partition and, for
every output arc that a rising clock edge launches, the first entry of its
cell_rise table. It prints the smallest and largest of these at each corner
and fails unless every arc is faster at TT than at SS and faster at FF than
at TT, which a fast view written with the slow libraries loaded breaks.

    view_corners.py SS.lib TT.lib FF.lib
"""
import re
import sys


def launch_delays(path):
    """(pin, related pin, index) -> first cell_rise value of rising_edge arcs"""
    text = open(path).read()
    delays = {}
    for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        name = pin.group(1)
        end = text.find('\n    pin', pin.end())
        body = text[pin.end():end if end > 0 else len(text)]
        for count, arc in enumerate(re.finditer(r'timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n', body, re.S)):
            block = arc.group(1)
            if not re.search(r'timing_type\s*:\s*rising_edge\s*;', block):
                continue
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', block)
            rise = re.search(r'cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*"([^"]*)"', block, re.S)
            if not related or not rise:
                sys.exit(f'view_corners: FAIL, an arc of {name} in {path} has no related pin or cell_rise')
            delays[(name, related.group(1), count)] = float(rise.group(1).split(',')[0])
    return delays


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    corners = dict(zip(('SS', 'TT', 'FF'), (launch_delays(path) for path in sys.argv[1:])))
    keys = set(corners['SS'])
    if not keys:
        sys.exit('view_corners: FAIL, no rising-edge output arc in the slow view')
    for corner, delays in corners.items():
        if set(delays) != keys:
            sys.exit(f'view_corners: FAIL, the {corner} view has other arcs than the SS view')
        values = sorted(delays.values())
        print(f'{corner}: {len(values)} arcs, clock-to-output {values[0]:.2f} to {values[-1]:.2f} ps')
    wrong = [key for key in keys
             if not corners['FF'][key] < corners['TT'][key] < corners['SS'][key]]
    for key in sorted(wrong)[:5]:
        print('  not ordered SS > TT > FF: %s from %s: %s' % (key[0], key[1], ', '.join(
            f'{corner} {corners[corner][key]:.2f}' for corner in corners)))
    if wrong:
        sys.exit(f'view_corners: FAIL, {len(wrong)} of {len(keys)} arcs')
    print(f'view_corners: PASS, every one of {len(keys)} arcs is faster at TT than at SS and at FF than at TT')


if __name__ == '__main__':
    main()
