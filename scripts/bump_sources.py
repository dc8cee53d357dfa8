#!/usr/bin/env python3
# ============================================================================
# bump_sources.py    bump feed points on the M9 straps
# ============================================================================
"""Run as: openroad -python -exit scripts/bump_sources.py DATABASE [OUTPUT]"""

import sys

# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------

BUMP_PITCH = 50.0
PAD_SIZE   = 16.0
FEED_LAYER = "M9"
FEED_STEP  = 4.0


def bump_map(die):
    """Bumps whose pad overlaps the die, as (net, x, y) in um.

    The block centre lies midway between two bump columns and two bump rows.
    The bump 25 um left of and below the centre is VDD, and the polarity
    alternates along every row and column.
    """
    x0, y0, x1, y1 = die
    first_x = (x0 + x1) / 2 - BUMP_PITCH / 2
    first_y = (y0 + y1) / 2 - BUMP_PITCH / 2
    half = PAD_SIZE / 2
    reach = int(max(x1 - x0, y1 - y0) // BUMP_PITCH) + 2
    bumps = []
    for column in range(-reach, reach + 1):
        for row in range(-reach, reach + 1):
            x = first_x + column * BUMP_PITCH
            y = first_y + row * BUMP_PITCH
            if x + half <= x0 or x - half >= x1 or y + half <= y0 or y - half >= y1:
                continue
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps.append((net, x, y))
    return bumps


def pad_over_die(bump, die):
    """The part of a bump's pad that lies over the die, as a box in um."""
    _, x, y = bump
    half = PAD_SIZE / 2
    return (max(x - half, die[0]), max(y - half, die[1]), min(x + half, die[2]), min(y + half, die[3]))


# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

def strap_boxes(block, net_name, layer_name=FEED_LAYER):
    """Boxes in um of the net's special wires on one layer."""
    scale = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"no net {net_name} in the database")
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            boxes.append((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale))
    return boxes


def die_box(block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    return (die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale)


def feed_points(block):
    """{net: [[layer, x, y], ...]}: points along each strap under each pad."""
    die = die_box(block)
    straps = {net: strap_boxes(block, net) for net in ("VDD", "VSS")}
    points = {"VDD": [], "VSS": []}
    for bump in bump_map(die):
        net = bump[0]
        px0, py0, px1, py1 = pad_over_die(bump, die)
        for sx0, sy0, sx1, sy1 in straps[net]:
            x0, y0, x1, y1 = max(px0, sx0), max(py0, sy0), min(px1, sx1), min(py1, sy1)
            if x1 <= x0 or y1 <= y0:
                continue
            x = round((x0 + x1) / 2, 3)
            count = max(1, int((y1 - y0) // FEED_STEP) + 1)
            step = (y1 - y0) / count
            for index in range(count):
                points[net].append([FEED_LAYER, x, round(y0 + (index + 0.5) * step, 3)])
    return points


def as_toml(points):
    lines = ["[power.sources]"]
    for net in ("VDD", "VSS"):
        lines.append(f"{net} = [")
        lines.extend(f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points[net])
        lines.append("]")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(arguments):
    import odb

    if len(arguments) not in (1, 2):
        raise SystemExit(__doc__)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments[0])
    block = database.getChip().getBlock()
    points = feed_points(block)
    for net, found in points.items():
        if not found:
            raise SystemExit(f"no {FEED_LAYER} strap of {net} lies under a {net} bump")
    text = as_toml(points)
    if len(arguments) == 2:
        with open(arguments[1], "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main(sys.argv[1:])
