#!/usr/bin/env python3
"""Top abstract for the chip: the M7 obstruction opened over the reserved track groups."""

import argparse
import os
import re
import sys


def fail(text):
    sys.exit(f"abstract_tracks: {text}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} cannot be read")
    with open(path) as stream:
        return stream.read().splitlines()


def layer_rules(path, layer):
    text = "\n".join(read_lines(path))
    block = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", text, re.M | re.S)
    if not block:
        fail(f"{path}: no layer {layer}")
    body = re.sub(r'"[^"]*"|#[^\n]*', "", block.group(1))
    rules = {}
    for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
        match = re.search(rf"^\s*{key}\s+(\S+)\s*;", body, re.M)
        if match:
            rules[key] = match.group(1)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
    if table:
        # the row for a single-width wire, at the longest parallel run
        rows = re.findall(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(1))
        width = float(rules.get("WIDTH", 0))
        rules["SPACING"] = [spacings.split()[-1] for row_width, spacings in rows if width > float(row_width)][-1]
    if set(rules) != {"DIRECTION", "PITCH", "WIDTH", "SPACING"}:
        fail(f"{path}: layer {layer} lacks {sorted({'DIRECTION', 'PITCH', 'WIDTH', 'SPACING'} - set(rules))}")
    if rules["DIRECTION"] != "VERTICAL":
        fail(f"{path}: layer {layer} is {rules['DIRECTION']}; the groups are columns of vertical tracks")
    return {key: value if key == "DIRECTION" else float(value) for key, value in rules.items()}


def def_header(path, layer):
    """Units, outline and the layer's vertical tracks, from the statements ahead of the components."""
    if not os.path.isfile(path):
        fail(f"{path} cannot be read")
    header = []
    with open(path) as stream:
        for line in stream:
            if re.match(r"\s*(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\b", line):
                break
            header.append(line)
    text = "".join(header)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA([^;]*);", text)
    tracks = [match for match in re.finditer(r"TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)([^;]*);", text)
              if layer in match.group(4).split()]
    if not (units and die and len(tracks) == 1):
        fail(f"{path}: needs UNITS, DIEAREA and one TRACKS X statement for {layer}")
    values = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    points = list(zip(values[0::2], values[1::2]))
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    origin, count, step = (int(tracks[0].group(index)) for index in (1, 2, 3))
    return int(units.group(1)), points, origin, count, step


def die_slabs(points):
    """Vertical slabs of the rectilinear outline, each with its inside y intervals."""
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa != xb and ya != yb:
            fail("the outline is not rectilinear")
        if ya == yb:
            edges.append((ya, min(xa, xb), max(xa, xb)))
    xs = sorted({x for x, _ in points})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        ys = sorted(y for y, xa, xb in edges if xa < (left + right) / 2 < xb)
        slabs.append((left, right, list(zip(ys[0::2], ys[1::2]))))
    return slabs


def obstruction(slabs, openings):
    """Rectangles that fill the outline outside the openings."""
    cuts = sorted({x for left, right, _ in slabs for x in (left, right)} |
                  {x for opening in openings for x in opening if slabs[0][0] < x < slabs[-1][1]})
    boxes = []
    last = {}
    for left, right in zip(cuts, cuts[1:]):
        middle = (left + right) / 2
        if any(start < middle < end for start, end in openings):
            continue
        for slab_left, slab_right, intervals in slabs:
            if slab_left < middle < slab_right:
                for bottom, top in intervals:
                    box = last.get((bottom, top))
                    if box and box[2] == left:
                        box[2] = right
                    else:
                        box = [left, bottom, right, top]
                        boxes.append(box)
                        last[(bottom, top)] = box
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--group", required=True, type=int, help="adjacent reserved tracks in a group")
    parser.add_argument("--period", required=True, type=int, help="tracks from one group to the next")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    layer = arguments.layer

    rules = layer_rules(arguments.tech, layer)
    dbu, points, origin, count, step = def_header(arguments.def_file, layer)
    width = round(rules["WIDTH"] * dbu)
    spacing = round(rules["SPACING"] * dbu)
    if step != round(rules["PITCH"] * dbu):
        fail(f"{layer} track step {step} in the DEF against pitch {rules['PITCH']} um in the technology")
    if not 0 < arguments.group < arguments.period:
        fail(f"a group of {arguments.group} in every {arguments.period} tracks")
    if width + spacing > step:
        fail(f"{layer} wire and spacing ({width + spacing}) exceed the pitch ({step})")

    # openings: the group's wires and their spacing on both sides
    openings = []
    for first in range(0, count - arguments.group + 1, arguments.period):
        left = origin + first * step - width / 2 - spacing
        right = origin + (first + arguments.group - 1) * step + width / 2 + spacing
        openings.append((left, right))
    boxes = obstruction(die_slabs(points), openings)

    lines = read_lines(arguments.lef)
    macros = [index for index, line in enumerate(lines) if re.match(r"\s*MACRO\s", line)]
    if len(macros) != 1:
        fail(f"{arguments.lef}: {len(macros)} macros, one expected")
    name = lines[macros[0]].split()[1]
    try:
        start = next(index for index in range(macros[0], len(lines)) if lines[index].strip() == "OBS")
        end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    except StopIteration:
        fail(f"{arguments.lef}: {name} has no OBS section")

    # the layer's statements in OBS, which must be plain rectangles
    keep = []
    layer_line = None
    current = None
    for index in range(start + 1, end):
        words = lines[index].split() or [""]
        if words[0] == "LAYER":
            current = words[1]
            if current == layer and layer_line is None:
                layer_line = len(keep)
                keep.append(None)
        if current != layer:
            keep.append(lines[index])
        elif words[0] not in ("LAYER", "RECT", "") or words[-1] not in (";", ""):
            fail(f"{arguments.lef}: '{lines[index].strip()}' in the {layer} obstruction")
    if layer_line is None:
        fail(f"{arguments.lef}: {name} has no {layer} obstruction to rewrite")

    # Each rectangle carries the design-rule width of one wire. Without it the
    # chip's router takes the strips as wide metal, which on M7 needs 0.072 um,
    # more than the one-wire margin beside each group, and it keeps off the outer
    # tracks of every group. The top's own metal beside the groups is single-width
    # wires, and its straps stand further off, as the abstract check confirms.
    digits = len(str(dbu)) - 1

    def microns(value):
        return f"{value / dbu:.{digits}f}".rstrip("0").rstrip(".") or "0"

    block = [f"    LAYER {layer} DESIGNRULEWIDTH {microns(width)} ;"]
    block += [f"     RECT  {' '.join(microns(value) for value in box)} ;" for box in boxes]
    keep[layer_line:layer_line + 1] = block

    text = [f"# {layer} obstruction rewritten by flow/top/abstract_tracks.py to open the reserved track groups"]
    text += lines[:start + 1] + keep + lines[end:]
    content = "\n".join(text) + "\n"
    if not (os.path.isfile(arguments.out) and open(arguments.out).read() == content):
        with open(arguments.out + ".new", "w") as stream:
            stream.write(content)
        os.replace(arguments.out + ".new", arguments.out)
    print(f"{name}: {layer} obstruction of {len(boxes)} rectangles, open over {len(openings)} groups of "
          f"{arguments.group} tracks ({microns(openings[0][1] - openings[0][0])} um each): {arguments.out}")


if __name__ == "__main__":
    main()
