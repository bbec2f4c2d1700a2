#!/usr/bin/env python3
"""Overflow of a global route against the columns of vertical supply straps.

Reads the router's congestion report and a DEF with the power grid, and
counts how much of the overflow on horizontal gcell edges lies in a gcell
column that holds a strap of the given layer, against the share of such
columns. Prints one line per overflowing column and a summary.

usage: overflow_columns.py CONGESTION_RPT DEF [LAYER] [YMAX_UM]
"""
import re
import sys


def read_overflow(path):
    text = open(path).read()
    pattern = re.compile(
        r'violation type: (\w+) congestion.*?capacity:\d+ usage:\d+ '
        r'congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)',
        re.S)
    entries = []
    for kind, over, x0, y0, x1, y1 in pattern.findall(text):
        entries.append((kind, int(over), float(x0), float(y0), float(x1), float(y1)))
    blocks = text.count('violation type:')
    if blocks != len(entries):
        sys.exit(f'error: {path}: read {len(entries)} of {blocks} entries')
    return entries


def read_straps(path, layer):
    units = None
    straps = []
    in_special = False
    for line in open(path):
        if units is None:
            m = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if m:
                units = int(m.group(1))
        if line.startswith('SPECIALNETS'):
            in_special = True
            continue
        if line.startswith('END SPECIALNETS'):
            break
        if not in_special or 'STRIPE' not in line:
            continue
        m = re.search(r'(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)', line)
        if not m or m.group(1) != layer:
            continue
        x0, y0 = int(m.group(3)), int(m.group(4))
        x1 = x0 if m.group(5) == '*' else int(m.group(5))
        y1 = y0 if m.group(6) == '*' else int(m.group(6))
        if x0 != x1:
            continue
        straps.append((x0, min(y0, y1), max(y0, y1), int(m.group(2))))
    if units is None:
        sys.exit(f'error: {path}: no UNITS line')
    if not straps:
        sys.exit(f'error: {path}: no vertical {layer} stripe')
    return [(x / units, ya / units, yb / units, w / units) for x, ya, yb, w in straps]


def holds_strap(straps, x0, x1, ylo, yhi):
    """x positions of the straps that reach into the column x0..x1 between ylo and yhi."""
    return sorted({x for x, ya, yb, w in straps
                   if x0 - w / 2 < x < x1 + w / 2 and ya < yhi and yb > ylo})


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    entries = read_overflow(sys.argv[1])
    layer = sys.argv[3] if len(sys.argv) > 3 else 'M5'
    ymax = float(sys.argv[4]) if len(sys.argv) > 4 else None
    straps = read_straps(sys.argv[2], layer)
    horizontal = [e for e in entries if e[0] == 'Horizontal' and (ymax is None or e[3] < ymax)]
    if not horizontal:
        print('no horizontal overflow')
        return
    columns = {}
    for kind, over, x0, y0, x1, y1 in horizontal:
        columns.setdefault((x0, x1), []).append((over, y0, y1))
    in_strap = 0
    total = 0
    print(f'{"column (um)":>20} {"tracks":>6} {"edges":>5}  {layer} straps in the column')
    for (x0, x1), cells in sorted(columns.items()):
        held = holds_strap(straps, x0, x1, min(c[1] for c in cells), max(c[2] for c in cells))
        tracks = sum(c[0] for c in cells)
        total += tracks
        if held:
            in_strap += tracks
        print(f'{x0:9.2f} to {x1:7.2f} {tracks:6d} {len(cells):5d}  '
              + (' '.join(f'{x:.3f}' for x in held) or '-'))
    # share of all gcell columns over the same span and height that hold a strap
    width = next(iter(columns))[1] - next(iter(columns))[0]
    first = min(c[0] for c in columns)
    last = max(c[1] for c in columns)
    ylo = min(e[3] for e in horizontal)
    yhi = max(e[5] for e in horizontal)
    span = round((last - first) / width)
    holding = sum(1 for i in range(span)
                  if holds_strap(straps, first + i * width, first + (i + 1) * width, ylo, yhi))
    print(f'horizontal overflow: {total} tracks in {len(columns)} gcell columns; '
          f'{in_strap} tracks ({100.0 * in_strap / total:.0f}%) in columns that hold a {layer} strap')
    print(f'from x = {first:.2f} to {last:.2f} um, {holding} of {span} gcell columns '
          f'({100.0 * holding / span:.0f}%) hold a {layer} strap; gcell width {width:.2f} um')


if __name__ == '__main__':
    main()
