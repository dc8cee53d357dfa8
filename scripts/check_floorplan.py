#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    placed design against floorplan and scan targets
# ============================================================================
"""Run as: openroad -python -exit scripts/check_floorplan.py DATABASE [CONFIG]

CONFIG is the sign-off configuration that holds power.sources
(default signoff/dundeen_cbc.toml). Exits 1 on any failure.
"""

import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION     = 0.54
UTILIZATION_TOL = 0.04
ASPECT          = 1.7
ASPECT_TOL      = 0.05
CLOCK_CORNER_UM = 10.0
EAST_STRIP_TOL  = 1.0
TOP_SIGNAL      = 7
SUPPLIES        = ("VDD", "VSS")
MIRRORED_BANKS  = (0, 1)
WORD_MACRO      = "fakeram_256x64"
DIR_MACRO       = "fakeram7_128x64"
TEST_PORTS      = ("tck", "tms", "tdi", "trst_n", "tdo", "test_mode", "scan_en", "scan_in*", "scan_out*")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def flow_settings(path="flow/config.mk"):
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"^([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else 0


def microns(block, box):
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

def check_outline(block):
    core = microns(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    check(abs(width / height - ASPECT) <= ASPECT_TOL,
          f"core aspect {width / height:.2f}, target {ASPECT} with the long side horizontal")
    used = 0.0
    scale = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.isFiller():
            continue
        used += master.getWidth() * master.getHeight() / scale / scale
    utilization = used / (width * height)
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOL,
          f"utilization {utilization:.3f}, target {UTILIZATION} within {UTILIZATION_TOL}")
    print(f"core {width:.2f} x {height:.2f} um, utilization {utilization:.3f}")
    return core


# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

def check_macros(block, core, settings):
    halo = float(settings["MACRO_HALO"])
    east_strip = float(settings["EAST_STRIP"])
    banks = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        found = re.search(r"u_bank(\d)", inst.getName())
        if check(found, f"macro {inst.getName()} belongs to no bank"):
            banks.setdefault(int(found.group(1)), {})[inst.getMaster().getName()] = inst
    check(sorted(banks) == [0, 1, 2, 3], f"macros found for banks {sorted(banks)}, expected 0 to 3")

    columns = []
    for bank, macros in sorted(banks.items()):
        if not check(set(macros) == {WORD_MACRO, DIR_MACRO}, f"bank {bank} has macros {sorted(macros)}"):
            continue
        word, directory = (microns(block, macros[name].getBBox()) for name in (WORD_MACRO, DIR_MACRO))
        orient = "MY" if bank in MIRRORED_BANKS else "R0"
        for name, inst in macros.items():
            check(inst.getOrient() == orient, f"bank {bank} {name} is {inst.getOrient()}, expected {orient}")
            check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"bank {bank} {name} is not fixed")
            box = microns(block, inst.getBBox())
            check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                  f"bank {bank} {name} leaves the core")
        check(abs(word[1] - core[1]) < 0.1, f"bank {bank} word macro is not on the south edge")
        check(directory[1] >= word[3] and abs(directory[0] - word[0]) < 0.01,
              f"bank {bank} directory macro is not above its word macro")
        columns.append((word[0], bank))
        if bank == 3:
            check(abs(core[2] - word[2] - east_strip) <= EAST_STRIP_TOL,
                  f"bank 3 stands {core[2] - word[2]:.2f} um from the east edge, expected {east_strip}")
    check([bank for _, bank in sorted(columns)] == sorted(banks), "banks do not run west to east")

    # Keep-outs: no row, and so no standard cell, within the halo of a macro
    keep_outs = []
    for macros in banks.values():
        for inst in macros.values():
            x0, y0, x1, y1 = microns(block, inst.getBBox())
            keep_outs.append((inst.getName(), (x0 - halo + 0.001, y0 - halo + 0.001, x1 + halo - 0.001, y1 + halo - 0.001)))
    for row in block.getRows():
        box = microns(block, row.getBBox())
        for name, keep_out in keep_outs:
            check(not overlaps(box, keep_out), f"row {row.getName()} enters the keep-out of {name}")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = microns(block, inst.getBBox())
        for name, keep_out in keep_outs:
            check(not overlaps(box, keep_out), f"cell {inst.getName()} lies in the keep-out of {name}")
    return banks


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def port_edge(block, term):
    die = microns(block, block.getDieArea())
    boxes = [microns(block, box) for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None
    x0, y0, x1, y1 = boxes[0]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    distances = {"south": y0 - die[1], "north": die[3] - y1, "west": x0 - die[0], "east": die[2] - x1}
    edge = min(distances, key=distances.get)
    return edge, (x, y)


def check_pins(block, core, banks):
    die = microns(block, block.getDieArea())
    quarter = (core[2] - core[0]) / 4
    for term in block.getBTerms():
        name = term.getName()
        edge, place = port_edge(block, term)
        if not check(edge is not None, f"port {name} has no pin"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                check(layer_number(box.getTechLayer().getName()) <= TOP_SIGNAL,
                      f"port {name} has a pin on {box.getTechLayer().getName()}")
        request = re.match(r"req(\d)_", name)
        checked = re.match(r"chk(\d)_", name)
        if request:
            port = int(request.group(1))
            check(edge == "north", f"port {name} is on the {edge} edge, expected north")
            check(core[0] + port * quarter <= place[0] <= core[0] + (port + 1) * quarter,
                  f"port {name} at x = {place[0]:.2f} is outside quarter {port}")
        elif checked:
            bank = int(checked.group(1))
            check(edge == "south", f"port {name} is on the {edge} edge, expected south")
            if bank in banks and WORD_MACRO in banks[bank]:
                word = microns(block, banks[bank][WORD_MACRO].getBBox())
                if bank in MIRRORED_BANKS:
                    lower, upper = word[2], core[0] + (bank + 1) * quarter
                else:
                    lower, upper = core[0] + bank * quarter, word[0]
                check(lower <= place[0] <= upper, f"port {name} at x = {place[0]:.2f} is not beside bank {bank}")
        elif name in ("clk", "rst_n"):
            check(edge == "south" and die[2] - place[0] <= CLOCK_CORNER_UM,
                  f"port {name} is not on the south edge within {CLOCK_CORNER_UM} um of the southeast corner")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in TEST_PORTS):
            check(edge == "east", f"port {name} is on the {edge} edge, expected east")
        elif re.match(r"(tt_|rsp_|err_)", name):
            check(edge == "south", f"port {name} is on the {edge} edge, expected south")
            check(core[0] + quarter <= place[0] <= core[0] + 3 * quarter,
                  f"port {name} at x = {place[0]:.2f} is not in the south centre")
        else:
            check(False, f"port {name} has no assigned edge")


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

def check_layers(block, settings):
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        top = settings.get(key, "").split("-")[-1]
        check(layer_number(top) == TOP_SIGNAL, f"{key} = {settings.get(key)} does not end on M{TOP_SIGNAL}")
    for net in block.getNets():
        special = net.getName() in SUPPLIES
        if not special:
            check(not net.getSWires(), f"signal net {net.getName()} has special wires")
            wire = net.getWire()
            if wire is not None:
                for shape in odb_wire_layers(wire):
                    check(layer_number(shape) <= TOP_SIGNAL, f"net {net.getName()} is routed on {shape}")
        else:
            layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
                      if not box.isVia()}
            for layer in ("M1", "M2", "M5", "M6", "M7", "M8", "M9"):
                check(layer in layers, f"supply {net.getName()} has no straps on {layer}")


