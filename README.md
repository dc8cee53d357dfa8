# Dundeen-CBC

Dundeen-CBC is the capability-bounds checker and tag cache of one DDR5 channel of
a memory-safety server memory controller. Four request ports feed four check
lanes, which decode each request's 128-bit CHERI capability and check its tag,
seal, permissions and the bounds of the whole access, last byte included. A 4x4
crossbar takes the checked requests to four tag-cache banks, which keep one
validity tag per 16-byte granule for 1 MiB of the channel and fill and write back
through a tag-table port, and an ordering tracker holds capability loads in flight
so that a later clearing write always wins. The block is flat ASAP7, `dundeen_cbc`,
at 943 ps (1.06 GHz) at the slow corner, with eight fakeram macros, MBIST run from
an IEEE 1149.1 port, full scan and clock gating.

![Final dundeen_cbc, run s01_signoff](doc/figures/final.png)

The picture is the final database of round 5 of the routed ECO (runs/r11_eco_route.rst),
signed off by run 8 in runs/s01_signoff.rst: request pins on the north edge, each
bank's word macro at the south edge with its directory macro above it, clock
buffers in orange, checked-request and tag-table pins on the south edge, test
pins on the east edge. The static IR-drop maps of the same run are
doc/figures/ir_vdd.png and doc/figures/ir_vss.png, and the placed design of run
r08_ci is doc/figures/placed.png.

## Targets and results

The table compares the specification's targets with the latest figures. Bench,
layout and timing figures come from run 8 of the whole `signoff run` in
runs/s01_signoff.rst, on the final database of round 5 of the routed ECO
(build/eco5; round 4 ran with the flow of commit c1ac533 and round 5 with the
targets of commit b5443eb, on the rounds before them), and the clock and SLVT
figures from `scripts/check_clock.py` on the same database. Run 8 says
SIGNOFF PASS, with 28 checks passed, none failed, and six with nothing to judge
(frozen, antenna, rebuilt, levels, faults and record). Run 9, the same run
with the release bars, passed 29 checks, the comparison with runs/signoff.csv
included. The clock insertion and
skew targets, which the sign-off command does not measure, are missed and
stand in signoff/pending as the project's own rows.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Checked requests per cycle, no bank conflicts | at least 4.0 | 4.0 | s01_signoff run 8, test=workload |
| Port to checked-request latency without stalls | at most 6 cycles | 5 | s01_signoff, every bench run |
| Power-virus store rate | reported | 1.55 per cycle | s01_signoff run 8, test=workload |
| Mutants caught, general and control draws | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (commit 59cffcf) | runs/f01_mutants.rst |
| Coverage, lines and branches | 90% each | 98.9%, 95.1% | runs/f01_mutants.rst |
| Cells (planned about 50,000) | 100,000 planned limit, 150,000 synthesized | 68,086 synthesized, 79,061 placed (fillers and taps left out) | s01_signoff run 8 |
| Setup and hold at every mode and corner | not negative | worst setup +4.0 ps at SS (func and mbist), worst hold +3.1 ps at FF | s01_signoff run 8 |
| Utilization | 54% at RTL freeze | 54.4% placed (r08_ci), 57.8% final | s01_signoff run 8 |
| SLVT share | at most 28% of cells | 3.6% of logic cells | check_clock on build/eco5 |
| Clock insertion delay and skew, every sink | at most 350 ps and 80 ps | insertion 361.7 ps, skew 89.6 ps at SS (237.7 ps and 68.9 ps at FF); registers alone 273.4 to 351.8 ps | check_clock on build/eco5 |
| Static IR drop, worst rail | 2.4% at the workload's power | 1.58% (11.03 mV) | s01_signoff run 8 |
| Power in the virus window | reported | 36.6 mW, 13.0 mW of it in the macros | s01_signoff run 8 |

## Status

Closed:
- Specification, interface, integration notes, review table and model-checking
  record (doc/). TRACKER_DEPTH is 16, chosen from the trial synthesis.
- Murphi models of the tag-table messages and of the bank pipeline with the
  tracker at the RTL's timing (`make model`, outside CI).
- Python reference model with unit tests, and the lane check vectors it generates.
- The RTL at full size, passing its ten-run bench with coverage and mutants in CI,
  and a four-state Icarus run in which no control output is unknown after reset.
  The RTL is frozen as of commit 0eba1c4, its last change. The outline is core
  207.41 x 122.04 um and die 209.57 x 124.20 um, and the bump feed points in
  signoff/dundeen_cbc.toml belong to it.
- The flow from RTL to GDS (`make final`): scan stitching, clock tree with the
  macros on the register tree, routing on M2 to M7, Vt repair of the routed
  database, fillers, and the GDS streamed by KLayout.
- The routed ECO in five rounds (`make eco-final` to `make eco5-final`). Rounds
  1, 2 and 4 plan on a final database with the SPEF of its own sign-off run, add
  hold buffers, move clock leaf drivers, resize, buffer, rewire and give long
  wires on failing paths a buffer beside their driver, then route again and
  refill. Rounds 3 and 5 take Vt swaps only. Every routed round finished with no
  violation (runs/r11_eco_route.rst).
