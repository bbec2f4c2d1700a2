#!/usr/bin/env python3
"""Top abstract for the chip: the M7 obstruction opened over the reserved track groups, and every
obstruction kept inside the die's outline."""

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


def overlap_layer(path):
    """The technology's overlap layer, or the customary name where it declares none."""
    text = re.sub(r"#[^\n]*", "", "\n".join(read_lines(path)))
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+OVERLAP\s*;", body, re.M):
            return name, True
    return "OVERLAP", False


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


def inside(slabs, box):
    x1, y1, x2, y2 = box
    if x1 < slabs[0][0] or x2 > slabs[-1][1]:
        return False
    return all(any(bottom <= y1 and y2 <= top for bottom, top in intervals)
               for left, right, intervals in slabs if left < x2 and right > x1)


def clip(slabs, box):
    """The parts of a rectangle inside the outline, joined across slabs where they line up."""
    x1, y1, x2, y2 = box
    pieces = []
    for left, right, intervals in slabs:
        if not (left < x2 and right > x1):
            continue
        for bottom, top in intervals:
            if bottom < y2 and top > y1:
                piece = [max(x1, left), max(y1, bottom), min(x2, right), min(y2, top)]
                joined = next((other for other in pieces if other[2] == piece[0] and
                               (other[1], other[3]) == (piece[1], piece[3])), None)
                if joined:
                    joined[2] = piece[2]
                else:
                    pieces.append(piece)
    return [tuple(piece) for piece in pieces]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--group", required=True, type=int, help="adjacent reserved tracks in a group")
    parser.add_argument("--period", required=True, type=int, help="tracks from one group to the next")
    parser.add_argument("--free", nargs="*", default=[],
                        help="layers that the block draws nothing on, left free for the chip")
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
    slabs = die_slabs(points)
    overlap, declared = overlap_layer(arguments.tech)

    def rectangle(line, where):
        match = re.fullmatch(r"(\s*RECT\s+(?:MASK\s+\d+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
        if not match:
            fail(f"{arguments.lef}: '{line.strip()}' {where} is not a plain rectangle")
        try:
            values = [float(value) * dbu for value in match.group(2, 3, 4, 5)]
        except ValueError:
            fail(f"{arguments.lef}: '{line.strip()}' {where} is not a plain rectangle")
        if any(abs(value - round(value)) > 1e-6 for value in values):
            fail(f"{arguments.lef}: '{line.strip()}' {where} is off the {1 / dbu} um grid")
        x1, y1, x2, y2 = (round(value) for value in values)
        return match.group(1), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    # pins stay as written, so they must already lie inside the outline
    for index in range(macros[0], start):
        words = lines[index].split() or [""]
        if words[0] in ("POLYGON", "VIA"):
            fail(f"{arguments.lef}: '{lines[index].strip()}' in a pin is not read")
        if words[0] == "RECT":
            _, box = rectangle(lines[index], "in a pin")
            if not inside(slabs, box):
                fail(f"{arguments.lef}: pin shape '{lines[index].strip()}' reaches outside the die")

    digits = len(str(dbu)) - 1

    def microns(value):
        return f"{value / dbu:.{digits}f}".rstrip("0").rstrip(".") or "0"

    # OBS: the layer rewritten, other layers clipped to the outline, any
    # overlap shapes dropped for our own
    keep = []
    layer_line = None
    current = None
    layer_at = None
    empty = set()
    clipped = set()
    for index in range(start + 1, end):
        line = lines[index]
        words = line.split() or [""]
        if words[0] == "LAYER":
            current = words[1]
            if current in arguments.free:
                continue
            if current == layer and layer_line is None:
                layer_line = len(keep)
                keep.append(None)
            elif current not in (layer, overlap):
                layer_at = len(keep)
                empty.add(layer_at)
                keep.append(line)
        elif current == layer:
            if words[0] not in ("RECT", "") or words[-1] not in (";", ""):
                fail(f"{arguments.lef}: '{line.strip()}' in the {layer} obstruction")
        elif current == overlap or current in arguments.free:
            continue
        elif words == [""]:
            keep.append(line)
        elif current is None or words[0] != "RECT":
            fail(f"{arguments.lef}: '{line.strip()}' in the obstruction is not read")
        else:
            prefix, box = rectangle(line, f"on {current}")
            pieces = clip(slabs, box)
            if pieces == [box]:
                keep.append(line)
            else:
                clipped.add(current)
                keep += [prefix + " ".join(microns(value) for value in piece) + " ;" for piece in pieces]
            if pieces:
                empty.discard(layer_at)
    if layer_line is None:
        fail(f"{arguments.lef}: {name} has no {layer} obstruction to rewrite")

    # Each rectangle carries the design-rule width of one wire. Without it the
    # chip's router takes the strips as wide metal, which on M7 needs 0.072 um,
    # more than the one-wire margin beside each group, and it keeps off the outer
    # tracks of every group. The top's own metal beside the groups is single-width
    # wires, and its straps stand further off, as the abstract check confirms.
    block = [f"    LAYER {layer} DESIGNRULEWIDTH {microns(width)} ;"]
    block += [f"     RECT  {' '.join(microns(value) for value in box)} ;" for box in boxes]
    keep = [line for position, line in enumerate(keep) if position not in empty]
    layer_line = keep.index(None)
    keep[layer_line:layer_line + 1] = block

    # The overlap shapes go last. A reader whose technology has no overlap
    # layer (the kit's own LEF leaves it commented out) drops everything after
    # it in OBS, and OpenROAD does so with only a warning.
    outline = clip(slabs, (slabs[0][0], min(y for _, _, spans in slabs for y, _ in spans),
                           slabs[-1][1], max(y for _, _, spans in slabs for _, y in spans)))
    keep.append(f"    LAYER {overlap} ;")
    keep += [f"     RECT  {' '.join(microns(value) for value in box)} ;" for box in outline]

    text = [f"# {layer} obstruction rewritten by flow/top/abstract_tracks.py to open the reserved track groups, "
            f"and every obstruction clipped to the die"]
    text += lines[:start + 1] + keep + lines[end:]
    content = "\n".join(text) + "\n"
    if not (os.path.isfile(arguments.out) and open(arguments.out).read() == content):
        with open(arguments.out + ".new", "w") as stream:
            stream.write(content)
        os.replace(arguments.out + ".new", arguments.out)
    print(f"{name}: {layer} obstruction of {len(boxes)} rectangles, open over {len(openings)} groups of "
          f"{arguments.group} tracks ({microns(openings[0][1] - openings[0][0])} um each): {arguments.out}")
    print(f"{name}: obstructions clipped to the die on {', '.join(sorted(clipped)) or 'no layer'}; "
          f"outline of {len(outline)} rectangles on {overlap}" +
          ("" if declared else ", which the technology LEF does not declare"))


if __name__ == "__main__":
    main()
