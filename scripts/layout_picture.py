#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# Floorplan picture of a routed DEF
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as db

# Cells of the top's placed clock trunks
TRUNK_CELLS = re.compile(r"^(clk_(smp|half|qtr)_(trunk|centre|north|south)_buffer|det_[we]_clk_channel_buffer"
                         r"|srv_clk_(spine|edge)_buffer|u_clk_ctrl\.u_(mux|fwd|dly)_)")
PORT_BUFFER = re.compile(r"^sg13g2_buf_")
SRAM_MASTER = re.compile(r"^RM_IHPSG13_")
STRAP_LAYERS = ("TopMetal1", "TopMetal2")

# Colours
WHITE = (1.0, 1.0, 1.0)
INK = (0.13, 0.13, 0.15)
ROW_AREA = (0.93, 0.94, 0.95)
OUTLINE = (0.20, 0.22, 0.30)
SRAM = (0.96, 0.66, 0.23)
SRAM_EDGE = (0.55, 0.33, 0.02)
PORT_BUFFER_COLOUR = (0.84, 0.12, 0.10)
TRUNK = (0.78, 0.08, 0.60)
STRAP = (0.35, 0.35, 0.40)
PIN = (0.05, 0.45, 0.20)
STRAP_ALPHA = 0.22
DENSITY_RAMP = [(0.0, (0.86, 0.91, 0.97)), (0.25, (0.68, 0.81, 0.92)), (0.5, (0.38, 0.60, 0.80)),
                (0.75, (0.15, 0.38, 0.65)), (1.0, (0.03, 0.19, 0.42))]


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Size and class of every macro and site, in um."""
    sizes, classes = {}, {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and words[:1] == ["CLASS"]:
                    classes.setdefault(name, " ".join(words[1:]).rstrip(" ;"))
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes, classes


def statements(lines):
    """DEF statements of one section, each as a list of words."""
    words = []
    for line in lines:
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []


def groups(words):
    """Coordinate groups ( x y [ext] ) of a word list, '*' kept."""
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index)
            found.append(words[index + 1:end])
            index = end
        index += 1
    return found


class Design:
    def __init__(self, path, with_nets):
        self.components = []
        self.pins = []
        self.rows = []
        self.stripes = []
        self.nets = []
        self.die = None
        self.micron = 1000.0
        sections = {}
        section = None
        with open(path) as text:
            for line in text:
                head = line.split(None, 1)[0] if line.strip() else ""
                if section is None:
                    if head == "UNITS":
                        self.micron = float(line.split()[3])
                    elif head == "DIEAREA":
                        points = groups(line.split())
                        self.die = [float(value) / self.micron for value in points[0] + points[1]]
                    elif head == "ROW":
                        self.rows.append(line.split())
                    elif head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        if head == "NETS" and not with_nets:
                            break
                        section = head
                        sections[section] = []
                    continue
                if head == "END" and line.split()[1] == section:
                    section = None
                    continue
                sections[section].append(line)
        if self.die is None:
            sys.exit(f"layout_picture: {path} has no DIEAREA")
        self.read_components(sections.get("COMPONENTS", []))
        self.read_pins(sections.get("PINS", []))
        self.read_stripes(sections.get("SPECIALNETS", []))
        if with_nets:
            self.read_nets(sections.get("NETS", []))

    def um(self, value):
        return float(value) / self.micron

    def read_components(self, lines):
        for words in statements(lines):
            if words[0] != "-" or ("PLACED" not in words and "FIXED" not in words):
                continue
            status = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            x, y = self.um(words[status + 2]), self.um(words[status + 3])
            self.components.append((words[1], words[2], x, y, words[status + 5]))

    def read_pins(self, lines):
        for words in statements(lines):
            if "SPECIAL" in words or "LAYER" not in words or "PLACED" not in words:
                continue
            layer = words.index("LAYER")
            box = [self.um(value) for value in groups(words[layer:layer + 10])[0] + groups(words[layer:layer + 10])[1]]
            place = words.index("PLACED")
            x, y = self.um(words[place + 2]), self.um(words[place + 3])
            self.pins.append((words[1], x + box[0], y + box[1], x + box[2], y + box[3]))

    def read_stripes(self, lines):
        for words in statements(lines):
            segment = []
            for word in words + ["NEW"]:
                if word == "NEW":
                    if len(segment) > 2 and segment[0] in STRAP_LAYERS and "STRIPE" in segment:
                        points = [point for point in groups(segment) if len(point) == 2]
                        if len(points) == 2:
                            width = self.um(segment[1])
                            first = [self.um(value) for value in points[0]]
                            second = [first[i] if points[1][i] == "*" else self.um(points[1][i]) for i in (0, 1)]
                            self.stripes.append((segment[0], width, first, second))
                    segment = []
                elif word not in ("+", "ROUTED", "FIXED", "COVER", "SHIELD"):
                    segment.append(word)

    def read_nets(self, lines):
        for words in statements(lines):
            if words[0] != "-":
                continue
            end = words.index("+") if "+" in words else len(words) - 1
            connections = [tuple(group) for group in groups(words[2:end])]
            wires = []
            if "ROUTED" in words:
                segment = []
                for word in words[words.index("ROUTED") + 1:] + ["NEW"]:
                    if word in ("NEW", "+", ";"):
                        points, last = [], None
                        for group in groups(segment):
                            if len(group) not in (2, 3):
                                continue
                            x = last[0] if group[0] == "*" else self.um(group[0])
                            y = last[1] if group[1] == "*" else self.um(group[1])
                            last = (x, y)
                            points.append(last)
                        if len(points) > 1:
                            wires.append(points)
                        segment = []
                        if word == "+":
                            break
                    else:
                        segment.append(word)
            self.nets.append((words[1], connections, wires))


def row_boxes(design, sizes):
    """Boxes of the placement rows, in um."""
    boxes = []
    for row in design.rows:
        site_width, site_height = sizes[row[2]]
        x, y = design.um(row[3]), design.um(row[4])
        count = int(row[7]) if row[6] == "DO" else 1
        boxes.append((x, y, x + count * site_width, y + site_height))
    return boxes


def place_box(origin_x, origin_y, orient, width, height, box):
    """Box of a master (x0, y0, x1, y1) placed with a DEF orientation."""
    x0, y0, x1, y1 = box
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        sys.exit(f"layout_picture: orientation {orient} of a block is not handled")
    return (origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)


def cell_boxes(design, sizes, classes):
    """Standard cells (spacers aside) and macros of a design, as boxes in um."""
    cells, macros = [], []
    for name, master, x, y, orient in design.components:
        if master not in sizes:
            sys.exit(f"layout_picture: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macros.append((name, master, orient, (x, y, x + width, y + height)))
        elif not kind.endswith("SPACER"):
            cells.append((x, y, x + width, y + height))
    return cells, macros


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

class Canvas:
    def __init__(self, width, height):
        self.pixels = np.ones((height, width, 3))
        self.width, self.height = width, height
        self.font = db.TextGenerator.default_generator()

    def area(self, left, top, right, bottom):
        left, right = max(0, int(np.floor(left + 0.5))), min(self.width, int(np.floor(right + 0.5)))
        top, bottom = max(0, int(np.floor(top + 0.5))), min(self.height, int(np.floor(bottom + 0.5)))
        return slice(top, max(top, bottom)), slice(left, max(left, right))

    def fill(self, left, top, right, bottom, colour, alpha=1.0):
        area = self.pixels[self.area(left, top, right, bottom)]
        area[:] = area * (1 - alpha) + np.array(colour) * alpha

    def frame(self, left, top, right, bottom, colour, width=1):
        self.fill(left, top, right, top + width, colour)
        self.fill(left, bottom - width, right, bottom, colour)
        self.fill(left, top, left + width, bottom, colour)
        self.fill(right - width, top, right, bottom, colour)

    def text(self, left, top, string, size, colour=INK):
        """Text of cap height 'size' px at a top-left corner, returns its width."""
        region = self.font.text(string.upper(), 0.001, size / 0.8, False, size * 0.03)
        box = region.bbox()
        region.move(-box.left, -box.bottom)
        columns, lines = box.width() // 1000 + 2, box.height() // 1000 + 2
        cover = np.array(region.rasterize(db.Point(0, 0), db.Vector(1000, 1000), columns, lines), float) / 1e6
        cover = np.clip(cover[::-1], 0, 1)[..., None]
        left, top = int(round(left)), int(round(top))
        area = self.pixels[top:top + lines, left:left + columns]
        cover = cover[:area.shape[0], :area.shape[1]]
        area[:] = area * (1 - cover) + np.array(colour) * cover
        return box.width() / 1000

    def save(self, path):
        rgb = (np.clip(self.pixels, 0, 1) * 255 + 0.5).astype(np.uint8)
        raw = b"".join(b"\x00" + row.tobytes() for row in rgb)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                      + chunk(b"IEND", b""))


def ramp(values):
    """Density ramp colour of an array of values in 0 to 1."""
    stops = np.array([stop for stop, _ in DENSITY_RAMP])
    colours = np.array([colour for _, colour in DENSITY_RAMP])
    return np.stack([np.interp(values, stops, colours[:, channel]) for channel in range(3)], axis=-1)


class Map:
    """Die coordinates in um mapped onto a part of the canvas."""

    def __init__(self, canvas, die, left, top, scale):
        self.canvas, self.die = canvas, die
        self.left, self.top, self.scale = left, top, scale

    def x(self, value):
        return self.left + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.top + (self.die[3] - value) * self.scale

    def pixels(self, box, grow=0.0):
        return self.canvas.area(self.x(box[0]) - grow, self.y(box[3]) - grow, self.x(box[2]) + grow,
                                self.y(box[1]) + grow)

    def box(self, box, colour, alpha=1.0, grow=0.0):
        area = self.canvas.pixels[self.pixels(box, grow)]
        area[:] = area * (1 - alpha) + np.array(colour) * alpha

    def frame(self, box, colour, width=1):
        self.canvas.frame(self.x(box[0]), self.y(box[3]), self.x(box[2]), self.y(box[1]), colour, width)

    def line(self, first, second, colour, width, alpha=1.0):
        half = width / 2
        self.canvas.fill(min(self.x(first[0]), self.x(second[0])) - half, min(self.y(first[1]), self.y(second[1])) - half,
                         max(self.x(first[0]), self.x(second[0])) + half, max(self.y(first[1]), self.y(second[1])) + half,
                         colour, alpha)

    def density(self, cells, tile, mask):
        """Cell area per tile, drawn on every pixel whose mask is set."""
        columns = int(np.ceil((self.die[2] - self.die[0]) / tile))
        lines = int(np.ceil((self.die[3] - self.die[1]) / tile))
        boxes = np.array(cells)
        centre_x = (boxes[:, 0] + boxes[:, 2]) / 2 - self.die[0]
        centre_y = (boxes[:, 1] + boxes[:, 3]) / 2 - self.die[1]
        area = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
        grid, _, _ = np.histogram2d(centre_x, centre_y, bins=[columns, lines],
                                    range=[[0, columns * tile], [0, lines * tile]], weights=area)
        grid = np.clip(grid / (tile * tile), 0, 1)
        occupied = np.histogram2d(centre_x, centre_y, bins=[columns, lines],
                                  range=[[0, columns * tile], [0, lines * tile]])[0] > 0
        top, bottom = int(self.y(self.die[3])), int(self.y(self.die[1]))
        left, right = int(self.x(self.die[0])), int(self.x(self.die[2]))
        rows = (self.die[3] - (np.arange(top, bottom) + 0.5 - self.top) / self.scale - self.die[1]) // tile
        cols = ((np.arange(left, right) + 0.5 - self.left) / self.scale) // tile
        rows = np.clip(rows.astype(int), 0, lines - 1)
        cols = np.clip(cols.astype(int), 0, columns - 1)
        values = grid[cols[None, :], rows[:, None]]
        shown = occupied[cols[None, :], rows[:, None]] & mask[top:bottom, left:right]
        area = self.canvas.pixels[top:bottom, left:right]
        area[shown] = ramp(values[shown])
        return grid[occupied]


# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

def legend(canvas, left, top, entries, size):
    """Swatches with their names, then the density ramp."""
    line = size * 2.2
    y = top
    for kind, colour, name in entries:
        if kind == "box":
            canvas.fill(left, y, left + 2.2 * size, y + size, colour)
            canvas.frame(left, y, left + 2.2 * size, y + size, SRAM_EDGE if colour == SRAM else OUTLINE)
        elif kind == "frame":
            canvas.frame(left, y, left + 2.2 * size, y + size, colour, 2)
        elif kind == "line":
            canvas.fill(left, y + size / 2 - 1, left + 2.2 * size, y + size / 2 + 1, colour)
        elif kind == "dots":
            for step in range(3):
                canvas.fill(left + step * 0.8 * size, y + size / 2 - 1.5, left + step * 0.8 * size + 3,
                            y + size / 2 + 1.5, colour)
        elif kind == "strap":
            canvas.fill(left, y + size / 2 - 1, left + 2.2 * size, y + size / 2 + 1, colour, STRAP_ALPHA)
        canvas.text(left + 3 * size, y, name, size)
        y += line
    y += size * 0.6
    canvas.text(left, y, "Cell density", size)
    y += size * 1.8
    ramp_width = int(8 * size)
    shades = ramp(np.linspace(0, 1, ramp_width))
    canvas.pixels[int(y):int(y + size), int(left):int(left) + ramp_width] = shades[None, :, :]
    canvas.frame(left, y, left + ramp_width, y + size, OUTLINE)
    y += size * 1.5
    canvas.text(left, y, "0", size * 0.85)
    canvas.text(left + ramp_width - 3.2 * size, y, "100 %", size * 0.85)
    return y + size * 2


def scale_bar(canvas, left, top, scale, length, size):
    canvas.fill(left, top, left + length * scale, top + 2, INK)
    canvas.fill(left, top - 4, left + 1, top + 6, INK)
    canvas.fill(left + length * scale - 1, top - 4, left + length * scale, top + 6, INK)
    canvas.text(left, top + 9, f"{length:g} um", size * 0.85)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draws the floorplan of a routed DEF as a PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", help="DEF of the partition drawn inside each block instance")
    parser.add_argument("--width", type=int, default=960, help="picture width in pixels")
    parser.add_argument("--tile", type=float, default=20.0, help="density tile in um, rounded to whole rows")
    arguments = parser.parse_args()

    sizes, classes = read_lef(arguments.lef)
    top_level = arguments.partition is not None
    design = Design(arguments.def_file, with_nets=top_level)
    cells, macros = cell_boxes(design, sizes, classes)
    rows = row_boxes(design, sizes)
    srams = [macro for macro in macros if SRAM_MASTER.match(macro[1])]
    blocks = [macro for macro in macros if not SRAM_MASTER.match(macro[1])]

    # Partition contents placed in each block instance
    if top_level:
        partition = Design(arguments.partition, with_nets=False)
        inner_cells, inner_macros = cell_boxes(partition, sizes, classes)
        inner_rows = row_boxes(partition, sizes)
        width, height = partition.die[2] - partition.die[0], partition.die[3] - partition.die[1]
        for name, master, orient, box in blocks:
            cells += [place_box(box[0], box[1], orient, width, height, cell) for cell in inner_cells]
            rows += [place_box(box[0], box[1], orient, width, height, row) for row in inner_rows]
            srams += [(name, master, orient, place_box(box[0], box[1], orient, width, height, macro[3]))
                      for macro in inner_macros]

    # Layout of the picture
    die = design.die
    size = 11 if arguments.width < 900 else 12
    panel = 17 * size
    margin = 14
    scale = (arguments.width - panel - 3 * margin) / (die[2] - die[0])
    map_height = (die[3] - die[1]) * scale
    height = int(np.ceil(map_height + 2 * margin))
    canvas = Canvas(arguments.width, max(height, int(26 * size)))
    view = Map(canvas, die, margin, margin, scale)
    label = size * 1.1

    # Rows, then cell density on them and in the blocks
    mask = np.zeros((canvas.height, canvas.width), bool)
    for box in rows:
        view.box(box, ROW_AREA)
        mask[view.pixels(box)] = True
    row_height = sizes["CoreSite"][1]
    tile = max(1, round(arguments.tile / row_height)) * row_height
    densities = view.density(cells, tile, mask)

    # Power straps, dimmed
    for layer, strap_width, first, second in design.stripes:
        view.line(first, second, STRAP, max(1, round(strap_width * scale)), STRAP_ALPHA)

    # SRAMs and block outlines
    for name, master, orient, box in srams:
        view.box(box, SRAM)
        view.frame(box, SRAM_EDGE)
    for name, master, orient, box in blocks:
        view.frame(box, OUTLINE, 2)

    # Port buffers and clock trunks
    port_buffers = set()
    trunk_wires = []
    masters = {component[0]: component[1] for component in design.components}
    places = {component[0]: component for component in design.components}
    for name, connections, wires in design.nets:
        instances = [connection[0] for connection in connections if connection[0] != "PIN"]
        if len(instances) == 1 and len(connections) == 2 and any(c[0] == "PIN" for c in connections):
            if PORT_BUFFER.match(masters.get(instances[0], "")):
                port_buffers.add(instances[0])
        if any(TRUNK_CELLS.match(instance.replace("\\", "")) for instance in instances):
            trunk_wires += wires
    for instance in sorted(port_buffers):
        _, master, x, y, orient = places[instance]
        view.box((x, y, x + sizes[master][0], y + sizes[master][1]), PORT_BUFFER_COLOUR, grow=1.5)
    for points in trunk_wires:
        for first, second in zip(points, points[1:]):
            view.line(first, second, TRUNK, 2)

    # Instance and spine names
    for name, master, orient, box in blocks:
        width = len(name) * 0.75 * label
        left = (view.x(box[0]) + view.x(box[2]) - width) / 2
        top = (view.y(box[1]) + view.y(box[3]) - label) / 2
        canvas.fill(left - 4, top - 4, left + width + 4, top + label + 5, WHITE, 0.85)
        canvas.text(left, top, name, label)
    if len(blocks) == 4:
        west = max(box[2] for name, master, orient, box in blocks if box[0] < (die[0] + die[2]) / 2)
        east = min(box[0] for name, master, orient, box in blocks if box[0] > (die[0] + die[2]) / 2)
        middle = (view.x(west) + view.x(east)) / 2
        width = 5 * 0.75 * label
        top = view.y(die[3]) + 0.1 * map_height
        canvas.fill(middle - width / 2 - 4, top - 4, middle + width / 2 + 4, top + label + 5, WHITE, 0.85)
        canvas.text(middle - width / 2, top, "Spine", label)

    # Pins and SRAM tracks of the partition
    if not top_level:
        for name, master, orient, box in srams:
            track = re.search(r"g_track\\?\[(\d+)\\?\]", name)
            if track:
                text = f"Track {track.group(1)}"
                canvas.text((view.x(box[0]) + view.x(box[2]) - len(text) * 0.75 * label) / 2,
                            (view.y(box[1]) + view.y(box[3]) - label) / 2, text, label)
        for name, x0, y0, x1, y1 in design.pins:
            centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
            if min(abs(centre_x - die[0]), abs(centre_x - die[2])) < min(abs(centre_y - die[1]), abs(centre_y - die[3])):
                view.line((centre_x - 4 / scale, centre_y), (centre_x + 4 / scale, centre_y), PIN, 2)
            else:
                view.line((centre_x, centre_y - 4 / scale), (centre_x, centre_y + 4 / scale), PIN, 2)
    view.frame(die, OUTLINE, 1)

    # Legend
    entries = []
    if top_level:
        entries.append(("frame", OUTLINE, "Partition"))
    entries.append(("box", SRAM, "SRAM"))
    entries.append(("box", ROW_AREA, "Empty rows"))
    if port_buffers:
        entries.append(("dots", PORT_BUFFER_COLOUR, "Port buffer"))
    if trunk_wires:
        entries.append(("line", TRUNK, "Clock trunk"))
    if not top_level:
        entries.append(("line", PIN, "Pin"))
    entries.append(("strap", STRAP, "Power strap"))
    panel_left = arguments.width - panel - margin + size
    bottom = legend(canvas, panel_left, margin, entries, size)
    scale_bar(canvas, panel_left, bottom + size, scale, 500 if top_level else 200, size)

    canvas.save(arguments.png_file)
    print(f"layout_picture: {arguments.png_file} {canvas.width} x {canvas.height} px, {len(cells)} cells, "
          f"{len(srams)} SRAMs, {len(port_buffers)} port buffers, {len(trunk_wires)} trunk wires, "
          f"density {densities.mean():.2f} mean, {densities.max():.2f} most per {tile:g} um tile")
    return 0


if __name__ == "__main__":
    sys.exit(main())