- Sign-off: run 8 of runs/s01_signoff.rst, on round 5's final database and GDS,
  says SIGNOFF PASS. It passed the bench, coverage, mutants, gate-level runs on
  the synthesized and the final netlist (MBIST over JTAG included), equivalence,
  the RTL proof, structure, crossings, placement, macros, grid, routing, DRC,
  LVS, power and IR drop, electrical checks, setup and hold in func, mbist and
  shift at SS, TT and FF, clocks, and the constraint checks.
- Scan chains (eight, stitched by location) pass the chain check and a shift
  simulation through every chain on round 5's final database and netlist
  (96 positions checked in each chain), the ECO's hold buffers included.

Open (the first stands in signoff/pending as two rows of the project's own):
- Clock insertion (361.7 ps at SS) and skew (89.6 ps) miss their targets after
  routing, though they met them on the placement estimate (345.6 ps, 53.6 ps).
  The macros sit at both ends (u_bank0.u_dir.u_macro 272.1 ps,
  u_bank3.u_dir.u_macro 361.7 ps), and the registers alone spread over 78.4 ps,
  the latest at 351.8 ps on a leaf that the tree stage spread over two groups
  30 um apart. A larger buffer for the latest macro was tried in timing alone
  and left out (runs/r11_eco_route.rst, sections 5 and 7). The fix belongs in
  the tree stage, which means routing the design again.
- The clock trunk follows the global router's choice of M4 and M5, not the
  planned north run on M7 in the east strip and west run on M6, and no M6 straps
  are cut for it.
- A database written by the detailed router and read back shows about a
  thousand markers to the router's own checker that its last pass did not
  report and the deck does not find, so each routed ECO round reroutes the
  whole die (40 to 52 minutes here).
- The design is flat, so there is no timing across levels to run.

## Use

The tools are the installed OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, rumur (Debian package, for `make model` only), pytest, and the
machine's `signoff` command, which is the project's sign-off. It runs the bench,
coverage, mutant and early checks in CI, and the whole sign-off with `make signoff`.

The test command is `make test`. CI runs `.ci/run`, which installs pytest where it
is missing and runs `make test`; a clean clone takes about 15 minutes.

| Command | What it does |
|---|---|
| `make test` | Model unit tests, vector check, bench with coverage and mutants, four-state check, flow through placement, early sign-off check, floorplan, chain and scan-shift checks |
| `make model` | Murphi model checking, several minutes |
| `make place` | Synthesis, floorplan, scan swap, power grid, placement with scan stitching, electrical repair, reports and picture |
| `make timing` | Setup repair of the placed design and per-mode timing reports |
| `make cts` | Clock tree, macro clock buffers, setup and hold repair with the tree built |
| `make grt` | Global routing and repair on its parasitics |
| `make route` | Detailed routing |
| `make eco` | Vt swaps along the failing paths of the routed database, against its own extraction; no wire changes |
| `make final` | Fillers, final database, netlist, DEF and SPEF, and the GDS streamed by KLayout |
| `make signoff-base` | The whole `signoff run` on the final database, kept for its extraction even where it fails |
| `make eco-final`, `make eco2-final`, `make eco4-final` | Routed rounds 1, 2 and 4 of the ECO in build/eco, eco2 and eco4: hold buffers, clock leaf moves, sizes, buffers, rewires and buffers beside the drivers of long wires, planned on the previous final database and its sign-off extraction, routing again, fill and GDS |
| `make eco3-final`, `make eco5-final` | Rounds 3 and 5 in build/eco3 and eco5: Vt swaps of the same footprint on the previous round's final database, and its GDS |
| `make eco-signoff` to `make eco5-signoff` | The whole `signoff run` on each round's final database and GDS (build/signoff/eco to eco5); the last one is the sign-off |
| `make check-clock` | Clock insertion delay and skew over every sink, macros included, and the SLVT share |
| `make check-scan-final`, `make scan-shift-final` | Chain check and scan shift simulation on the final database and netlist |
| `make signoff` | The whole `signoff run` on the final database and GDS |
| `make pictures`, `make ir-picture` | Layout pictures of the placed and final designs, and the IR-drop maps of the whole run |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make power-sources` | Bump feed points from the power grid |
| `make results` | Every quoted result from committed files: `make test`, the flow to GDS, the sign-off run of its final database, the five ECO rounds with the sign-off runs that the next rounds plan on, the own checks and pictures of round 5, round 5's sign-off run, and `make model`, each stage once |

Build results go to `build/`, which may be a link to a cache folder.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Testbench, macro models, four-state and scan-shift benches |
| model/ | Python reference model, vector generator, Murphi models |
| tests/ | Model unit tests and test inputs (tests/cases/) |
| constraints/ | SDC by mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the flow settings |
| mk/ | Make targets for models, bench and sign-off groups |
| scripts/ | Own checks and generators |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification, interface, integration notes, review table, model checking |
| runs/ | Table of runs and the records of the runs that decided something |
