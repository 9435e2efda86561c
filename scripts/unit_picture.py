#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_picture.py    Placed cells coloured by unit
# ----------------------------------------------------------------------

import argparse
import collections
import os
import subprocess
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_units import UNATTRIBUTED, UNITS, TableError, attribute, instance_of, unit_of  # noqa: E402

SCALE      = 4
MARGIN     = 12
TITLE      = 34
LEGEND_ROW = 22
LEGEND_COL = 230
SWATCH     = 14
FONT       = "DejaVu-Sans"

# One hue family for each row of the floorplan table
COLOURS = collections.OrderedDict([
    ("dmrs_loader",         (245, 130,  32)),
    ("fft_control",         (215,  35,  35)),
    ("fft_butterfly",       (128,   0,   0)),
    ("twiddle_rom",         (255, 200, 160)),
    ("power_profile",       (  0,  90, 220)),
    ("tap_detector",        (120, 190, 250)),
    ("tap_tracker",         ( 20, 130,  50)),
    ("tap_state",           (170, 230,  90)),
    ("lane[0].tap_lane",    (255, 240,  90)),
    ("lane[1].tap_lane",    (235, 195,   0)),
    ("lane[2].tap_lane",    (195, 150,   0)),
    ("lane[3].tap_lane",    (150, 110,   0)),
    ("lane_sum",            (240,  50, 230)),
    ("coef_output",         (120,  40, 170)),
    ("symbol_sequencer",    ( 60, 210, 210)),
    ("reg_port",            (  0, 100, 110)),
    ("reg_bank",            (  0,   0, 128)),
    ("reset_sync",          (  0,   0,   0)),
    ("clock tree",          (150, 150, 150)),
    (UNATTRIBUTED,          (210, 210, 210)),
])
MERGED = {"core_reset_sync": "reset_sync", "register_reset_sync": "reset_sync"}

BACKGROUND = (255, 255, 255)
OUTSIDE    = (240, 240, 240)
CORE_EDGE  = (120, 120, 120)
SRAM_FILL  = ( 55,  55,  70)
SRAM_EDGE  = (  0,   0,   0)
TEXT_GREYS = [(255, 255, 255), (64, 64, 64), (128, 128, 128), (192, 192, 192)]


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def read_table(path):
    boxes = {}
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["kind", "name"]:
            raise TableError("%s is no placement table" % path)
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            box = tuple(float(fields[key]) for key in ("x", "y", "width", "height"))
            if fields["kind"] in ("die", "core"):
                boxes[fields["kind"]] = box
                continue
            if fields["kind"] not in ("cell", "clock_tree", "clock_gate", "sram", "physical"):
                raise TableError("%s has a row of unknown kind %s" % (path, fields["kind"]))
            fields["box"] = box
            fields["loads"] = [load.rsplit("/", 1) for load in fields["loads"].split(",")
                               if load and not load.startswith("port:")]
            cells[fields["name"]] = fields
    for kind in ("die", "core"):
        if kind not in boxes:
            raise TableError("%s has no %s box" % (path, kind))
    if not any(cell["kind"] == "sram" for cell in cells.values()):
        raise TableError("%s has no SRAM" % path)
    if not any(cell["kind"] == "cell" for cell in cells.values()):
        raise TableError("%s has no standard cell" % path)
    return boxes, cells


def units_of(cells):
    """Unit of each cell that is drawn, by the attribution of power_units.py."""
    logical = {name: cell for name, cell in cells.items() if cell["kind"] != "physical"}
    shares, backward = attribute(logical)
    units = {}
    for name, cell in logical.items():
        if cell["kind"] == "clock_tree":
            units[name] = "clock tree"
            continue
        weights = collections.Counter()
        for instance, share in shares[name].items():
            unit = unit_of(instance)
            weights[MERGED.get(unit, unit)] += share
        units[name] = max(COLOURS, key=lambda unit: weights[unit]) if weights else UNATTRIBUTED
    named = sum(1 for name in logical if instance_of(name))
    return units, named, backward


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

def spread(cells, units):
    """Area-weighted centroid, standard deviation and 10 to 90% range of each unit."""
    members = collections.defaultdict(list)
    for name, unit in units.items():
        if cells[name]["kind"] != "sram":
            x, y, width, height = cells[name]["box"]
            members[unit].append((x + width / 2, y + height / 2, width * height))
    rows = {}
    for unit, points in members.items():
        points = numpy.array(points)
        weight = points[:, 2]
        row = [len(points), weight.sum()]
        for axis in (0, 1):
            values = points[:, axis]
            mean = numpy.average(values, weights=weight)
            deviation = numpy.sqrt(numpy.average((values - mean) ** 2, weights=weight))
            low, high = numpy.percentile(values, [10, 90])
            row += [mean, deviation, low, high]
        rows[unit] = row
    return rows


def print_spread(rows, core):
    print("%-18s %7s %9s %8s %8s %7s %7s %15s %15s" % (
        "Unit", "Cells", "Area um2", "X um", "Y um", "SD x", "SD y", "X 10-90%", "Y 10-90%"))
    for unit in COLOURS:
        if unit in rows:
            count, area, x, sd_x, x_low, x_high, y, sd_y, y_low, y_high = rows[unit]
            print("%-18s %7d %9.1f %8.1f %8.1f %7.1f %7.1f %7.1f-%-7.1f %7.1f-%-7.1f" % (
                unit, count, area, x, y, sd_x, sd_y, x_low, x_high, y_low, y_high))
    print("core %.3f %.3f to %.3f %.3f um" % (core[0], core[1], core[0] + core[2], core[1] + core[3]))


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

