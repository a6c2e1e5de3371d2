#!/usr/bin/env python3
import argparse
import glob
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import numpy as np

# MACRO KINDS AND COLOURS
KINDS = {
    "fakeram_256x128": ("burst buffer", (0.23, 0.43, 0.71)),
    "fakeram7_64x256": ("tap store", (0.20, 0.58, 0.33)),
    "fakeram7_128x64": ("estimator store", (0.55, 0.36, 0.72)),
    "fakeregfile_32x46": ("elastic buffer", (0.85, 0.55, 0.08)),
}
OTHER_MACRO = ("macro", (0.45, 0.45, 0.45))
CLOCK_COLOUR = (0.89, 0.07, 0.15)
SPARE_COLOUR = (0.98, 0.80, 0.10)
STRAP_COLOUR = (0.30, 0.45, 0.70)
CELL_DARKEST = np.array((0.32, 0.35, 0.42))
TEXT_COLOUR = (0.10, 0.10, 0.12)

# Upper nets of the core clock tree, found by their driver; the final stage
# renames a net that shares its buffer's name to <buffer>_net.
CLOCK_DRIVERS = r"core_clk_(?:root|feed|h\d_\d+|branch_\d+)"

FONT = db.TextGenerator.default_generator()


def lef_views(paths):
    sizes = {}
    classes = {}
    site_height = None
    for path in paths:
        name = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name, kind = words[1], words[0]
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        sizes[name] = size
                    elif site_height is None:
                        site_height = size[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes, site_height


def route_points(text):
    points = []
    for group in re.findall(r"\(([^()]*)\)", text):
        values = group.split()
        if len(values) not in (2, 3):
            continue
        x = points[-1][0] if values[0] == "*" else int(values[0])
        y = points[-1][1] if values[1] == "*" else int(values[1])
        points.append((x, y))
    return points


def read_def(path, sizes, classes, clock_pattern):
    units = None
    die = None
    design = ""
    rows = []
    macros = []
    cells = []
    straps = []
    clock_wires = []
    clock_nets = set()
    spares = {}
    driver = re.compile(r"\(\s*(" + clock_pattern + r")\s+Y\s*\)")
    by_name = re.compile(clock_pattern + r"(?:_net)?$")
    missing = set()
    section = None
    statement = ""
    net = None
    wanted = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue

            # PLACED CELLS AND MACROS
            if section == "COMPONENTS":
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                master = words[2]
                placement = next((words[index:index + 6] for index, word in enumerate(words)
                                  if word in ("PLACED", "FIXED")), None)
                if placement is None:
                    continue
                cell_class = classes.get(master, "")
                if cell_class.startswith(("CORE SPACER", "CORE WELLTAP")):
                    continue
                if master not in sizes:
                    missing.add(master)
                    continue
                width, height = (round(value * units) for value in sizes[master])
                if placement[5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(placement[2]), int(placement[3])
                if cell_class.startswith("BLOCK"):
                    macros.append((words[1], master, x, y, x + width, y + height))
                else:
                    cells.append((x + width / 2, y + height / 2, width * height))
                    cluster = re.match(r"spare_(\d+)_", words[1])
                    if cluster:
                        spares.setdefault(int(cluster.group(1)), []).append((x + width / 2, y + height / 2))

            # POWER STRAPS
            elif section == "SPECIALNETS":
                if "SHAPE STRIPE" not in line:
                    continue
                words = line.split()
                points = route_points(line)
                if len(points) == 2:
                    layer = words[words.index("STRIPE") - 4]
                    straps.append((layer, int(words[words.index("STRIPE") - 3]), points))

            # CORE CLOCK TRUNK
            elif section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    wanted = bool(by_name.match(net) or driver.search(stripped))
                elif stripped.startswith("(") and not wanted:
                    wanted = bool(driver.search(stripped))
                elif wanted and (stripped.startswith("NEW ") or "+ ROUTED" in stripped):
                    clock_nets.add(net)
                    body = stripped.split("ROUTED", 1)[-1] if "+ ROUTED" in stripped else stripped[4:]
                    body = body.split("RECT")[0]
                    layer = body.split()[0]
                    points = route_points(body)
                    for start, end in zip(points, points[1:]):
                        clock_wires.append((layer, start, end))

    if missing:
        raise SystemExit(f"{path}: no LEF size for {', '.join(sorted(missing))}")
    if units is None or die is None or not rows:
        raise SystemExit(f"{path}: no units, die area or rows")
    return dict(design=design, units=units, die=die, rows=rows, macros=macros, cells=cells,
                straps=straps, clock_wires=clock_wires, clock_nets=clock_nets,
                spares=[(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                        for points in spares.values()])


class Canvas:
    """RGB picture drawn at a finer raster and averaged down, which smooths edges and text."""

    def __init__(self, width, height, oversample):
        self.oversample = oversample
        self.pixels = np.ones((height * oversample, width * oversample, 3), np.float32)

    def box(self, left, top, right, bottom, colour, alpha=1.0):
        step = self.oversample
        x0, x1 = int(round(left * step)), max(int(round(right * step)), int(round(left * step)) + 1)
        y0, y1 = int(round(top * step)), max(int(round(bottom * step)), int(round(top * step)) + 1)
        area = self.pixels[max(y0, 0):y1, max(x0, 0):x1]
        area *= 1.0 - alpha
        area += np.asarray(colour, np.float32) * alpha

    def frame(self, left, top, right, bottom, colour, line=1.0):
        self.box(left, top, right, top + line, colour)
        self.box(left, bottom - line, right, bottom, colour)
        self.box(left, top, left + line, bottom, colour)
        self.box(right - line, top, right, bottom, colour)

    def text(self, string, left, top, height, colour, rotate=False):
        """Writes a line of text, or one turned to read upwards, from (left, top) in pixels."""
        # The raster step is a whole number of database units, so the glyphs are
        # magnified to ten units a pixel instead.
        step = 10
        region = FONT.text(string, 0.001, height * self.oversample * step / 700.0)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        bounds = region.bbox()
        columns = bounds.width() // step + 2
        lines = bounds.height() // step + 2
        coverage = np.array(region.rasterize(db.Point(bounds.left, bounds.bottom), db.Vector(step, step),
                                             db.Vector(step, step), columns, lines), np.float32)
        coverage = coverage[::-1] / (step * step)
        x0, y0 = int(round(left * self.oversample)), int(round(top * self.oversample))
        lines = min(lines, self.pixels.shape[0] - y0)
        columns = min(columns, self.pixels.shape[1] - x0)
        if lines <= 0 or columns <= 0:
            return
        area = self.pixels[y0:y0 + lines, x0:x0 + columns]
        alpha = np.clip(coverage[:lines, :columns, None], 0.0, 1.0)
        area *= 1.0 - alpha
        area += np.asarray(colour, np.float32) * alpha

    def image(self, left, top, rgb):
        step = self.oversample
        x0, y0 = int(round(left * step)), int(round(top * step))
        self.pixels[y0:y0 + rgb.shape[0], x0:x0 + rgb.shape[1]] = rgb

    def save(self, path):
        step = self.oversample
        height, width = self.pixels.shape[0] // step, self.pixels.shape[1] // step
        rgb = self.pixels.reshape(height, step, width, step, 3).mean(axis=(1, 3))
        rgb = np.round(np.clip(rgb, 0.0, 1.0) * 255).astype(np.uint8)

        # PNG with the Up filter on every row
        rows = rgb.reshape(height, width * 3)
        filtered = np.empty_like(rows)
        filtered[0] = rows[0]
        filtered[1:] = rows[1:] - rows[:-1]
        raw = np.hstack([np.full((height, 1), 2, np.uint8), filtered]).tobytes()

        def chunk(tag, data):
            return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            png.write(chunk(b"IEND", b""))


def text_width(string, height):
    return FONT.text(string, 0.001, 1.0).bbox().width() * height / 700.0


def macro_label(canvas, kind, left, top, right, bottom, colour):
    """Fits the kind name into the box, across or turned, on one line or two."""
    width, height = right - left, bottom - top
    ink = (1, 1, 1) if sum(colour) < 1.9 else TEXT_COLOUR
    for size in (11, 10, 9, 8, 7):
        for lines in ([kind], kind.split(" ", 1)):
            span = max(text_width(line, size) for line in lines)
            depth = len(lines) * size * 1.35
            for rotate in (width < height, width >= height):
                across, along = (depth, span) if rotate else (span, depth)
                if across + 4 > width or along + 4 > height:
                    continue
                for number, line in enumerate(lines):
                    offset = number * size * 1.35
                    length = text_width(line, size)
                    if rotate:
                        x = left + (width - depth) / 2 + offset
                        y = top + (height + length) / 2 - length
                    else:
                        x = left + (width - length) / 2
                        y = top + (height - depth) / 2 + offset
                    canvas.text(line, x, y, size, ink, rotate)
                return True
    return False


def outside_labels(canvas, boxes, plot):
    """Labels the macros too small for their name once per group of neighbours, beside the group."""
    groups = []
    for kind, left, top, right, bottom in sorted(boxes, key=lambda box: (box[0], box[1], box[2])):
        last = groups[-1] if groups else None
        if last and last[0] == kind and left <= last[3] + 2 and abs(top - last[2]) < 2:
            last[3], last[4] = max(last[3], right), max(last[4], bottom)
        else:
            groups.append([kind, left, top, right, bottom])

    size = 9
    for kind, left, top, right, bottom in groups:
        gaps = {"right": left - plot[0], "left": plot[2] - right, "below": top - plot[1], "above": plot[3] - bottom}
        side = min(gaps, key=gaps.get)
        lines = [kind] if side in ("right", "left") else kind.split(" ", 1)
        span = max(text_width(line, size) for line in lines)
        depth = len(lines) * size * 1.35
        if side == "right":
            x, y = right + 5, (top + bottom - depth) / 2
        elif side == "left":
            x, y = left - 5 - span, (top + bottom - depth) / 2
        elif side == "below":
            x, y = (left + right - span) / 2, bottom + 5
        else:
            x, y = (left + right - span) / 2, top - 5 - depth
        canvas.box(x - 3, y - 3, x + span + 3, y + depth, (1, 1, 1), 0.85)
        for number, line in enumerate(lines):
            canvas.text(line, x + (span - text_width(line, size)) / 2, y + number * size * 1.35, size, TEXT_COLOUR)


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default=os.environ.get("PICTURE_DEF"))
    parser.add_argument("--png", default=os.environ.get("PICTURE_PNG"))
    parser.add_argument("--title", default="")
    parser.add_argument("--lef", nargs="+", default=[
        os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"),
        os.path.join(lef_dir, "fake*.lef")])
    parser.add_argument("--clock-drivers", default=CLOCK_DRIVERS)
    parser.add_argument("--strap-layers", nargs="+", default=["M7", "M8"])
    parser.add_argument("--size", nargs=2, type=int, default=[900, 650])
    arguments = parser.parse_args()
    if not arguments.def_file or not arguments.png:
        parser.error("--def and --png are required")
    started = time.time()

    lef_files = sorted({path for pattern in arguments.lef for path in glob.glob(pattern)})
    if not lef_files:
        raise SystemExit("no LEF file found")
    sizes, classes, site_height = lef_views(lef_files)
    layout = read_def(arguments.def_file, sizes, classes, arguments.clock_drivers)
    units = layout["units"]
    die_left, die_bottom, die_right, die_top = layout["die"]
    row_height = round((site_height or 0.27) * units)
    core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[0] + row[2] for row in layout["rows"]), max(row[1] for row in layout["rows"]) + row_height)
    parsed = time.time()

    # PICTURE FRAME
    width, height = arguments.size
    title_band, legend_band, margin = 34, 70, 14
    scale = min((width - 2 * margin) / (die_right - die_left),
                (height - title_band - legend_band - margin) / (die_top - die_bottom))
    plot_left = (width - scale * (die_right - die_left)) / 2
    plot_top = title_band

    def to_x(x):
        return plot_left + (x - die_left) * scale

    def to_y(y):
        return plot_top + (die_top - y) * scale

    canvas = Canvas(width, height, 3)

    # CELL DENSITY
    # Cell area goes to the bin under the cell centre; bins of four rows.
    bin_size = 4 * row_height
    columns = int(np.ceil((die_right - die_left) / bin_size))
    lines = int(np.ceil((die_top - die_bottom) / bin_size))
    cells = np.array(layout["cells"], np.float64).reshape(-1, 3)
    density, _, _ = np.histogram2d(cells[:, 1], cells[:, 0], bins=(lines, columns),
                                   range=((die_bottom, die_bottom + lines * bin_size),
                                          (die_left, die_left + columns * bin_size)),
                                   weights=cells[:, 2])
    density /= bin_size * bin_size

    # Averaged over 5 x 5 bins and cut to eight shades, because single bins
    # of four rows show the row pattern and not the placement.
    padded = np.pad(density, 2, mode="edge")
    density = sum(padded[row:row + lines, column:column + columns] for row in range(5) for column in range(5)) / 25
    density = np.ceil(np.clip(density, 0.0, 1.0) * 8) / 8
    step = canvas.oversample
    pixel_left, pixel_top = int(round(to_x(die_left) * step)), int(round(to_y(die_top) * step))
    pixel_columns = int(round((die_right - die_left) * scale * step))
    pixel_lines = int(round((die_top - die_bottom) * scale * step))
    column_bin = np.minimum(((np.arange(pixel_columns) + 0.5) / (scale * step) / bin_size).astype(int), columns - 1)
    line_bin = np.minimum(((pixel_lines - np.arange(pixel_lines) - 0.5) / (scale * step) / bin_size).astype(int),
                          lines - 1)
    shade = density[line_bin][:, column_bin, None]
    canvas.image(pixel_left / step, pixel_top / step,
                 (1.0 - shade) + shade * CELL_DARKEST.astype(np.float32))

    # POWER STRAPS
    for layer, strap_width, ((x0, y0), (x1, y1)) in layout["straps"]:
        if layer not in arguments.strap_layers:
            continue
        half = max(strap_width * scale / 2, 0.5)
        canvas.box(min(to_x(x0), to_x(x1)) - half, min(to_y(y0), to_y(y1)) - half,
                   max(to_x(x0), to_x(x1)) + half, max(to_y(y0), to_y(y1)) + half, STRAP_COLOUR, 0.12)

    # MACROS
    counts = {}
    unlabelled = []
    for _, master, x0, y0, x1, y1 in layout["macros"]:
        kind, colour = KINDS.get(master, OTHER_MACRO)
        counts[(kind, master)] = counts.get((kind, master), 0) + 1
        left, top, right, bottom = to_x(x0), to_y(y1), to_x(x1), to_y(y0)
        canvas.box(left, top, right, bottom, colour, 0.88)
        canvas.frame(left, top, right, bottom, tuple(0.6 * value for value in colour), 1.0)
        label = kind if master in KINDS else master
        if not macro_label(canvas, label, left, top, right, bottom, colour):
            unlabelled.append((label, left, top, right, bottom))

    # CLOCK TRUNK
    for layer, (x0, y0), (x1, y1) in layout["clock_wires"]:
        canvas.box(min(to_x(x0), to_x(x1)) - 0.9, min(to_y(y0), to_y(y1)) - 0.9,
                   max(to_x(x0), to_x(x1)) + 0.9, max(to_y(y0), to_y(y1)) + 0.9, CLOCK_COLOUR)

    # SPARE CELL CLUSTERS
    for x, y in layout["spares"]:
        canvas.box(to_x(x) - 3.5, to_y(y) - 3.5, to_x(x) + 3.5, to_y(y) + 3.5, SPARE_COLOUR)
        canvas.frame(to_x(x) - 3.5, to_y(y) - 3.5, to_x(x) + 3.5, to_y(y) + 3.5, TEXT_COLOUR, 0.8)

    # LABELS BESIDE SMALL MACROS
    outside_labels(canvas, unlabelled, (to_x(die_left), to_y(die_top), to_x(die_right), to_y(die_bottom)))

    # DIE AND CORE OUTLINE
    canvas.frame(to_x(core[0]), to_y(core[3]), to_x(core[2]), to_y(core[1]), (0.35, 0.35, 0.38), 1.0)
    canvas.frame(to_x(die_left) - 1.5, to_y(die_top) - 1.5, to_x(die_right) + 1.5, to_y(die_bottom) + 1.5,
                 TEXT_COLOUR, 1.5)

    # TITLE
    title = layout["design"] + ("   " + arguments.title if arguments.title else "")
    canvas.text(title, plot_left, 9, 15, TEXT_COLOUR)
    die_text = f"die {(die_right - die_left) / units:.1f} x {(die_top - die_bottom) / units:.1f} um"
    canvas.text(die_text, to_x(die_right) - text_width(die_text, 10), 13, 10, TEXT_COLOUR)

    # LEGEND
    size = 10
    column = (width - 2 * plot_left) / max(4, len(counts))
    x, y = plot_left, to_y(die_bottom) + 12
    for (kind, master), count in sorted(counts.items(), key=lambda item: -item[1]):
        colour = KINDS.get(master, OTHER_MACRO)[1]
        canvas.box(x, y, x + 22, y + 2 * size + 2, colour, 0.88)
        canvas.text(kind, x + 28, y, size, TEXT_COLOUR)
        canvas.text(f"{count} x {master}", x + 28, y + size + 4, 8, TEXT_COLOUR)
        x += column
    size = 9
    labels = ["cell density", f"clock H-tree, {len(layout['clock_nets'])} nets",
              "straps " + " ".join(arguments.strap_layers), "die, core",
              f"spares, {len(layout['spares'])} clusters"]
    x, y = plot_left, y + 32
    for level in range(8):
        value = (level + 1) / 8
        canvas.box(x + level * 2.75, y, x + level * 2.75 + 2.75, y + size + 2,
                   tuple((1.0 - value) + value * CELL_DARKEST), 1.0)
    canvas.frame(x, y, x + 22, y + size + 2, (0.6, 0.6, 0.6), 0.6)
    anchors = [plot_left]
    for label in labels[:-1]:
        anchors.append(anchors[-1] + 28 + text_width(label, size) + 26)
    canvas.box(anchors[1], y + size / 2 - 0.5, anchors[1] + 22, y + size / 2 + 2.5, CLOCK_COLOUR)
    canvas.box(anchors[2], y + size / 2, anchors[2] + 22, y + size / 2 + 2, STRAP_COLOUR, 0.35)
    canvas.frame(anchors[3], y, anchors[3] + 22, y + size + 2, TEXT_COLOUR, 1.5)
    canvas.frame(anchors[3] + 4, y + 3, anchors[3] + 18, y + size - 1, (0.35, 0.35, 0.38), 1.0)
    canvas.box(anchors[4] + 7, y + 1, anchors[4] + 15, y + size + 1, SPARE_COLOUR)
    canvas.frame(anchors[4] + 7, y + 1, anchors[4] + 15, y + size + 1, TEXT_COLOUR, 0.8)
    for anchor, label in zip(anchors, labels):
        canvas.text(label, anchor + 28, y + 1, size, TEXT_COLOUR)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
    canvas.save(arguments.png)
    print(f"{len(layout['macros'])} macros, {len(cells)} cells, {len(layout['straps'])} straps, "
          f"{len(layout['clock_nets'])} clock nets with {len(layout['clock_wires'])} wires")
    print(f"wrote {arguments.png} ({os.path.getsize(arguments.png) // 1024} kB) in "
          f"{time.time() - started:.0f} s, {parsed - started:.0f} s of it reading")
    return 0


if __name__ == "__main__":
    sys.exit(main())
