#!/usr/bin/env python3
# ============================================================================
# ir_picture.py    static IR-drop map and table of one supply net
# ============================================================================

import argparse
import csv
import math
import statistics
import sys
import tomllib
from pathlib import Path

import pya

COLUMNS   = ("Instance", "X location", "Y location", "Voltage")
BIN_UM    = 2.0
TABLE_UM  = 25.0
LEVELS    = 24
RAMP      = (0x440154, 0x3b528b, 0x21918c, 0x5ec962, 0xfde725)
IMAGE     = (960, 540)
DIE       = 0x000000
MACRO     = 0x7f7f7f
FEED      = 0xffffff
WORST     = 0xd00000
INK       = 0x000000


def fail(message):
    sys.exit(f"ir_picture.py: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_nodes(path):
    """(instance, x, y, volts) of every row of a voltage file."""
    if not path.is_file():
        fail(f"{path}: no such file")
    if path.stat().st_size == 0:
        fail(f"{path}: empty file")
    nodes = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows)
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path}: no column {', '.join(repr(name) for name in missing)} in the header")
        index = [header.index(name) for name in COLUMNS]
        for row in rows:
            try:
                if len(row) != len(header):
                    raise ValueError
                x, y, volts = (float(row[column]) for column in index[1:])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{rows.line_num}: cannot parse {','.join(row)!r}")
            nodes.append((row[index[0]].replace("\\", ""), x, y, volts))
    if not nodes:
        fail(f"{path}: no rows under the header")
    return nodes


def read_survey(path):
    """Die and macro boxes in um from the run's placement survey."""
    if not path.is_file():
        fail(f"{path}: no such file (the die outline comes from it)")
    units, die, blocks, instances = None, None, set(), []
    for line in path.read_text().splitlines():
        tag, *words = line.split("\t")
        if tag == "block":
            units = int(words[0])
            die = [int(value) for value in words[2:6]]
        elif tag == "master" and words[1] == "BLOCK":
            blocks.add(words[0])
        elif tag == "instance":
            instances.append((words[1], [int(value) for value in words[3:7]]))
    if die is None:
        fail(f"{path}: no block line")
    macros = [[value / units for value in box] for master, box in instances if master in blocks]
    return [value / units for value in die], macros


