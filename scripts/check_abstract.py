#!/usr/bin/env python3
"""Reserved track groups of a block's abstract, against its routed DEF."""

import argparse
import os
import re
import sys

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')
DEF_TOKEN = re.compile(r'"[^"]*"|[^\s"]+')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


failures = 0


def report(passed, rule, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {rule}: {text}")
    if not passed:
        failures += 1


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} cannot be read")
    with open(path) as stream:
        return stream.read()


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise InputError(f"{where}: '{token}' is not a number") from None


# LEF

def lef_tokens(text):
    return [token for token in LEF_TOKEN.findall(text) if not token.startswith("#")]


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def block_end(tokens, start, name, where):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise InputError(f"{where}: no END {name}")


def lef_blocks(tokens, where):
    """Top-level blocks of a LEF file as (kind, name, body tokens)."""
    named = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
    keyword_ended = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in named and index + 1 < len(tokens):
            end = block_end(tokens, index + 2, tokens[index + 1], where)
            yield word, tokens[index + 1], tokens[index + 2:end]
            index = end + 2
        elif word in keyword_ended:
            end = block_end(tokens, index + 1, word, where)
            yield word, word, tokens[index + 1:end]
            index = end + 2
        elif word == "END":
            index += 2
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1


def read_tech(path, layer_name):
    tokens = lef_tokens(read_text(path))
    tech = {"vias": {}, "layer": None, "routing": set(), "overlap": None}
    for kind, name, body in lef_blocks(tokens, path):
        if kind == "LAYER":
            if ["TYPE", "ROUTING"] in statements(body):
                tech["routing"].add(name)
            if ["TYPE", "OVERLAP"] in statements(body):
                tech["overlap"] = name
            if name == layer_name:
                tech["layer"] = layer_rules(body, f"{path}: layer {name}")
        elif kind == "VIA":
            tech["vias"][name] = lef_via(body, f"{path}: via {name}")
    if tech["layer"] is None:
        raise InputError(f"{path}: no layer {layer_name}")
    return tech


def layer_rules(body, where):
    rules = {"spacing_table": None, "spacing": None}
    for statement in statements(body):
        word = statement[0]
        if word == "DIRECTION":
            rules["direction"] = statement[1]
        elif word == "PITCH":
            rules["pitch"] = number(statement[1], where)
        elif word == "WIDTH" and len(statement) == 2:
            rules["width"] = number(statement[1], where)
        elif word == "SPACING" and len(statement) == 2:
            rules["spacing"] = number(statement[1], where)
        elif word == "SPACINGTABLE":
            if statement[1] != "PARALLELRUNLENGTH":
                raise InputError(f"{where}: spacing table {statement[1]} not read")
            rows = []
            for index, token in enumerate(statement):
                if token == "WIDTH":
                    rows.append(index)
            columns = rows[0] - 2
            table = []
            for index in rows:
                values = [number(value, where) for value in statement[index + 1:index + 2 + columns]]
                table.append((values[0], values[-1]))
            rules["spacing_table"] = table
    for key in ("direction", "pitch", "width"):
        if key not in rules:
            raise InputError(f"{where}: no {key}")
    if rules["spacing"] is None and rules["spacing_table"] is None:
        raise InputError(f"{where}: no spacing")
    return rules


def lef_via(body, where):
    """A via's rectangles by layer, or None for a via given by rule or polygon."""
    shapes = []
    layer = None
    for statement in statements(body):
        word = statement[0]
        if word == "LAYER":
            layer = statement[1]
        elif word == "RECT":
            shapes.append((layer, [number(value, where) for value in statement[-4:]]))
        elif word in ("VIARULE", "POLYGON"):
            return None
    return shapes


