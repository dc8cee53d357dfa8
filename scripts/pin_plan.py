#!/usr/bin/env python3
# ============================================================================
# pin_plan.py    pin plan tables from the final database
# ============================================================================
"""Run as: openroad -python -exit -no_splash scripts/pin_plan.py DATABASE OUTPUT

OUTPUT is a reStructuredText fragment that the integration notes include.
Exits 1 if a port has no pin, a pin leaves the die edge, or a bus is not
placed in bit order along its edge.
"""

import collections
import re
import sys

BUS = re.compile(r"^(?P<name>[^\[]+)\[(?P<bit>\d+)\]$")

# Groups of the floorplan, in the order of the table
GROUPS = (
    ("North", "Request port 0", ("req0_",)),
    ("North", "Request port 1", ("req1_",)),
    ("North", "Request port 2", ("req2_",)),
    ("North", "Request port 3", ("req3_",)),
    ("South", "Checked-request port 0", ("chk0_",)),
    ("South", "Checked-request port 1", ("chk1_",)),
    ("South", "Tag-table, response and error", ("tt_", "rsp_", "err_")),
    ("South", "Checked-request port 2", ("chk2_",)),
    ("South", "Checked-request port 3", ("chk3_",)),
    ("South", "Clock and core reset", ("clk", "rst_n")),
    ("East", "JTAG and scan", ("tck", "tms", "tdi", "trst_n", "tdo", "test_mode", "scan_")),
)
EDGE_ORDER = {"North": 0, "South": 1, "East": 2, "West": 3}

Pin = collections.namedtuple("Pin", "port bit direction edge layer along")

failures = []


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def read_pins(block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    x0, y0, x1, y1 = (value / scale for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    pins = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            failures.append(f"{term.getName()} has no pin")
            continue
        box = boxes[0]
        bx0, by0, bx1, by1 = (value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if by1 == y1:
            edge, along = "North", (bx0 + bx1) / 2
        elif by0 == y0:
            edge, along = "South", (bx0 + bx1) / 2
        elif bx1 == x1:
            edge, along = "East", (by0 + by1) / 2
        elif bx0 == x0:
            edge, along = "West", (by0 + by1) / 2
        else:
            failures.append(f"{term.getName()} does not touch the die edge")
            continue
        match = BUS.match(term.getName())
        port, bit = (match["name"], int(match["bit"])) if match else (term.getName(), None)
        direction = "in" if term.getIoType() == "INPUT" else "out"
        pins.append(Pin(port, bit, direction, edge, box.getTechLayer().getName(), round(along, 3)))
    return pins, (x1, y1)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def ports(pins):
    """One row per port or bus: name, dir, bits, edge, layer, from, to, pitch."""
    buses = collections.defaultdict(list)
    for pin in pins:
        buses[pin.port].append(pin)
    rows = []
    for name, members in buses.items():
        members.sort(key=lambda pin: -1 if pin.bit is None else pin.bit)
        edges = {pin.edge for pin in members}
        layers = {pin.layer for pin in members}
        if len(edges) != 1 or len(layers) != 1:
            failures.append(f"{name} spans edges {sorted(edges)} or layers {sorted(layers)}")
        positions = [pin.along for pin in members]
        steps = [later - earlier for earlier, later in zip(positions, positions[1:])]
        if steps and not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            failures.append(f"{name} is not placed in bit order")
        width = len(members)
        pitch = f"{min(abs(step) for step in steps):.3f}" if steps else ""
        label = name if width == 1 and members[0].bit is None else f"{name}[{width - 1}:0]"
        rows.append((members[0].edge, min(positions), label, members[0].direction, width,
                     members[0].layer, positions[0], positions[-1], pitch))
    rows.sort(key=lambda row: (EDGE_ORDER[row[0]], row[1]))
    return rows


def groups(pins):
    rows = []
    placed = set()
    for edge, title, prefixes in GROUPS:
        members = [pin for pin in pins if pin.port.startswith(prefixes)]
        if not members:
            failures.append(f"no pin of the group {title}")
            continue
        if {pin.edge for pin in members} != {edge}:
            failures.append(f"{title} is not on the {edge.lower()} edge")
        placed.update(id(pin) for pin in members)
        positions = [pin.along for pin in members]
        rows.append((edge, title, len(members), min(positions), max(positions)))
    stray = [pin.port for pin in pins if id(pin) not in placed]
    if stray:
        failures.append(f"pins in no group: {', '.join(sorted(set(stray))[:5])}")
    return rows


def simple_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def fragment(database, pins, size):
    width, height = size
    lines = [
        f".. Generated by scripts/pin_plan.py from {database}. Do not edit.",
        "",
        f"The die is {width:.3f} x {height:.3f} um. The groups of the floorplan lie on",
        "the edges as the following table shows. A span runs between the centres of the",
        "outermost pins, in x from the west edge on the north and south edges and in y",
        "from the south edge on the east edge.",
        "",
    ]
    lines += simple_table(("Edge", "Group", "Pins", "From (um)", "To (um)"),
                          [(edge, title, count, f"{low:.3f}", f"{high:.3f}")
                           for edge, title, count, low, high in groups(pins)])
    lines += [
        "",
        "Every port is listed in the following table in its order along its edge. From",
        "is the centre of bit 0 and To the centre of the highest bit, so a bus runs in",
        "bit order between them, and the pitch is the smallest step between neighbours.",
        "",
    ]
    lines += simple_table(("Port", "Dir", "Bits", "Edge", "Layer", "From (um)", "To (um)", "Pitch (um)"),
                          [(label, direction, bits, edge, layer, f"{first:.3f}", f"{last:.3f}", pitch)
                           for edge, _, label, direction, bits, layer, first, last, pitch in ports(pins)])
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(arguments):
    import odb

    if len(arguments) != 2:
        raise SystemExit(__doc__)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments[0])
    block = database.getChip().getBlock()
    pins, size = read_pins(block)
    text = fragment(arguments[0], pins, size)
    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        sys.exit(1)
    with open(arguments[1], "w") as output:
        output.write(text)
    print(f"pin_plan: {len(pins)} pins written to {arguments[1]}")


if __name__ == "__main__":
    main(sys.argv[1:])
