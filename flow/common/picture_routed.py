# Picture of a routed level with its cells, signal wiring and clock trunk
# Usage: python3 picture_routed.py DEF OUT.png WIDTH LEF...
import fnmatch
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

def_path, out_path = sys.argv[1:3]
width = int(sys.argv[3])
lef_paths = [os.path.abspath(path) for path in sys.argv[4:]]

# colours
OUTSIDE = (238, 238, 234)
DIE = (14, 18, 26)
CELLS = (225, 210, 150)
WIRES = [("M4", (90, 140, 255)), ("M5", (40, 200, 90)), ("M6", (255, 160, 40)), ("M7", (60, 220, 235))]
BLOCK_FILL = (48, 54, 70)
BLOCK_EDGE = (215, 215, 215)
TRUNK = (255, 30, 70)
LOCAL_CLOCK = (255, 150, 205)
INK = (20, 20, 20)

# Clock wires are taken from every routing layer, signal wires only from the
# layers in WIRES. A layer that the reader did not create holds no wires.
ROUTING = ["M2", "M3", "M4", "M5", "M6", "M7"]
NOT_LOGIC = ["FILLER*", "DECAP*", "TAPCELL*"]
MARGIN = 10


def fail(message):
    sys.exit("picture: " + message)


# masters
sizes = {}
inputs = {}
blocks = set()
for lef in lef_paths:
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(lef).read(), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if "CLASS BLOCK" in body:
            blocks.add(name)
        pins = re.findall(r"PIN (\S+)(.*?)END \1", body, re.S)
        inputs[name] = {pin for pin, text in pins
                        if "DIRECTION INPUT" in text and not re.search(r"USE (POWER|GROUND)", text)}

# outline
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))
die = [db.Point(int(x), int(y)) for x, y in corners]
if len(die) == 2:
    die = [die[0], db.Point(die[0].x, die[1].y), die[1], db.Point(die[1].x, die[0].y)]
die_region = db.Region(db.Polygon(die))

