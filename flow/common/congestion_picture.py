# Congestion picture of a level: the die outline, its blocks and memories, and
# every global-routing cell that the router reported over capacity, coloured
# by its overflow (yellow 1 track, red 4 or more).
# Usage: python3 congestion_picture.py DEF CONGESTION_REPORT OUT.png WIDTH LEF...
import re
import struct
import sys
import zlib

def_path, report_path, out_path = sys.argv[1:4]
width = int(sys.argv[4])

# block sizes from the abstracts
sizes = {}
for lef in sys.argv[5:]:
    for name, w, h in re.findall(r"MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        sizes[name] = (float(w), float(h))

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [(int(x) / units, int(y) / units)
       for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA(.*?);", text).group(1))]
if len(die) == 2:
    (x1, y1), (x2, y2) = die
    die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]

# blocks and memories
blocks = []
for name, master, x, y in re.findall(
        r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
    if master in sizes:
        blocks.append((master, int(x) / units, int(y) / units))

boxes = []
for comment, bbox in re.findall(
        r"comment: capacity:\d+ usage:\d+ congestion:(\d+)\s*\n\s*bbox = (\([^\n]*)", open(report_path).read()):
    numbers = [float(v) for v in re.findall(r"-?\d+\.\d+", bbox)]
    boxes.append((int(comment), numbers))

xs = [p[0] for p in die]
ys = [p[1] for p in die]
x_min, x_max, y_min, y_max = min(xs), max(xs), min(ys), max(ys)
scale = (width - 20) / (x_max - x_min)
height = int((y_max - y_min) * scale) + 20
pixels = bytearray(b"\xff\xff\xff" * width * height)


def put(px, py, colour):
    if 0 <= px < width and 0 <= py < height:
        offset = 3 * (py * width + px)
        pixels[offset:offset + 3] = bytes(colour)


def to_pixel(x, y):
    return int(10 + (x - x_min) * scale), int(height - 10 - (y - y_min) * scale)


def fill(x1, y1, x2, y2, colour):
    (px1, py2), (px2, py1) = to_pixel(x1, y1), to_pixel(x2, y2)
    for py in range(py1, max(py2, py1 + 1)):
        for px in range(px1, max(px2, px1 + 1)):
            put(px, py, colour)


def line(x1, y1, x2, y2, colour):
    (px1, py1), (px2, py2) = to_pixel(x1, y1), to_pixel(x2, y2)
    steps = max(abs(px2 - px1), abs(py2 - py1), 1)
    for step in range(steps + 1):
        put(px1 + (px2 - px1) * step // steps, py1 + (py2 - py1) * step // steps, colour)


# outline
for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
    line(ax, ay, bx, by, (0, 0, 0))

for master, x, y in blocks:
    width_um, height_um = sizes[master]
    fill(x, y, x + width_um, y + height_um, (210, 210, 210))

for overflow, (x1, y1, x2, y2) in boxes:
    shade = min(overflow, 4) / 4.0
    fill(x1, y1, x2, y2, (255, int(230 * (1 - shade)), 0))

raw = b"".join(b"\x00" + bytes(pixels[3 * width * row:3 * width * (row + 1)]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(out_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print("congestion picture: %d overflowing cells, %s" % (len(boxes), out_path))
