# ============================================================================
# clock_picture.py    clock tree picture coloured by arrival
# ============================================================================

import argparse
import math
import sys
from pathlib import Path

import pya

LEVELS   = 32
RAMP     = (0x30123b, 0x4662d7, 0x36aaf9, 0x1ae4b6, 0x72fe5e, 0xc8ef34, 0xfaba39, 0xf66b19, 0xca2a04, 0x7a0403)
WIDTH_PX = 1400
DIE      = 0x000000
MACRO    = 0x2b6cb0
REGISTER = 0xe4e4e4
UPPER    = 0x303030
LOWER    = 0x9a9a9a
KEY      = 0xb0b0b0
INK      = 0x000000

UPPER_WIDTH = 0.4
LOWER_WIDTH = 0.15

# Dot radius in um, and the kinds drawn at each size
SIZES = {
    "large":  (1.6, ("trunk", "root", "quadrant")),
    "medium": (0.9, ("tap", "gate_drive", "mid", "macro_buffer", "gate")),
    "small":  (0.5, ("leaf", "delay", "other")),
}
UPPER_DRIVERS = ("port", "trunk", "root", "quadrant")
KINDS = tuple(kind for _, kinds in SIZES.values() for kind in kinds)
FIELDS = {"source": 2, "die": 4, "port": 3, "edge": 6, "cell": 6, "register": 4, "macro": 5, "sink": 3, "done": 0}


def fail(message):
    sys.exit(f"clock_picture.py: {message}")


# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

def read_tree(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    tree = {"cells": [], "edges": [], "registers": [], "macros": [], "sinks": [], "die": None, "port": None,
            "source": None, "done": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        tag, *words = line.split() or [""]
        if FIELDS.get(tag) != len(words) or tree["done"]:
            fail(f"{path}:{number}: cannot parse {line!r}")
        try:
            if tag == "source":
                tree["source"] = words
            elif tag == "die":
                tree["die"] = [float(value) for value in words]
            elif tag == "port":
                tree["port"] = (words[0], float(words[1]), float(words[2]))
            elif tag == "edge":
                tree["edges"].append((words[0], *(float(value) for value in words[1:5]), words[5]))
            elif tag == "cell":
                name, kind, master, x, y, arrival = words
                if kind not in KINDS:
                    raise ValueError
                tree["cells"].append((name, kind, master, float(x), float(y), float(arrival)))
            elif tag == "register":
                tree["registers"].append([float(value) for value in words])
            elif tag == "macro":
                tree["macros"].append((words[0], *(float(value) for value in words[1:])))
            elif tag == "sink":
                if words[1] not in ("register", "macro"):
                    raise ValueError
                tree["sinks"].append((words[0], words[1], float(words[2])))
            else:
                tree["done"] = True
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line!r}")
    if not tree["done"]:
        fail(f"{path}: incomplete, no done line")
    for key in ("source", "die", "port"):
        if tree[key] is None:
            fail(f"{path}: no {key} line")
    if not tree["cells"]:
        fail(f"{path}: no clock buffer or clock gate")
    if not tree["sinks"]:
        fail(f"{path}: no clock sink")
    return tree


# ----------------------------------------------------------------------------
# Drawing helpers
# ----------------------------------------------------------------------------

def ramp(fraction):
    position = fraction * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    share = position - low
    channels = [((RAMP[low] >> shift & 0xff) * (1 - share) + (RAMP[low + 1] >> shift & 0xff) * share) for shift in (16, 8, 0)]
    return sum(round(value) << shift for value, shift in zip(channels, (16, 8, 0)))


def darker(colour, factor=0.55):
    return sum(round((colour >> shift & 0xff) * factor) << shift for shift in (16, 8, 0))


def write(shapes, text, x, y, height, valign=pya.VAlign.VAlignBottom, halign=pya.HAlign.HAlignLeft):
    label = pya.DText(text, pya.DTrans(pya.DVector(x, y)), height, -1)
    label.valign = valign
    label.halign = halign
    shapes.insert(label)


def dot(shapes, x, y, radius, square=False):
    box = pya.DBox(x - radius, y - radius, x + radius, y + radius)
    shapes.insert(box if square else pya.DPolygon.ellipse(box, 24))


def line(shapes, x0, y0, x1, y1, width):
    shapes.insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], width))


def ticks(low, high):
    step = 10 ** math.floor(math.log10(max(high - low, 1e-3) / 5))
    step *= next(factor for factor in (1, 2, 2.5, 5, 10) if (high - low) / (step * factor) <= 6)
    return [step * count for count in range(math.ceil(low / step), math.floor(high / step) + 1)]


