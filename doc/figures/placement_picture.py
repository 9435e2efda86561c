#!/usr/bin/env python3
# ----------------------------------------------------------------------
# placement_picture.py    Placement picture coloured by unit
# ----------------------------------------------------------------------

import os
import struct
import subprocess
import sys
import tempfile
import zlib

SCALE = 4
UNITS = [
    ("fft_control",      (230, 90, 60)),
    ("dmrs_loader",      (250, 170, 60)),
    ("power_profile",    (70, 160, 220)),
    ("tap_tracker",      (120, 200, 90)),
    ("tap_state",        (200, 120, 220)),
    ("lane",             (240, 220, 80)),
    ("lane_sum",         (250, 130, 170)),
    ("coef_output",      (250, 130, 170)),
    ("symbol_sequencer", (160, 160, 160)),
    ("reg_",             (100, 220, 220)),
]
OTHER = (215, 215, 215)
MACRO = (40, 40, 120)
BACKGROUND = (255, 255, 255)

DUMP = """
read_db {database}
set block [ord::get_db_block]
set out [open {boxes} w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {{
    set box [$inst getBBox]
    set kind [[$inst getMaster] getType]
    puts $out "[$inst getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
close $out
exit
"""


def colour(name, kind):
    if kind.startswith("BLOCK"):
        return MACRO
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[1], sys.argv[2]
    with tempfile.TemporaryDirectory() as scratch:
        boxes = os.path.join(scratch, "boxes.txt")
        script = os.path.join(scratch, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(DUMP.format(database=os.path.abspath(database), boxes=boxes))
        subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)
        lines = open(boxes).read().split("\n")

    _, x0, y0, x1, y1, units = lines[0].split()
    x0, y0, x1, y1, units = int(x0), int(y0), int(x1), int(y1), int(units)
    per_pixel = units / SCALE
    width = int((x1 - x0) / per_pixel) + 1
    height = int((y1 - y0) / per_pixel) + 1
    pixels = [[channel for _ in range(width) for channel in BACKGROUND] for _ in range(height)]

    # Macros last, so that their outline stays on top
    entries = [line.split() for line in lines[1:] if line]
    entries.sort(key=lambda entry: entry[1].startswith("BLOCK"))
    for name, kind, bx0, by0, bx1, by1 in entries:
        if kind.startswith("CORE_WELLTAP") or kind.startswith("CORE_SPACER"):
            continue
        rgb = colour(name, kind)
        left = int((int(bx0) - x0) / per_pixel)
        right = max(left, int((int(bx1) - x0) / per_pixel) - 1)
        top = height - 1 - int((int(by1) - y0) / per_pixel)
        bottom = height - 1 - int((int(by0) - y0) / per_pixel)
        for row in range(max(top, 0), min(bottom, height - 1) + 1):
            line = pixels[row]
            for column in range(max(left, 0), min(right, width - 1) + 1):
                line[3 * column:3 * column + 3] = rgb
    write_png(picture, width, height, pixels)


if __name__ == "__main__":
    main()