def odb_wire_layers(wire):
    import odb
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())


# ----------------------------------------------------------------------------
# Power sources against the bump map
# ----------------------------------------------------------------------------

def check_sources(block, config_path):
    die = bump_sources.die_box(block)
    bumps = bump_sources.bump_map(die)
    try:
        with open(config_path, "rb") as config:
            sources = tomllib.load(config).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        check(False, f"cannot read power sources from {config_path}: {error}")
        return
    if not check(set(sources) == set(SUPPLIES), f"{config_path} gives power sources for {sorted(sources)}"):
        return
    for net in SUPPLIES:
        straps = bump_sources.strap_boxes(block, net)
        pads = [bump_sources.pad_over_die(bump, die) for bump in bumps if bump[0] == net]
        fed = set()
        for layer, x, y in sources[net]:
            check(layer == bump_sources.FEED_LAYER, f"{net} source at ({x}, {y}) is on {layer}")
            check(any(s[0] <= x <= s[2] and s[1] <= y <= s[3] for s in straps),
                  f"{net} source at ({x}, {y}) is on no {net} strap")
            under = [index for index, pad in enumerate(pads) if pad[0] <= x <= pad[2] and pad[1] <= y <= pad[3]]
            check(under, f"{net} source at ({x}, {y}) is under no {net} bump")
            fed.update(under)
        check(len(fed) == len(pads), f"{net}: {len(pads) - len(fed)} of {len(pads)} bumps over the die feed nothing")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

def check_scan(block, settings):
    skip = settings.get("SCAN_SKIP", "").split()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("DFFHQN") and not any(fnmatch.fnmatchcase(inst.getName(), p) for p in skip):
            check(False, f"flip-flop {inst.getName()} ({master}) was not swapped for a scan flop")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(arguments):
    import odb

    if len(arguments) not in (1, 2):
        raise SystemExit(__doc__)
    config_path = arguments[1] if len(arguments) == 2 else "signoff/dundeen_cbc.toml"
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments[0])
    block = database.getChip().getBlock()
    settings = flow_settings()

    core = check_outline(block)
    banks = check_macros(block, core, settings)
    check_pins(block, core, banks)
    check_layers(block, settings)
    check_sources(block, config_path)
    check_scan(block, settings)

    for message in failures:
        print(f"FAIL: {message}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