def draw(boxes, cells, units, run, picture):
    die_x, die_y, die_width, die_height = boxes["die"]
    width = int(round(die_width * SCALE))
    height = int(round(die_height * SCALE))
    rows = (len(COLOURS) + 3) // 4
    canvas_width = max(width + 2 * MARGIN, 4 * LEGEND_COL + 2 * MARGIN)
    canvas_height = TITLE + height + MARGIN + rows * LEGEND_ROW + MARGIN
    canvas = numpy.full((canvas_height, canvas_width, 3), 255, dtype=numpy.uint8)
    top, left = TITLE, MARGIN

    def span(x, y, box_width, box_height):
        column = int((x - die_x) * SCALE)
        row = int((die_y + die_height - y - box_height) * SCALE)
        return (slice(top + row, top + max(row + 1, int(round((die_y + die_height - y) * SCALE)))),
                slice(left + column, left + max(column + 1, int(round((x + box_width - die_x) * SCALE)))))

    def outline(rows_span, columns_span, colour, thickness):
        canvas[rows_span.start:rows_span.start + thickness, columns_span] = colour
        canvas[rows_span.stop - thickness:rows_span.stop, columns_span] = colour
        canvas[rows_span, columns_span.start:columns_span.start + thickness] = colour
        canvas[rows_span, columns_span.stop - thickness:columns_span.stop] = colour

    # Die, core and cells
    canvas[top:top + height, left:left + width] = OUTSIDE
    core_rows, core_columns = span(*boxes["core"])
    canvas[core_rows, core_columns] = BACKGROUND
    outline(core_rows, core_columns, CORE_EDGE, 1)
    for name, unit in units.items():
        if cells[name]["kind"] != "sram":
            canvas[span(*cells[name]["box"])] = COLOURS[unit]

    # SRAMs, named at their centres
    labels = []
    for name, cell in cells.items():
        if cell["kind"] == "sram":
            rows_span, columns_span = span(*cell["box"])
            canvas[rows_span, columns_span] = SRAM_FILL
            outline(rows_span, columns_span, SRAM_EDGE, 2)
            centre_x = (columns_span.start + columns_span.stop) / 2 - canvas_width / 2
            centre_y = (rows_span.start + rows_span.stop) / 2 - canvas_height / 2
            rotation = 270 if rows_span.stop - rows_span.start > columns_span.stop - columns_span.start else 0
            labels += ["-annotate", "%dx%d%+d%+d" % (rotation, rotation, centre_x, centre_y),
                       name.replace("\\", "").removesuffix(".memory")]

    # Legend in four columns
    legend = []
    legend_top = TITLE + height + MARGIN
    for index, (unit, colour) in enumerate(COLOURS.items()):
        x = MARGIN + (index // rows) * LEGEND_COL
        y = legend_top + (index % rows) * LEGEND_ROW
        canvas[y:y + SWATCH, x:x + SWATCH] = colour
        outline(slice(y, y + SWATCH), slice(x, x + SWATCH), (0, 0, 0), 1)
        legend += ["-annotate", "+%d+%d" % (x + SWATCH + 6, y - 1), unit]

    with tempfile.TemporaryDirectory() as scratch:
        raw = os.path.join(scratch, "units.ppm")
        with open(raw, "wb") as handle:
            handle.write(b"P6\n%d %d\n255\n" % (canvas_width, canvas_height))
            handle.write(canvas.tobytes())

        # Mapped onto the drawn colours, since a plain reduction to 32
        # colours merged units of near hue once the text was added
        palette = os.path.join(scratch, "palette.ppm")
        colours = list(COLOURS.values()) + [BACKGROUND, OUTSIDE, CORE_EDGE, SRAM_FILL, SRAM_EDGE] + TEXT_GREYS
        with open(palette, "wb") as handle:
            handle.write(b"P6\n%d 1\n255\n" % len(colours))
            handle.write(bytes(value for colour in colours for value in colour))

        title = "muscovite run %s: placed cells by unit, north up, %d px/um" % (run, SCALE)
        command = ["convert", raw, "-font", FONT,
                   "-gravity", "Center", "-pointsize", "11", "-fill", "white"] + labels + \
                  ["-gravity", "NorthWest", "-fill", "black", "-pointsize", "13"] + legend + \
                  ["-pointsize", "16", "-annotate", "+%d+%d" % (MARGIN, 8), title,
                   "+dither", "-remap", palette, "-define", "png:exclude-chunk=date,time",
                   "-set", "comment", "Written by unit_picture.py from the table of unit_placement.tcl", picture]
        subprocess.run(command, check=True)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="placement table from unit_placement.tcl")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--run", required=True, help="run named in the title")
    arguments = parser.parse_args()

    boxes, cells = read_table(arguments.table)
    units, named, backward = units_of(cells)
    unknown = set(UNITS) - set(COLOURS) - set(MERGED)
    if unknown:
        raise TableError("no colour for %s" % ", ".join(sorted(unknown)))
    lost = sum(1 for unit in units.values() if unit == UNATTRIBUTED)
    print("cells  %d drawn, %d named by unit, %d by their drivers, %d with no unit" % (
        len(units), named, backward, lost))
    print_spread(spread(cells, units), boxes["core"])
    draw(boxes, cells, units, arguments.run, arguments.picture)
    print("picture %s, %d bytes" % (arguments.picture, os.path.getsize(arguments.picture)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TableError, OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print("unit_picture: %s" % error, file=sys.stderr)
        sys.exit(1)