def short_name(name):
    parts = name.split(".")
    if len(parts) > 1 and parts[-1] == "u_macro":
        parts.pop()
    return " ".join(part.removeprefix("u_") for part in parts)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Draw the clock tree dumped by flow/clock_picture.tcl.")
parser.add_argument("tree", type=Path, help="dump of flow/clock_picture.tcl")
parser.add_argument("png", type=Path, help="picture to write")
parser.add_argument("--scale-from", type=float, help="arrival in ps at the foot of the colour scale, below which "
                    "every cell takes the first colour (default the earliest cell)")
arguments = parser.parse_args()

tree = read_tree(arguments.tree)
x0, y0, x1, y1 = tree["die"]
database, parasitics = tree["source"]
port_name, port_x, port_y = tree["port"]

sinks = tree["sinks"]
latest = max(sinks, key=lambda sink: sink[2])
earliest = min(sinks, key=lambda sink: sink[2])
macro_arrivals = {sink[0].rsplit("/", 1)[0]: sink[2] for sink in sinks if sink[1] == "macro"}
registers = [sink[2] for sink in sinks if sink[1] == "register"]
if not registers:
    fail(f"{arguments.tree}: no register among the sinks")

arrivals = [cell[5] for cell in tree["cells"]] + list(macro_arrivals.values())
earliest_cell, high = min(arrivals), max(arrivals)
low = earliest_cell if arguments.scale_from is None else arguments.scale_from
if low >= high:
    fail(f"the colour scale would start at {low:.1f} ps, after the latest cell at {high:.1f} ps")
span = high - low


def level_of(arrival):
    return max(0, min(LEVELS - 1, int((arrival - low) / span * LEVELS)))


counts = {kind: sum(1 for cell in tree["cells"] if cell[1] == kind) for kind in KINDS}
source = "estimated from the placement" if parasitics == "estimate" else f"from {parasitics}"
caption = [
    f"{port_name} tree at SS, {database}, parasitics {source}",
    f"insertion {earliest[2]:.1f} to {latest[2]:.1f} ps, skew {latest[2] - earliest[2]:.1f} ps "
    f"over {len(sinks)} sinks ({len(macro_arrivals)} macros)",
    f"earliest {earliest[0]}, latest {latest[0]}",
]

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("clock")
styles = {}


def layer(name, colour, frame=None, hollow=False, width=0):
    styles[name] = (picture.layer(len(styles) + 1, 0), colour, colour if frame is None else frame, hollow, width)
    return canvas.shapes(styles[name][0])


# Later layers are drawn over earlier ones.
register_marks = layer("register", REGISTER)
macro_marks = layer("macro", MACRO, hollow=True, width=2)
outline = layer("die", DIE, hollow=True, width=2)
lower_lines = layer("lower", LOWER)
upper_lines = layer("upper", UPPER)
colours = [ramp((level + 0.5) / LEVELS) for level in range(LEVELS)]
dots = {size: [layer(f"{size}{level}", colour, darker(colour), width=1) for level, colour in enumerate(colours)]
        for size in SIZES}
bar = [layer(f"bar{level}", colour) for level, colour in enumerate(colours)]
key_marks = layer("key", KEY, darker(KEY), width=1)
ink = layer("ink", INK)
text_um = 0.024 * (y1 - y0)

# Die, registers and macros
outline.insert(pya.DBox(x0, y0, x1, y1))
for box in tree["registers"]:
    register_marks.insert(pya.DBox(*box))
for name, *box in tree["macros"]:
    macro_marks.insert(pya.DBox(*box))
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    write(ink, short_name(name), centre_x, centre_y + 0.15 * text_um, 0.85 * text_um,
          pya.VAlign.VAlignBottom, pya.HAlign.HAlignCenter)
    if name in macro_arrivals:
        write(ink, f"{macro_arrivals[name]:.1f} ps", centre_x, centre_y - 0.15 * text_um, 0.85 * text_um,
              pya.VAlign.VAlignTop, pya.HAlign.HAlignCenter)

# Nets above the registers
for driver, ax, ay, bx, by, _ in tree["edges"]:
    if driver in UPPER_DRIVERS:
        line(upper_lines, ax, ay, bx, by, UPPER_WIDTH)
    else:
        line(lower_lines, ax, ay, bx, by, LOWER_WIDTH)

