#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    scan shift simulation of the stitched netlist
# ============================================================================
"""Run as: scripts/scan_shift.py NETLIST CHAINS [OUT]

NETLIST is written by write_verilog from the stitched database, CHAINS is the
chain report of scan_stitch.tcl, and OUT is the work folder (default
build/scan/shift). Exits 1 unless every chain shifts the pattern unchanged.
"""

import os
import re
import subprocess
import sys
import time

CHAINS = 8
PLATFORM = os.environ.get("PLATFORM_DIR",
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
CELL_MODELS = [os.path.join(PLATFORM, "verilog/stdcell", name) for name in (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)]
BENCH_FILES = ["tb/cbc_fault_pkg.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_128x64.sv"]
BENCH = "tb/scan_shift_tb.sv"
TIMEOUT_S = 600


def read_chains(path):
    """Flop count and end polarity of each chain, from the chain report."""
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields or not fields[0].isdigit():
                continue
            chain, cell, inverted = int(fields[0]), fields[3], int(fields[5])
            length, _ = chains.get(chain, (0, 0))
            chains[chain] = (length + cell.startswith("SDF"), inverted)
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"FAIL: {path} holds chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def run(command, log_path):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            log.write(f"stopped after {TIMEOUT_S} s\n")
            return 1


def main(arguments):
    if len(arguments) not in (2, 3):
        raise SystemExit(__doc__)
    netlist, chain_report = arguments[:2]
    out = arguments[2] if len(arguments) == 3 else "build/scan/shift"
    os.makedirs(out, exist_ok=True)
    chains = read_chains(chain_report)

    # The kit's models cover RVT only. The other flavors have the same
    # function, so the netlist copy names every cell in RVT.
    with open(netlist) as source:
        text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", source.read())
    simulated = os.path.join(out, "netlist.v")
    with open(simulated, "w") as copy:
        copy.write(text)

    # Icarus, not Verilator. With the kit's flip-flop primitives, Verilator let
    # a flop on the free clock take the new value of a flop behind a clock
    # gate, and no chain of the netlist shifted.
    start = time.time()
    image = os.path.join(out, "scan_shift.vvp")
    build = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
             *CELL_MODELS, *BENCH_FILES, simulated, BENCH]
    build_log = os.path.join(out, "build.log")
    if run(build, build_log) != 0:
        with open(build_log) as log:
            print("".join([line for line in log if "sorry:" not in line][-20:]), end="")
        raise SystemExit("scan shift: FAIL (build)")
    built = time.time()

    # Shift
    plusargs = []
    for chain, (length, inverted) in sorted(chains.items()):
        plusargs += [f"+length{chain}={length}", f"+inverted{chain}={inverted}"]
    run_log = os.path.join(out, "run.log")
    run(["vvp", "-n", image, *plusargs], run_log)
    finished = time.time()

    with open(run_log) as log:
        result = log.read()
    print(result.rstrip())
    print(f"build {built - start:.0f} s, shift {finished - built:.0f} s")
    sys.exit(0 if "scan shift: PASS" in result else 1)


if __name__ == "__main__":
    main(sys.argv[1:])