def read_config(path, net):
    """Feed points of the net, and the drop limit in percent if one is set."""
    if not path.is_file():
        fail(f"{path}: no such file")
    config = tomllib.loads(path.read_text())
    feeds = config.get("power", {}).get("sources", {}).get(net)
    if not feeds:
        fail(f"{path}: no power.sources for {net}")
    includes = config.get("include", [])
    limits = [config] + [tomllib.loads(Path(name).read_text()) for name in ([includes] if isinstance(includes, str) else includes)]
    limit = next((table["limits"]["ir_drop_pct"] for table in limits if "ir_drop_pct" in table.get("limits", {})), None)
    return [(x, y) for _, x, y in feeds], limit


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def write_table(path, title, source, drops, die, bin_um, supply_mv, limit):
    """Worst node of each bin_um square, in rows from the south-west corner."""
    x0, y0, x1, y1 = die
    worst = {}
    for drop, name, x, y in drops:
        key = (min(int((y - y0) // bin_um), int((y1 - y0) // bin_um)),
               min(int((x - x0) // bin_um), int((x1 - x0) // bin_um)))
        if key not in worst or drop > worst[key][0]:
            worst[key] = (drop, name, x, y)
    columns = ("Bin x um", "Bin y um", "Drop mV", "Drop %", "Node x um", "Node y um", "Instance")
    rows = []
    for (row, column), (drop, name, x, y) in sorted(worst.items()):
        left, bottom = x0 + column * bin_um, y0 + row * bin_um
        rows.append((f"{left:.0f} to {min(left + bin_um, x1):.0f}", f"{bottom:.0f} to {min(bottom + bin_um, y1):.0f}",
                     f"{drop:.2f}", f"{100 * drop / supply_mv:.3f}", f"{x:.2f}", f"{y:.2f}", name))
    widths = [max(len(heading), *(len(row[index]) for row in rows)) for index, heading in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, source, "", rule, "  ".join(heading.ljust(width) for heading, width in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    if limit is not None:
        lines += ["", f"Limit {limit:g} % ({limit * supply_mv / 100:.2f} mV)."]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Drawing helpers
# ----------------------------------------------------------------------------

def ramp(fraction):
    position = fraction * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    share = position - low
    channels = [((RAMP[low] >> shift & 0xff) * (1 - share) + (RAMP[low + 1] >> shift & 0xff) * share) for shift in (16, 8, 0)]
    return sum(round(value) << shift for value, shift in zip(channels, (16, 8, 0)))


def write(shapes, text, x, y, height, valign=pya.VAlign.VAlignBottom, halign=pya.HAlign.HAlignLeft):
    label = pya.DText(text, pya.DTrans(pya.DVector(x, y)), height, -1)
    label.valign = valign
    label.halign = halign
    shapes.insert(label)


def ticks(top):
    step = 10 ** math.floor(math.log10(top / 5))
    step *= next(factor for factor in (1, 2, 2.5, 5, 10) if top / (step * factor) <= 6)
    return [step * count for count in range(int(top / step + 1e-9) + 1)]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Draw the static IR drop of one supply net from a sign-off run.")
parser.add_argument("run", type=Path, help="sign-off output folder, e.g. build/signoff/dundeen_cbc")
parser.add_argument("net", help="supply net, e.g. VDD")
parser.add_argument("png", type=Path, help="picture to write")
parser.add_argument("--config", type=Path, default=Path("signoff/dundeen_cbc.toml"))
parser.add_argument("--supply", type=float, default=0.7, help="supply voltage of the IR corner in V")
parser.add_argument("--table", type=Path, help="text table of the worst node per bin to write")
parser.add_argument("--table-bin", type=float, default=TABLE_UM, help="bin size of the table in um")
arguments = parser.parse_args()

nodes = read_nodes(arguments.run / "ir" / f"{arguments.net}.voltage.csv")
die, macros = read_survey(arguments.run / "placement" / "survey.tsv")
feeds, limit = read_config(arguments.config, arguments.net)

# The file holds node voltages only. A ground net sits near 0 V and a power
# net near the supply, which tells them apart.
supply_mv = arguments.supply * 1e3
power_net = statistics.median(volts for *_, volts in nodes) > arguments.supply / 2
nominal = arguments.supply if power_net else 0.0
drops = [(abs(volts - nominal) * 1e3, name, x, y) for name, x, y, volts in nodes]

x0, y0, x1, y1 = die
outside = [(x, y) for _, _, x, y in drops if not (x0 - 1 <= x <= x1 + 1 and y0 - 1 <= y <= y1 + 1)]
if outside:
    fail(f"{len(outside)} nodes lie outside the die {die}, first at {outside[0]}; is the survey from another run?")

# Worst node per bin
bins = {}
for drop, _, x, y in drops:
    key = (int((x - x0) // BIN_UM), int((y - y0) // BIN_UM))
    bins[key] = max(bins.get(key, 0.0), drop)
worst, worst_name, worst_x, worst_y = max(drops)
limit_mv = limit * supply_mv / 100 if limit is not None else None
top = max(worst, limit_mv or 0.0) or 1.0
run_name = str(arguments.run).rstrip("/")

if arguments.table:
    if arguments.table_bin <= 0:
        fail(f"--table-bin {arguments.table_bin:g} is not a positive size")
    write_table(arguments.table,
                f"{arguments.net} static IR drop, worst node per {arguments.table_bin:g} um bin, run {run_name}",
                f"Written by scripts/ir_picture.py from {arguments.net}.voltage.csv of that run, "
                f"against {arguments.supply:g} V.",
                drops, die, arguments.table_bin, supply_mv, limit)

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("ir")
styles = {}


def layer(name, colour, hollow=False):
    styles[name] = (picture.layer(len(styles) + 1, 0), colour, hollow)
    return canvas.shapes(styles[name][0])


# Later layers are drawn over earlier ones.
levels = [layer(f"level{level}", ramp((level + 0.5) / LEVELS)) for level in range(LEVELS)]
macro_mark = layer("macro", MACRO, hollow=True)
outline = layer("die", DIE, hollow=True)
feed_mark = layer("feed", FEED)
worst_mark = layer("worst", WORST)
ink = layer("ink", INK)

# Map
for (column, row), drop in bins.items():
    level = min(LEVELS - 1, int(drop / top * LEVELS))
    left, bottom = x0 + column * BIN_UM, y0 + row * BIN_UM
    levels[level].insert(pya.DBox(left, bottom, min(left + BIN_UM, x1), min(bottom + BIN_UM, y1)))
outline.insert(pya.DBox(x0, y0, x1, y1))
for box in macros:
    macro_mark.insert(pya.DBox(*box))

# Feed points and worst node
feed_half = 1.2
for x, y in feeds:
    feed_mark.insert(pya.DBox(x - feed_half, y - feed_half, x + feed_half, y + feed_half))


def cross(x, y, arm):
    for dx, dy in ((arm, arm), (arm, -arm)):
        worst_mark.insert(pya.DPath([pya.DPoint(x - dx, y - dy), pya.DPoint(x + dx, y + dy)], 0.25 * arm))


cross(worst_x, worst_y, 3.0)

# Colour bar
text_um = 0.028 * (y1 - y0)
bar_left = x1 + 0.04 * (x1 - x0)
bar_right = bar_left + 0.03 * (x1 - x0)
step = (y1 - y0) / LEVELS
for level in range(LEVELS):
    levels[level].insert(pya.DBox(bar_left, y0 + level * step, bar_right, y0 + (level + 1) * step))
outline.insert(pya.DBox(bar_left, y0, bar_right, y1))
for value in ticks(top):
    y = y0 + value / top * (y1 - y0)
    if limit_mv is not None and abs(value - limit_mv) / top * (y1 - y0) < 1.2 * text_um:
        continue
    ink.insert(pya.DPath([pya.DPoint(bar_right, y), pya.DPoint(bar_right + 1.5, y)], 0.3))
    write(ink, f"{value:g}", bar_right + 2.5, y, text_um, pya.VAlign.VAlignCenter)
if limit_mv is not None:
    y = y0 + limit_mv / top * (y1 - y0)
    worst_mark.insert(pya.DPath([pya.DPoint(bar_left - 1.5, y), pya.DPoint(bar_right + 1.5, y)], 0.6))
    write(ink, f"{limit_mv:.3g} limit", bar_right + 2.5, y, text_um, pya.VAlign.VAlignCenter)

# Title
write(ink, f"{arguments.net} static IR drop, run {run_name}", x0, y1 + 2.6 * text_um, text_um)
write(ink, f"worst {worst:.2f} mV ({100 * worst / supply_mv:.2f} % of {arguments.supply:g} V) "
      f"at ({worst_x:.1f}, {worst_y:.1f}) in {worst_name}", x0, y1 + 0.9 * text_um, text_um)

# Legend
legend_y = y0 - 1.8 * text_um
width = x1 - x0
feed_mark.insert(pya.DBox(x0, legend_y - feed_half, x0 + 2 * feed_half, legend_y + feed_half))
write(ink, f"{arguments.net} feed point ({len(feeds)})", x0 + 4, legend_y, text_um, pya.VAlign.VAlignCenter)
cross(x0 + 0.34 * width, legend_y, 1.5)
write(ink, "worst node", x0 + 0.34 * width + 4, legend_y, text_um, pya.VAlign.VAlignCenter)
macro_mark.insert(pya.DBox(x0 + 0.56 * width, legend_y - feed_half, x0 + 0.56 * width + 6, legend_y + feed_half))
write(ink, "macro", x0 + 0.56 * width + 8, legend_y, text_um, pya.VAlign.VAlignCenter)
right = bar_right + 12 * text_um
write(ink, f"drop in mV, worst node per {BIN_UM:g} um bin", right, legend_y, text_um, pya.VAlign.VAlignCenter, pya.HAlign.HAlignRight)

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
for name, (index, colour, hollow) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = colour
    node.frame_color = INK if name == "feed" else colour
    node.dither_pattern = 1 if hollow else 0
    node.width = 2 if hollow or name == "feed" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Texts have no extent in the cell's box, so the frame is set by hand.
margin = 2 * text_um
view.zoom_box(pya.DBox(x0 - margin, legend_y - margin, right + margin, y1 + 3.6 * text_um + margin))
arguments.png.parent.mkdir(parents=True, exist_ok=True)
view.save_image(str(arguments.png), *IMAGE)
print(f"{arguments.png}: {arguments.net}, worst {worst:.2f} mV at ({worst_x:.1f}, {worst_y:.1f}), {len(nodes)} nodes")
if arguments.table:
    print(f"{arguments.table}: worst node of each {arguments.table_bin:g} um bin")
