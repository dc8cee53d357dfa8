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

![Placed dundeen_cbc, run r08_ci](doc/figures/placed.png)

The picture is the placed design of run r08_ci (commit 427ed10): request pins on
the north edge, each bank's word macro at the south edge with its directory macro
above it, checked-request and tag-table pins on the south edge, test pins on the
east edge.

## Targets and results

The table compares the specification's targets with the latest figures. Bench
figures come from `signoff run --only lock,design,bench` on commit 896976e and
later, and flow figures from run r08_ci (commit 427ed10, a clean clone through
`.ci/run`, then `make timing`). The design is not signed off: no whole `signoff
run` has been made, and only SIGNOFF PASS counts as sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Checked requests per cycle, no bank conflicts | at least 4.0 | 4.0 | bench test=workload |
| Port to checked-request latency without stalls | at most 6 cycles | 5 | bench, every run |
| Power-virus store rate | reported | 1.55 per cycle | bench test=workload |
| Mutants caught, general and control draws | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (commit 59cffcf) | runs/f01_mutants.rst |
| Coverage, lines and branches | 90% each | 98.9%, 95.1% | runs/f01_mutants.rst |
| Cells (planned about 50,000) | 100,000 planned limit, 150,000 synthesized | 68,094 synthesized, 73,400 placed | r08_ci |
| Placed setup WNS at SS, func and mbist | no worse than -47 ps | -2.5 ps, -2.5 ps (TNS -3.8 ps, 2 endpoints each) | r08_ci |
| Utilization | 54% | 54.4% | r08_ci |
| SLVT share | at most 28% of cells | 1.5% | r08_ci |
| Clock insertion delay and skew | at most 350 ps and 80 ps | not measured, no clock tree yet | open |
| Static IR drop | at most 3% at 1.25 times virus power | not measured, not routed | open |

## Status

Closed:
- Specification, interface, integration notes, review table and model-checking
  record (doc/). TRACKER_DEPTH is 16, chosen from the trial synthesis.
- Murphi models of the tag-table messages and of the bank pipeline with the
  tracker at the RTL's timing (`make model`, outside CI).
- Python reference model with unit tests, and the lane check vectors it generates.
- The RTL at full size, passing its ten-run bench with coverage and mutants in CI,
  and a four-state Icarus run in which no control output is unknown after reset.
- Constraints for func, mbist and shift; the flow through placement with scan
  stitching and setup repair; the placed trial meets the timing bar above.
- Scan chains (eight, stitched by location) pass the chain check and a shift
  simulation through every chain on the placed netlist.
- Sign-off's gate-level runs on the synthesized netlist: all ten bench runs,
  MBIST over JTAG included, pass from three random starts and from all ones
  (runs/g01_gatesim.rst).

Open:
- Clock tree, hold repair with a built tree, routing, GDS and the first whole
  sign-off run; clock insertion, skew, IR drop, DRC and LVS are not measured.
- Gate-level runs on the final netlist, equivalence and crossings wait for the
  routed database.
- RTL freeze has not been declared, so the outline and the bump feed points in
  signoff/dundeen_cbc.toml follow synthesis and must be made again after a change.
- The design is flat, so there is no timing across levels to run.

## Use

The tools are the installed OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, rumur (Debian package, for `make model` only), pytest, and the
machine's `signoff` command, which is the project's sign-off and runs the bench,
coverage, mutant and early checks.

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
| `make eco` | Setup and hold repair on the routed database against its extraction, then incremental routing |
| `make final` | Fillers, final database, netlist, DEF and SPEF, and the GDS streamed by KLayout |
| `make check-clock` | Clock insertion delay and skew over every sink, macros included, and the SLVT share |
| `make check-scan-final`, `make scan-shift-final` | Chain check and scan shift simulation on the final database and netlist |
| `make signoff` | The whole `signoff run` on the final database and GDS |
| `make pictures`, `make ir-picture` | Layout pictures of the placed and final designs, and the IR-drop maps of the whole run |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make power-sources` | Bump feed points from the power grid |
| `make results` | Every quoted result from committed files: `make test`, the flow to GDS with its own checks, the whole sign-off run, the pictures and `make model` |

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