def geometry(tokens, index, layer_name, where):
    """Shapes from a PORT or OBS body, up to its END: those on one layer with their
    options, every rectangle with its layer, and the order of the layers."""
    shapes = []
    every = []
    layers = []
    issues = []
    current = None
    options = {}
    while index < len(tokens) and tokens[index] != "END":
        end = index
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        statement = tokens[index:end]
        word = statement[0]
        if word == "LAYER":
            current = statement[1]
            layers.append(current)
            options = {}
            for position in range(2, len(statement) - 1):
                if statement[position] in ("SPACING", "DESIGNRULEWIDTH"):
                    options[statement[position]] = number(statement[position + 1], where)
        elif word == "RECT" and current is not None:
            values = statement[3:] if statement[1] == "MASK" else statement[1:]
            if len(values) != 4:
                issues.append(f"{where}: RECT {' '.join(statement[1:])} not read")
            else:
                x1, y1, x2, y2 = (number(value, where) for value in values)
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                every.append((current, box))
                if current == layer_name:
                    shapes.append({"box": box, "drw": options.get("DESIGNRULEWIDTH"),
                                   "min_spacing": options.get("SPACING")})
        elif word not in ("WIDTH", "CLASS"):
            issues.append(f"{where}: {' '.join(statement)} on {current} not read")
        index = end + 1
    if index >= len(tokens):
        raise InputError(f"{where}: no END")
    return shapes, every, layers, issues, index + 1


def read_abstract(path, layer_name, macro_name):
    tokens = lef_tokens(read_text(path))
    macros = [(name, body) for kind, name, body in lef_blocks(tokens, path) if kind == "MACRO"]
    if macro_name:
        macros = [(name, body) for name, body in macros if name == macro_name]
    if len(macros) != 1:
        raise InputError(f"{path}: {len(macros)} macros named {macro_name or 'in the file'}, one expected")
    name, body = macros[0]
    where = f"{path}: {name}"
    abstract = {"name": name, "obs": [], "pins": [], "issues": [], "obs_layers": [], "shapes": [],
                "origin": (0.0, 0.0)}
    index = 0
    while index < len(body):
        word = body[index]
        if word == "PIN":
            pin = body[index + 1]
            end = block_end(body, index + 2, pin, where)
            position = index + 2
            while position < end:
                if body[position] == "PORT":
                    shapes, every, _, issues, position = geometry(body, position + 1, layer_name,
                                                                  f"{where}: pin {pin}")
                    abstract["pins"] += [dict(shape, pin=pin) for shape in shapes]
                    abstract["shapes"] += [(layer, box, f"pin {pin}") for layer, box in every]
                    abstract["issues"] += issues
                else:
                    while position < end and body[position] != ";":
                        position += 1
                    position += 1
            index = end + 2
        elif word == "OBS":
            shapes, every, layers, issues, index = geometry(body, index + 1, layer_name, f"{where}: OBS")
            abstract["obs"] += shapes
            abstract["shapes"] += [(layer, box, "obstruction") for layer, box in every]
            abstract["obs_layers"] += layers
            abstract["issues"] += issues
        elif word == "DENSITY":
            index = body.index("END", index) + 1
        else:
            end = index
            while end < len(body) and body[end] != ";":
                end += 1
            statement = body[index:end]
            if word == "SIZE":
                abstract["size"] = (number(statement[1], where), number(statement[3], where))
            elif word == "ORIGIN":
                abstract["origin"] = (number(statement[1], where), number(statement[2], where))
            index = end + 1
    if "size" not in abstract:
        raise InputError(f"{where}: no SIZE")
    return abstract


# DEF

def section(text, name):
    start = re.search(rf"^[ \t]*{name}[ \t]+\d+[ \t]*;", text, re.M)
    if not start:
        return None
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, start.end())
    if not end:
        raise InputError(f"no END {name}")
    return text[start.end():end.start()]