# components
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
master_of = {}
logic = db.Region()
block_boxes = []
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) [^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    if master not in sizes:
        fail("no LEF size for " + master)
    master_of[name] = master
    w, h = (round(side * units) for side in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = db.Box(int(x), int(y), int(x) + w, int(y) + h)
    if master in blocks:
        block_boxes.append((name, box))
    elif not any(fnmatch.fnmatch(master, pattern) for pattern in NOT_LOGIC):
        logic.insert(box)
if logic.is_empty():
    fail("no placed cells in " + def_path)

# The layout reader keeps net names but drops USE CLOCK, so the clock nets
# and their connections are taken from the DEF text.
nets = text[text.index("\nNETS "):]
del text
connections = {}
ports = set()
for match in re.finditer(r"^\s*- (\S+)([^;]*?)(?=\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|;)", nets, re.M):
    header = match.group(2)
    if "+ USE CLOCK" not in header:
        continue
    pairs = re.findall(r"\( (\S+) (\S+) \)", header.split("+ ")[0])
    connections[match.group(1)] = [(inst, pin) for inst, pin in pairs if inst != "PIN"]
    if any(inst == "PIN" for inst, pin in pairs):
        ports.add(match.group(1))
del nets
if not ports:
    fail("no clock port in " + def_path)

# The trunk runs from each clock port through buffers and inverters to the
# last nets that still drive one of them or a block. Nets that drive only
# registers and clock gates, and the gated clocks, count as local.
driven = {}
for net, pairs in connections.items():
    for inst, pin in pairs:
        if pin not in inputs.get(master_of.get(inst), ()):
            driven[inst] = net


def buffer(inst):
    return len(inputs.get(master_of.get(inst), ())) == 1


trunk = set()
todo = list(ports)
while todo:
    net = todo.pop()
    sinks = [inst for inst, pin in connections[net] if driven.get(inst) != net]
    onward = [inst for inst in sinks if buffer(inst) and inst in driven]
    if onward or any(master_of.get(inst) in blocks for inst in sinks):
        trunk.add(net)
        todo += [driven[inst] for inst in onward if driven[inst] not in trunk]
print("picture: %d clock nets, %d of them in the trunk" % (len(connections), len(trunk)))

# wires, each with its net name
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.macro_resolution_mode = 1
config.produce_net_names = True
config.net_property_name = 1
config.produce_special_routing = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

layer_of = {layout.get_info(index).name: index for index in layout.layer_indexes()}
wires = {}
trunk_wires = db.Region()
local_wires = db.Region()
for name in ROUTING:
    wires[name] = db.Region()
    if name not in layer_of:
        continue
    for shape in top.shapes(layer_of[name]).each():
        net = shape.property(1)
        if net in trunk:
            trunk_wires.insert(shape.polygon)
        elif net in connections:
            local_wires.insert(shape.polygon)
        else:
            wires[name].insert(shape.polygon)
print("picture: wires " + " ".join("%s %d" % (name, wires[name].count()) for name in ROUTING))
if trunk_wires.is_empty() or all(wires[name].is_empty() for name, colour in WIRES):
    fail("no routed wires in " + def_path)

# raster of square pixels, with the die centred
bounds = die_region.bbox()
pixel = -(-bounds.width() // (width - 2 * MARGIN))
height = -(-bounds.height() // pixel) + 2 * MARGIN
notch = db.Region(bounds) - die_region
entries = [("CELL DENSITY", CELLS)] + [(name + " WIRING", colour) for name, colour in WIRES] + [
    ("CLOCK TRUNK", TRUNK), ("LOCAL CLOCKS", LOCAL_CLOCK)]
entries += [(master, BLOCK_EDGE) for master in sorted({master_of[name] for name, box in block_boxes})]
legend_rows = 0 if not notch.is_empty() else -(-len(entries) // max(1, width // 300))
height += legend_rows * 40
origin = db.Point(bounds.left - (width * pixel - bounds.width()) // 2,
                  bounds.bottom - MARGIN * pixel - legend_rows * 40 * pixel)
image = numpy.empty((height, width, 3))
image[:] = OUTSIDE


def coverage(region):
    area = region.rasterize(origin, db.Vector(pixel, pixel), width, height)
    return numpy.array(area)[::-1] / float(pixel * pixel)


def paint(region, colour, opacity=1.0, gain=1.0):
    alpha = numpy.clip(coverage(region) * gain, 0.0, 1.0)[:, :, None] * opacity
    image[:] = image * (1 - alpha) + numpy.array(colour) * alpha


def frame(region, thickness):
    return region - region.sized(-thickness)


def glyphs(string, size):
    # std_font glyphs are 0.7 um high at a magnification of one
    return db.TextGenerator.default_generator().text(string, 1.0 / units, size * pixel / units / 0.7)


# layers, bottom up
paint(die_region, DIE)
paint(logic, CELLS, 1.0, 1.6)
for name, colour in WIRES:
    paint(wires[name], colour, 0.6, 4.0)

block_region = db.Region()
for name, box in block_boxes:
    block_region.insert(box)
paint(block_region, BLOCK_FILL)
paint(frame(block_region, 2 * pixel), BLOCK_EDGE)
for name, box in block_boxes:
    text_region = glyphs(name, 22)
    if text_region.bbox().width() < box.width() - 8 * pixel:
        centre = text_region.bbox().center()
        paint(text_region.moved(box.center().x - centre.x, box.center().y - centre.y), BLOCK_EDGE)

# Clock wires are far narrower than a pixel. The trunk is widened to about
# three pixels so that it still shows where the picture is scaled down.
paint(local_wires, LOCAL_CLOCK, 0.7, 4.0)
paint(trunk_wires.sized(3 * pixel // 2), TRUNK)
paint(frame(die_region, 2 * pixel), INK)

# legend, in the notch or in a band below the die
if legend_rows:
    spots = [(bounds.left + (index // legend_rows) * 300 * pixel,
              origin.y + (legend_rows - index % legend_rows) * 40 * pixel - 30 * pixel)
             for index in range(len(entries))]
else:
    space = notch.bbox()
    spots = [(space.left + 16 * pixel, space.top - (index + 1) * 40 * pixel) for index in range(len(entries))]
for (text_line, colour), (x, y) in zip(entries, spots):
    swatch = db.Region(db.Box(x, y, x + 30 * pixel, y + 20 * pixel))
    if colour == BLOCK_EDGE:
        paint(swatch, BLOCK_FILL)
        swatch = frame(swatch, 2 * pixel)
    paint(swatch, colour)
    text_region = glyphs(text_line, 20)
    paint(text_region.moved(x + 42 * pixel, y - text_region.bbox().bottom), INK)

# PNG, rows top down with no filter
pixels = numpy.round(image).astype(numpy.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(out_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print("picture: wrote %s, %d x %d pixels" % (out_path, width, height))
