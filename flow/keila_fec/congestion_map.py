# Congestion map of a global route

import argparse
import os
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", action="append", default=[], help="LEF of a macro to draw")
parser.add_argument("--width", type=int, default=400)
args = parser.parse_args()

# Read the die and the macros' places from the DEF
with open(args.def_path) as file:
    text = file.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
macro_sizes = {}
for lef in args.lef:
    with open(lef) as file:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", file.read(), re.S | re.M):
            macro_sizes[name] = (float(width), float(height))
macros = []
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text):
    if master not in macro_sizes:
        continue
    width, height = macro_sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    macros.append((int(x) / units, int(y) / units, width, height))
print(f"congestion: die {die[2]:.1f} x {die[3]:.1f} um with {len(macros)} macros")

# Read the gcell edges over the adjusted capacity
edges = []
if os.path.exists(args.report):
    with open(args.report) as file:
        for match in re.finditer(r"usage:(\d+) congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", file.read()):
            edges.append(tuple(float(value) for value in match.groups()))
else:
    print(f"congestion: no report {args.report}, so no gcell edge is over capacity")
print(f"congestion: {len(edges)} gcell edges over the adjusted capacity")

# Draw the die white, the macros grey and each congested edge red, grown to a few pixels so that it shows
scale = args.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [[(255, 255, 255)] * args.width for row in range(height)]


def paint(x0, y0, x1, y1, colour, grow=0):
    left = max(0, int((x0 - die[0]) * scale) - grow)
    right = min(args.width - 1, int((x1 - die[0]) * scale) + grow)
    top = max(0, height - 1 - int((y1 - die[1]) * scale) - grow)
    bottom = min(height - 1, height - 1 - int((y0 - die[1]) * scale) + grow)
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            pixels[row][column] = colour


for x, y, width, macro_height in macros:
    paint(x, y, x + width, y + macro_height, (190, 190, 190))
for usage, congestion, x0, y0, x1, y1 in edges:
    paint(x0, y0, x1, y1, (220, 30, 30), grow=2)

# Write the PNG
rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    file.write(chunk(b"IEND", b""))
print(f"congestion: wrote {args.out}")