# Clock cells, the larger over the smaller
for size, (radius, kinds) in SIZES.items():
    for name, kind, master, x, y, arrival in tree["cells"]:
        if kind in kinds:
            dot(dots[size][level_of(arrival)], x, y, radius, square=kind == "gate")

# Clock pin
pin_half = 1.2
ink.insert(pya.DBox(port_x - pin_half, port_y - pin_half, port_x + pin_half, port_y + pin_half))
write(ink, port_name, port_x, y0 - 0.3 * text_um, text_um, pya.VAlign.VAlignTop, pya.HAlign.HAlignCenter)

# Colour bar
bar_left = x1 + 0.04 * (x1 - x0)
bar_right = bar_left + 0.03 * (x1 - x0)
step = (y1 - y0) / LEVELS
for level in range(LEVELS):
    bar[level].insert(pya.DBox(bar_left, y0 + level * step, bar_right, y0 + (level + 1) * step))
outline.insert(pya.DBox(bar_left, y0, bar_right, y1))
foot = f"{low:.1f} min" if arguments.scale_from is None else f"<= {low:.1f}"
marks = [(low, foot), (high, f"{high:.1f} max")]
marks += [(value, f"{value:g}") for value in ticks(low, high)
          if all(abs(value - edge) / span * (y1 - y0) > 1.3 * text_um for edge in (low, high))]
for value, text in marks:
    y = y0 + (value - low) / span * (y1 - y0)
    line(ink, bar_right, y, bar_right + 1.5, y, 0.3)
    write(ink, text, bar_right + 2.5, y, text_um, pya.VAlign.VAlignCenter)
write(ink, "arrival at SS, ps", bar_left, y1 + 1.0 * text_um, text_um)
right = bar_right + 12 * text_um

# Caption
for row, text in enumerate(reversed(caption)):
    write(ink, text, x0, y1 + (2.8 + 1.6 * row) * text_um, text_um)
top = y1 + (2.8 + 1.6 * len(caption)) * text_um

# Key
entries = [
    (("dot", "large"), f"trunk, root, quadrant ({counts['trunk'] + counts['root'] + counts['quadrant']})"),
    (("dot", "medium"), f"tap, gate driver, mid ({counts['tap'] + counts['gate_drive'] + counts['mid']})"),
    (("square", "medium"), f"clock gate ({counts['gate']})"),
    (("dot", "medium"), f"macro buffer ({counts['macro_buffer']})"),
    (("dot", "small"), f"leaf, delay ({counts['leaf'] + counts['delay']})"),
]
if counts["other"]:
    entries.append((("dot", "small"), f"other ({counts['other']})"))
entries += [
    (("line", UPPER_WIDTH), "port to quadrant nets"),
    (("line", LOWER_WIDTH), "nets below the quadrants"),
    (("box", None), f"register ({len(registers)})"),
]
column_width = (right - x0) / 3
rows = math.ceil(len(entries) / 3)
for index, ((shape, size), text) in enumerate(entries):
    x = x0 + (index // rows) * column_width
    y = y0 - (2.6 + 1.7 * (index % rows)) * text_um
    if shape == "line":
        line(upper_lines if size == UPPER_WIDTH else lower_lines, x, y, x + 3.2, y, size)
    elif shape == "box":
        register_marks.insert(pya.DBox(x, y - 0.6, x + 3.2, y + 0.6))
    else:
        dot(key_marks, x + 1.6, y, SIZES[size][0], square=shape == "square")
    write(ink, text, x + 4.6, y, text_um, pya.VAlign.VAlignCenter)
bottom = y0 - (2.6 + 1.7 * (rows - 1) + 1.0) * text_um

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(picture, False)
view.clear_layers()
for name, (index, colour, frame, hollow, width) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Texts have no extent in the cell's box, so the frame is set by hand.
margin = 1.5 * text_um
frame = pya.DBox(x0 - margin, bottom - margin, right + margin, top + margin)
height_px = round(WIDTH_PX * frame.height() / frame.width())
view.zoom_box(frame)
arguments.png.parent.mkdir(parents=True, exist_ok=True)
view.save_image(str(arguments.png), WIDTH_PX, height_px)

for text in caption:
    print(f"{arguments.png}: {text}")
print(f"{arguments.png}: registers {min(registers):.1f} to {max(registers):.1f} ps, "
      f"clock cells {earliest_cell:.1f} to {high:.1f} ps, colours from {low:.1f} ps")
print(f"{arguments.png}: " + ", ".join(f"{counts[kind]} {kind}" for kind in KINDS if counts[kind]))
