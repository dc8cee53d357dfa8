#!/usr/bin/env python3
# ============================================================================
# check_scan.py    scan chains of the placed design
# ============================================================================
"""Run as: openroad -python -exit scripts/check_scan.py DATABASE [CHAINS]

The chains are traced through the database from scan_in to scan_out. CHAINS,
the chain report of scan_stitch.tcl, must then list the same order and
polarity. Exits 1 on any failure.
"""

import collections
import fnmatch
import sys

CHAINS         = 8
LENGTH_SPREAD  = 0.10
CORE_CLOCK     = "clk"
JTAG_CLOCK     = "tck"
LAST_CHAIN     = CHAINS - 1
FIRST_STAGES   = ("*sync_stage1_q*", "*reset_stage1_q*")
PASS_THROUGH   = ("BUF*", "HB*")
INVERTING      = ("INV*",)

Element = collections.namedtuple("Element", "name cell clock inverted")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def is_lockup(inst):
    return inst.getMaster().getName().startswith("DLL")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

clock_cache = {}


def clock_port(net):
    """Input port behind a clock net, with a tilde if inverted on the way."""
    key = net.getName()
    if key in clock_cache:
        return clock_cache[key]
    inverted = False
    name = "unknown"
    while net is not None:
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            name = ("~" if inverted else "") + ports[0]
            break
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif matches(master, PASS_THROUGH + INVERTING):
            inverted ^= matches(master, INVERTING)
            net = inst.findITerm("A").getNet()
        else:
            break
    clock_cache[key] = name
    return name


def element_clock(inst):
    net = inst.findITerm("CLK").getNet()
    return clock_port(net) if net is not None else "none"


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def scan_loads(net, inverted):
    """Scan inputs fed by a net through buffers and inverters, as
    (kind, object, inverted): SI of a scan flop, D of a lockup latch or a
    scan_out port."""
    loads = []
    stack = [(net, inverted)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                loads.append(("port", bterm, inverted))
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if is_flop(inst) and pin == "SI":
                loads.append(("flop", inst, inverted))
            elif is_lockup(inst) and pin == "D":
                loads.append(("latch", inst, inverted))
            elif matches(master, PASS_THROUGH + INVERTING):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    stack.append((output, inverted ^ matches(master, INVERTING)))
    return loads


def trace(block, chain):
    """Elements of one chain as (instance name, cell, clock, inverted)."""
    port = block.findBTerm(f"scan_in[{chain}]")
    if not check(port is not None and port.getNet() is not None, f"chain {chain}: scan_in[{chain}] drives nothing"):
        return []
    elements = []
    net, inverted = port.getNet(), False
    visited = set()
    while True:
        loads = scan_loads(net, inverted)
        if not check(len(loads) == 1, f"chain {chain}: net {net.getName()} after position {len(elements) - 1} "
                                      f"feeds {len(loads)} scan inputs"):
            return elements
        kind, target, inverted = loads[0]
        if kind == "port":
            check(target.getName() == f"scan_out[{chain}]",
                  f"chain {chain} ends on {target.getName()}, not on scan_out[{chain}]")
            check(not elements or int(inverted) == elements[-1].inverted,
                  f"chain {chain}: an inverter stands between the last element and scan_out[{chain}]")
            return elements
        if not check(target.getName() not in visited, f"chain {chain} loops at {target.getName()}"):
            return elements
        visited.add(target.getName())
        if kind == "flop":
            inverted = not inverted
            net = target.findITerm("QN").getNet()
        else:
            net = target.findITerm("Q").getNet()
        elements.append(Element(target.getName(), target.getMaster().getName(), element_clock(target), int(inverted)))
        if not check(net is not None, f"chain {chain}: {target.getName()} drives nothing"):
            return elements


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def check_chains(block, chains):
    flops = [[element for element in chain if element.cell.startswith("SDF")] for chain in chains]
    lengths = [len(chain) for chain in flops]
    if check(min(lengths) > 0, f"chain lengths {lengths}: a chain holds no flop"):
        check(max(lengths) <= (1 + LENGTH_SPREAD) * min(lengths),
              f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {LENGTH_SPREAD:.0%}")

    # Every scan flop in exactly one chain
    placed = {}
    for number, chain in enumerate(flops):
        for element in chain:
            check(element.name not in placed, f"{element.name} is in chain {placed.get(element.name)} and chain {number}")
            placed[element.name] = number
    missing = [inst.getName() for inst in block.getInsts() if is_flop(inst) and inst.getName() not in placed]
    check(not missing, f"{len(missing)} scan flops are in no chain, among them {', '.join(missing[:3])}")

    for number, chain in enumerate(chains):
        if flops[number]:
            last = flops[number][-1].name
            check(not matches(last, FIRST_STAGES), f"chain {number} ends on {last}, the first stage of a synchronizer")

        # One clock a chain, but for the tck flops behind the lockup latch at the end of chain 7
        clocks = [element.clock for element in chain]
        latches = [index for index, element in enumerate(chain) if element.cell.startswith("DLL")]
        if number != LAST_CHAIN or JTAG_CLOCK not in clocks:
            check(set(clocks) <= {CORE_CLOCK}, f"chain {number} has clocks {sorted(set(clocks))}")
            check(not latches, f"chain {number} holds a latch")
            continue
        boundary = clocks.index(JTAG_CLOCK)
        check(set(clocks[boundary:]) == {JTAG_CLOCK}, f"chain {number}: the tck flops do not form its end")
        check(latches == [boundary - 1] and clocks[boundary - 1] == CORE_CLOCK,
              f"chain {number}: the tck flops are not behind exactly one lockup latch on {CORE_CLOCK}")
        check(set(clocks[:boundary - 1]) <= {CORE_CLOCK},
              f"chain {number}: clocks {sorted(set(clocks[:boundary - 1]))} ahead of the lockup latch")

    jtag_flops = [element.name for number, chain in enumerate(chains) for element in chain
                  if element.clock == JTAG_CLOCK and number != LAST_CHAIN]
    check(not jtag_flops, f"tck flops outside chain {LAST_CHAIN}: {jtag_flops[:3]}")
    return lengths


def check_report(path, chains):
    listed = {}
    try:
        with open(path) as report:
            for line in report:
                fields = line.split()
                if fields and fields[0].isdigit():
                    listed.setdefault(int(fields[0]), []).append((fields[2], fields[4], int(fields[5])))
    except OSError as error:
        check(False, f"cannot read {path}: {error}")
        return
    # Repair may resize cells, so the cell column is not compared.
    for number, chain in enumerate(chains):
        traced = [(element.name, element.clock, element.inverted) for element in chain]
        check(listed.get(number) == traced, f"{path} does not match chain {number} of the database")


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

    chains = [trace(block, number) for number in range(CHAINS)]
    lengths = check_chains(block, chains)
    if len(arguments) == 2:
        check_report(arguments[1], chains)

    print("chain  flops  first clock  last clock  scan_out")
    for number, chain in enumerate(chains):
        if chain:
            print(f"{number:5d}  {lengths[number]:5d}  {chain[0].clock:>11}  {chain[-1].clock:>10}  "
                  f"{'inverted' if chain[-1].inverted else 'true'}")
    for message in failures:
        print(f"FAIL: {message}")
    print(f"check_scan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