def read_def(path, layer_name, tech):
    text = read_text(path)
    design = {"shapes": [], "issues": [], "blockages": []}

    units = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS")
    dbu = int(units.group(1))
    design["dbu"] = dbu

    die = re.search(r"^[ \t]*DIEAREA\b([^;]*);", text, re.M)
    if not die:
        raise InputError(f"{path}: no DIEAREA")
    values = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    points = list(zip(values[0::2], values[1::2]))
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    design["die"] = points

    grids = []
    for match in re.finditer(r"^[ \t]*TRACKS[ \t]+([XY])[ \t]+(-?\d+)[ \t]+DO[ \t]+(\d+)[ \t]+STEP[ \t]+(\d+)([^;]*);",
                             text, re.M):
        if layer_name in match.group(5).split():
            grids.append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))))
    design["tracks"] = grids

    # routing blockages on the layer
    blockages = section(text, "BLOCKAGES") or ""
    for statement in blockages.split(";"):
        tokens = DEF_TOKEN.findall(statement)
        if len(tokens) > 2 and tokens[1] == "LAYER" and tokens[2] == layer_name:
            if "POLYGON" in tokens:
                design["issues"].append(f"{path}: blockage polygon on {layer_name} not read")
            for index, token in enumerate(tokens):
                if token == "RECT":
                    x1, y1, x2, y2 = (int(tokens[index + k]) for k in (2, 3, 6, 7))
                    design["blockages"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    # vias: their routing layers and their shapes on the checked layer
    vias = {}
    for name, shapes in tech["vias"].items():
        if shapes is None:
            vias[name] = None
        else:
            vias[name] = {"layers": [layer for layer, _ in shapes if layer in tech["routing"]],
                          "shapes": [tuple(round(value * dbu) for value in box) for layer, box in shapes
                                     if layer == layer_name]}
    for statement in (section(text, "VIAS") or "").split(";"):
        tokens = DEF_TOKEN.findall(statement)
        if len(tokens) >= 2 and tokens[0] == "-":
            vias[tokens[1]] = def_via(tokens, layer_name, tech["routing"])

    rules = {}
    for statement in (section(text, "NONDEFAULTRULES") or "").split(";"):
        tokens = DEF_TOKEN.findall(statement)
        if len(tokens) >= 2 and tokens[0] == "-":
            rule = {}
            for index, token in enumerate(tokens):
                if token == "LAYER" and tokens[index + 1] == layer_name:
                    end = tokens.index("+", index) if "+" in tokens[index:] else len(tokens)
                    for position in range(index + 2, end - 1):
                        if tokens[position] in ("WIDTH", "SPACING"):
                            rule[tokens[position]] = int(tokens[position + 1])
            rules[tokens[1]] = rule

    layer_vias = [name for name, via in vias.items() if via is None or layer_name in via["layers"]]
    context = {"layer": layer_name, "vias": vias, "rules": rules, "width": round(tech["layer"]["width"] * dbu),
               "shapes": design["shapes"], "issues": design["issues"]}
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        body = section(text, name)
        if body is None:
            design["issues"].append(f"{path}: no {name} section")
            continue
        for statement in body.split(";"):
            if layer_name not in statement and not any(via in statement for via in layer_vias):
                continue
            tokens = DEF_TOKEN.findall(statement)
            if len(tokens) >= 2 and tokens[0] == "-":
                net_shapes(tokens, special, context)
    return design


def def_via(tokens, layer_name, routing):
    """A DEF via's routing layers and its shapes on the checked layer, or None if they cannot be read."""
    via = {"layers": [], "shapes": []}
    values = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        values[key] = tokens[index + 2:end]
        if key in ("RECT", "POLYGON") and values[key][0] in routing:
            via["layers"].append(values[key][0])
            if values[key][0] == layer_name:
                if key == "POLYGON":
                    return None
                x1, y1, x2, y2 = (int(values[key][k]) for k in (2, 3, 6, 7))
                via["shapes"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        index = end
    if "VIARULE" not in values:
        return via
    bottom, _, top = values["LAYERS"]
    via["layers"] = [bottom, top]
    if layer_name not in via["layers"]:
        return via
    if "PATTERN" in values:
        return None
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    enclosure = [int(value) for value in values["ENCLOSURE"]]
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    origin = [int(value) for value in values.get("ORIGIN", ["0", "0"])]
    offset = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    which = 0 if layer_name == bottom else 2
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + enclosure[which]
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + enclosure[which + 1]
    centre_x = origin[0] + offset[which]
    centre_y = origin[1] + offset[which + 1]
    via["shapes"].append((centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
    return via


def orient(box, name):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    if name.startswith("F"):
        corners = [(-x, y) for x, y in corners]
    turn = {"N": 0, "W": 1, "S": 2, "E": 3}[name[-1]]
    for _ in range(turn):
        corners = [(-y, x) for x, y in corners]
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def net_shapes(tokens, special, context):
    """Shapes on the checked layer of one net, from its routing."""
    net = tokens[1]
    layer_name = context["layer"]
    shapes = context["shapes"]
    rule = {}
    index = 2
    count = len(tokens)

    def add(box, kind, spacing=0):
        shapes.append({"box": box, "net": net, "kind": kind, "spacing": spacing})

    def place_via(name, at, position, current):
        """Shapes of a via at a point, and the layer that the path goes on with."""
        via = context["vias"].get(name)
        if name not in context["vias"]:
            context["issues"].append(f"{net}: via {name} unknown")
            return position, None
        turn = "N"
        if position < count and tokens[position] in ORIENTS:
            turn = tokens[position]
            position += 1
        repeat = (1, 1, 0, 0)
        if position < count and tokens[position] == "DO":
            repeat = tuple(int(tokens[position + k]) for k in (1, 3, 5, 6))
            position += 7
        if via is None:
            context["issues"].append(f"{net}: via {name} has a shape on {layer_name} that is not read")
            return position, None
        for column in range(repeat[0]):
            for row in range(repeat[1]):
                x = at[0] + column * repeat[2]
                y = at[1] + row * repeat[3]
                for box in via["shapes"]:
                    x1, y1, x2, y2 = orient(box, turn)
                    add((x + x1, y + y1, x + x2, y + y2), f"via {name}")
        others = [layer for layer in via["layers"] if layer != current]
        return position, others[0] if len(others) == 1 else None

    while index < count:
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1] if index + 1 < count else ""
        index += 2
        if keyword == "NONDEFAULTRULE":
            if tokens[index] not in context["rules"]:
                context["issues"].append(f"{net}: rule {tokens[index]} unknown")
            rule = context["rules"].get(tokens[index], {})
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (special and keyword == "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            while index < count:
                layer = tokens[index]
                index += 1
                taper = False
                if special:
                    width = int(tokens[index])
                    index += 1
                    while index + 1 < count and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        if tokens[index + 1] == "STYLE" and layer == layer_name:
                            context["issues"].append(f"{net}: STYLE on {layer} not read")
                        index += 3
                else:
                    if tokens[index] == "TAPER":
                        taper = True
                        index += 1
                    elif tokens[index] == "TAPERRULE":
                        taper = True
                        index += 2
                    if tokens[index] == "STYLE":
                        if layer == layer_name:
                            context["issues"].append(f"{net}: STYLE on {layer} not read")
                        index += 2
                    width = context["width"] if taper else rule.get("WIDTH", context["width"])
                spacing = 0 if special or taper else rule.get("SPACING", 0)
                previous = None
                while index < count and tokens[index] not in ("NEW", "+"):
                    token = tokens[index]
                    if token == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        x = previous[0] if values[0] == "*" else int(values[0])
                        y = previous[1] if values[1] == "*" else int(values[1])
                        extension = int(values[2]) if len(values) > 2 else width / 2
                        point = (x, y, extension)
                        if previous and layer is None:
                            context["issues"].append(f"{net}: path after a via with no single other layer")
                        elif previous and layer == layer_name:
                            (xa, ya, ea), (xb, yb, eb) = sorted([previous, point])
                            if xa == xb:
                                add((xa - width / 2, ya - ea, xa + width / 2, yb + eb), "wire", spacing)
                            elif ya == yb:
                                add((xa - ea, ya - width / 2, xb + eb, ya + width / 2), "wire", spacing)
                            else:
                                context["issues"].append(f"{net}: diagonal wire on {layer} not read")
                        previous = point
                        index = close + 1
                    elif token == "VIRTUAL":
                        close = tokens.index(")", index)
                        values = tokens[index + 2:close]
                        previous = (int(values[0]) if values[0] != "*" else previous[0],
                                    int(values[1]) if values[1] != "*" else previous[1], width / 2)
                        index = close + 1
                    elif token == "MASK":
                        index += 2
                    elif token == "RECT":
                        close = tokens.index(")", index)
                        x1, y1, x2, y2 = (int(value) for value in tokens[index + 2:close])
                        if layer == layer_name:
                            add((previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2), "patch")
                        index = close + 1
                    elif previous is None:
                        context["issues"].append(f"{net}: '{token}' before any point")
                        index += 1
                    else:
                        index, layer = place_via(token, previous, index + 1, layer)
                if index < count and tokens[index] == "NEW":
                    index += 1
                    continue
                break
        elif keyword in ("RECT", "POLYGON") and special:
            layer = tokens[index]
            end = index
            while end < count and tokens[end] != "+":
                end += 1
            if layer == layer_name:
                if keyword == "POLYGON":
                    context["issues"].append(f"{net}: polygon on {layer} not read")
                else:
                    numbers = [int(token) for token in tokens[index:end] if re.fullmatch(r"-?\d+", token)]
                    x1, y1, x2, y2 = numbers[-4:]
                    add((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "rect")
            index = end


# outline

def die_slabs(points, where):
    """Vertical slabs of a rectilinear outline, each with its inside y intervals."""
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa != xb and ya != yb:
            raise InputError(f"{where}: outline is not rectilinear")
        if ya == yb:
            edges.append((ya, min(xa, xb), max(xa, xb)))
    xs = sorted({x for x, _ in points})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        ys = sorted(y for y, xa, xb in edges if xa < middle < xb)
        slabs.append((left, right, list(zip(ys[0::2], ys[1::2]))))
    return slabs


def die_extent(slabs, left, right):
    """y intervals over which the column left..right lies inside the die."""
    if not slabs or left < slabs[0][0] or right > slabs[-1][1]:
        return []
    extent = None
    for slab_left, slab_right, intervals in slabs:
        if slab_left < right and slab_right > left or slab_left == slab_right == left:
            if extent is None:
                extent = intervals
            else:
                extent = [(max(a, c), min(b, d)) for a, b in extent for c, d in intervals if max(a, c) < min(b, d)]
    return extent or []


def inside_die(slabs, box):
    x1, y1, x2, y2 = box
    if x1 < slabs[0][0] or x2 > slabs[-1][1]:
        return False
    for left, right, intervals in slabs:
        if left < x2 and right > x1:
            if not any(a <= y1 and y2 <= b for a, b in intervals):
                return False
    return True


def overlaps_die(slabs, box):
    x1, y1, x2, y2 = box
    return any(left < x2 and right > x1 and any(a < y2 and y1 < b for a, b in intervals)
               for left, right, intervals in slabs)


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def spacing_for(rules, width):
    """Spacing to a shape of this width, for a long parallel run."""
    if rules["spacing_table"]:
        spacing = rules["spacing_table"][0][1]
        for row_width, row_spacing in rules["spacing_table"]:
            if width > row_width:
                spacing = row_spacing
        return spacing
    return rules["spacing"]


def merged_widths(boxes):
    """Width of the merged shape that each box belongs to: the smaller side of its bounding box."""
    parent = list(range(len(boxes)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    order = sorted(range(len(boxes)), key=lambda item: boxes[item][0])
    for position, first in enumerate(order):
        for second in order[position + 1:]:
            if boxes[second][0] > boxes[first][2]:
                break
            if boxes[second][1] <= boxes[first][3] and boxes[first][1] <= boxes[second][3]:
                parent[root(first)] = root(second)
    bounds = {}
    for item, box in enumerate(boxes):
        group = root(item)
        if group in bounds:
            a = bounds[group]
            bounds[group] = (min(a[0], box[0]), min(a[1], box[1]), max(a[2], box[2]), max(a[3], box[3]))
        else:
            bounds[group] = box
    return [min(bounds[root(item)][2] - bounds[root(item)][0], bounds[root(item)][3] - bounds[root(item)][1])
            for item in range(len(boxes))]


def covered(column, extent, boxes):
    """First y interval of the extent where the boxes leave part of the column open, or None."""
    left, right = column
    for bottom, top in extent:
        cuts = {bottom, top}
        for box in boxes:
            cuts.update(y for y in (box[1], box[3]) if bottom < y < top)
        cuts = sorted(cuts)
        for low, high in zip(cuts, cuts[1:]):
            spans = sorted((box[0], box[2]) for box in boxes if box[1] <= low and box[3] >= high)
            reach = left
            for start, end in spans:
                if start > reach:
                    break
                reach = max(reach, end)
            if reach < right:
                return (low, high)
    return None


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's routed DEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--group", required=True, help="adjacent reserved tracks in a group")
    parser.add_argument("--period", required=True, help="tracks from one group to the next")
    parser.add_argument("--macro", help="macro to check, if the LEF holds several")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except InputError as error:
        report(False, "inputs", str(error))
    except (ValueError, IndexError, KeyError) as error:
        report(False, "inputs", f"{type(error).__name__} while reading: {error}")
    if failures:
        print(f"abstract check of {arguments.lef}: {failures} failures")
        sys.exit(1)
    print(f"abstract check of {arguments.lef}: passed")


def run(arguments):
    if not (arguments.group.isdigit() and arguments.period.isdigit()):
        raise InputError(f"group '{arguments.group}' and period '{arguments.period}' must be whole numbers")
    group = int(arguments.group)
    period = int(arguments.period)
    if not 0 < group < period:
        raise InputError(f"a group of {group} in every {period} tracks")
    layer = arguments.layer

    tech = read_tech(arguments.tech, layer)
    rules = tech["layer"]
    if rules["direction"] != "VERTICAL":
        raise InputError(f"{layer} is {rules['direction']}, and only vertical tracks are checked")
    abstract = read_abstract(arguments.lef, layer, arguments.macro)
    design = read_def(arguments.def_file, layer, tech)
    level = abstract["name"]
    dbu = design["dbu"]

    def to_dbu(value):
        return round(value * dbu)

    # inputs
    issues = abstract["issues"] + design["issues"]
    if issues:
        more = f" and {len(issues) - 1} more" if len(issues) > 1 else ""
        raise InputError(f"{level}: {issues[0]}{more}")
    if layer not in abstract["obs_layers"] or not abstract["obs"]:
        raise InputError(f"{arguments.lef}: {level} has no {layer} obstruction")
    grids = [grid for grid in design["tracks"] if grid[0] == "X"]
    if len(grids) != 1:
        raise InputError(f"{arguments.def_file}: {len(grids)} TRACKS X statements for {layer}, one expected")
    _, origin, count, step = grids[0]
    if step != to_dbu(rules["pitch"]):
        raise InputError(f"{layer} track step {microns(step, dbu)} um in the DEF, pitch {rules['pitch']} um in the technology")
    slabs = die_slabs(design["die"], arguments.def_file)
    die_box = (slabs[0][0], min(a for _, _, i in slabs for a, _ in i), slabs[-1][1], max(b for _, _, i in slabs for _, b in i))
    size = tuple(to_dbu(value) for value in abstract["size"])
    if abstract["origin"] != (0.0, 0.0) or die_box[:2] != (0, 0) or size != (die_box[2], die_box[3]):
        raise InputError(f"{level}: abstract of {microns(size[0], dbu)} x {microns(size[1], dbu)} um does not match "
                         f"the DEF's die {' '.join(microns(value, dbu) for value in die_box)}")

    width = to_dbu(rules["width"])
    half = width / 2
    reserved = [track % period < group and track - track % period + group <= count for track in range(count)]
    groups = sum(1 for track in range(0, count, period) if reserved[track])

    def x_of(track):
        return origin + track * step

    def tracks_near(left, right):
        first = max(0, int((left - half - origin) // step))
        last = min(count - 1, int((right + half - origin) // step) + 1)
        return range(first, last + 1)

    print(f"note: {level}: {layer} tracks at x = {microns(origin, dbu)} + {microns(step, dbu)} k um, {count} tracks, "
          f"groups of {group} in every {period} ({groups} groups); wire {rules['width']} um, spacing "
          f"{spacing_for(rules, width / dbu)} um, {spacing_for(rules, 10 ** 6)} um beside wide metal")

    # obstructions and pins, with the spacing that a wire on the layer keeps from each
    boxes = [tuple(to_dbu(value) for value in shape["box"]) for shape in abstract["obs"]]
    widths = merged_widths(boxes)
    blockers = []
    for shape, box, merged in zip(abstract["obs"], boxes, widths):
        own = to_dbu(shape["drw"]) if shape["drw"] is not None else merged
        spacing = to_dbu(shape["min_spacing"]) if shape["min_spacing"] is not None else \
            to_dbu(spacing_for(rules, max(own, width) / dbu))
        blockers.append((box, spacing, "obstruction"))
    for shape in abstract["pins"]:
        box = tuple(to_dbu(value) for value in shape["box"])
        own = min(box[2] - box[0], box[3] - box[1])
        blockers.append((box, to_dbu(spacing_for(rules, max(own, width) / dbu)), f"pin {shape['pin']}"))

    extents = {}

    def extent(track):
        if track not in extents:
            extents[track] = die_extent(slabs, x_of(track) - half, x_of(track) + half)
        return extents[track]

    def near(box, spacing, track):
        x1, y1, x2, y2 = box
        left, right = x_of(track) - half, x_of(track) + half
        if not (x1 < right + spacing and x2 > left - spacing):
            return False
        return any(y1 < top + spacing and y2 > bottom - spacing for bottom, top in extent(track))

    # reserved tracks open
    blocked = {}
    for box, spacing, kind in blockers:
        for track in tracks_near(box[0] - spacing, box[2] + spacing):
            if reserved[track] and track not in blocked and near(box, spacing, track):
                blocked[track] = (box, spacing, kind)
    if blocked:
        track = min(blocked)
        box, spacing, kind = blocked[track]
        report(False, "blocked", f"{level}: {len(blocked)} of {sum(reserved)} reserved {layer} tracks blocked, such as "
               f"x = {microns(x_of(track), dbu)} um by the {kind} {' '.join(microns(v, dbu) for v in box)} "
               f"({microns(spacing, dbu)} um spacing needed)")
    else:
        report(True, "blocked", f"{level}: {sum(reserved)} reserved {layer} tracks in {groups} groups, none within "
               f"spacing of an obstruction or pin")

    # used tracks obstructed over the die
    on_track = {}
    for box in boxes:
        for track in tracks_near(box[0], box[2]):
            if not reserved[track] and box[0] < x_of(track) + half and box[2] > x_of(track) - half:
                on_track.setdefault(track, []).append(box)
    open_tracks = []
    used = 0
    for track in range(count):
        if reserved[track] or not extent(track):
            continue
        used += 1
        gap = covered((x_of(track) - half, x_of(track) + half), extent(track), on_track.get(track, []))
        if gap:
            open_tracks.append((track, gap))
    if open_tracks:
        track, (low, high) = open_tracks[0]
        report(False, "open", f"{level}: {len(open_tracks)} of {used} used {layer} tracks not obstructed over the die, "
               f"such as x = {microns(x_of(track), dbu)} um from y = {microns(low, dbu)} to {microns(high, dbu)} um")
    else:
        report(True, "open", f"{level}: {used} used {layer} tracks obstructed over the die")

    # obstructions inside the outline
    outside = [box for box in boxes if not inside_die(slabs, box)]
    if outside:
        report(False, "outline", f"{level}: {len(outside)} of {len(boxes)} {layer} obstructions reach outside the die, "
               f"such as {' '.join(microns(v, dbu) for v in outside[0])}")
    else:
        report(True, "outline", f"{level}: {len(boxes)} {layer} obstructions inside the die")

    # pins and obstructions of every layer inside the outline
    every = [(name, tuple(to_dbu(value) for value in box), kind) for name, box, kind in abstract["shapes"]]
    outside = [shape for shape in every if not inside_die(slabs, shape[1])]
    if outside:
        name, box, kind = outside[0]
        layers = sorted({name for name, _, _ in outside})
        report(False, "notch", f"{level}: {len(outside)} of {len(every)} shapes reach outside the die, on "
               f"{', '.join(layers)}, such as the {name} {kind} {' '.join(microns(v, dbu) for v in box)}")
    else:
        report(True, "notch", f"{level}: {len(every)} pin and obstruction shapes on "
               f"{len({name for name, _, _ in every})} layers inside the die")

    # The outline goes on the overlap layer, last in OBS. A reader whose
    # technology lacks that layer drops the OBS shapes that follow it.
    overlap = tech["overlap"] or "OVERLAP"
    if tech["overlap"] is None:
        print(f"note: the technology LEF declares no overlap layer, so the outline is looked for on {overlap}, "
              f"which the chip's technology LEF must declare")
    outline = [box for name, box, kind in every if name == overlap and kind == "obstruction"]
    die_area = sum((right - left) * (top - bottom) for left, right, intervals in slabs for bottom, top in intervals)
    if not outline:
        report(False, "overlap", f"{level}: no {overlap} obstruction, so a placer takes the whole "
               f"{microns(size[0], dbu)} x {microns(size[1], dbu)} um box")
    else:
        problems = []
        if abstract["obs_layers"][-1] != overlap or abstract["obs_layers"].count(overlap) > 1:
            problems.append(f"{overlap} is not the last layer in OBS, so a reader without it drops the layers "
                            f"that follow")
        if union_area(outline) != die_area or not all(inside_die(slabs, box) for box in outline):
            problems.append(f"its shapes cover {union_area(outline) / dbu ** 2:.3f} um2, not exactly the die's "
                            f"{die_area / dbu ** 2:.3f} um2")
        report(not problems, "overlap", f"{level}: " + (", and ".join(problems) if problems else
               f"{len(outline)} {overlap} rectangles cover exactly the die, last in OBS"))

    # the flow's routing blockages on exactly the reserved tracks
    inner = [box for box in design["blockages"] if overlaps_die(slabs, box)]
    if inner:
        marked = set()
        stray = 0
        for box in inner:
            hits = [track for track in tracks_near(box[0], box[2])
                    if box[0] == x_of(track) - half and box[2] == x_of(track) + half]
            if len(hits) == 1 and reserved[hits[0]]:
                marked.add(hits[0])
            else:
                stray += 1
        missing = sum(reserved) - len(marked)
        report(not stray and not missing, "pattern",
               f"{level}: {len(inner)} {layer} routing blockages in the die, {stray} off the reserved "
               f"tracks, {missing} reserved tracks without one")
    else:
        print(f"note: {level}: no {layer} routing blockages in the DEF to compare with the groups")

    # the block's own metal clear of the groups
    shapes = design["shapes"]
    if not shapes:
        raise InputError(f"{arguments.def_file}: no routing on {layer}")
    close = []
    for shape in shapes:
        box = shape["box"]
        own = min(box[2] - box[0], box[3] - box[1])
        spacing = max(to_dbu(spacing_for(rules, max(own, width) / dbu)), shape["spacing"])
        for track in tracks_near(box[0] - spacing, box[2] + spacing):
            if reserved[track] and near(box, spacing, track):
                close.append((shape, spacing, track))
                break
    if close:
        shape, spacing, track = close[0]
        nets = len({shape["net"] for shape, _, _ in close})
        report(False, "clearance", f"{level}: {len(close)} {layer} shapes of {nets} nets within spacing of a reserved "
               f"track, such as {shape['net']} ({shape['kind']}) at {' '.join(microns(v, dbu) for v in shape['box'])} "
               f"beside x = {microns(x_of(track), dbu)} um ({microns(spacing, dbu)} um needed)")
    else:
        report(True, "clearance", f"{level}: {len(shapes)} {layer} shapes of the block's nets keep their spacing "
               f"from every reserved track")


if __name__ == "__main__":
    main()
