# Dundeen-CBC

Dundeen-CBC is the capability-bounds checker and tag cache of one DDR5 channel of
a memory-safety server memory controller. Four request ports feed four check
lanes, which decode each request's 128-bit CHERI capability and check its tag,
seal, permissions and the bounds of the whole access. A 4x4 crossbar takes the
checked requests to four tag-cache banks, which keep one validity tag per
16-byte granule and fill and write back through a tag-table port, and an
ordering tracker holds capability loads in flight so that a later clearing write
always wins. The block is flat ASAP7, `dundeen_cbc`, at 943 ps (1.06 GHz) at the
slow corner, with eight fakeram macros, MBIST run from an IEEE 1149.1 port, full
scan and clock gating. The specification, interface, integration notes and
design review are in doc/, and the run records in runs/.

![Final dundeen_cbc](doc/figures/final.png)

The picture is the final database of the chain in build/flow2 (commits 8d1d09f
and a2fe625): request pins on the north edge, each bank's word macro at the
south edge with its directory macro above it, clock buffers in orange. The
clock tree is doc/figures/clock.png, and the IR-drop maps with their per-bin
tables are doc/figures/ir_vdd.* and ir_vss.*.

## Targets and results

The table compares the specification's targets with the latest figures. Unless
a row says otherwise, they come from run 10 of runs/s01_signoff.rst, the whole
`signoff run` on the database of build/flow2 (the clock tree of run r13_clock
and three rounds of the routed ECO of commit 8d1d09f, hand-off views of commit
a2fe625). Run 10 says SIGNOFF FAIL on one check, clock slew at TT (62.3 ps on
6 pins against 60 ps), and passed the other 29. The IR maps are those of run 10.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Checked requests per cycle, no bank conflicts | at least 4.0 | 4.0 | s01 run 10, test=workload |
| Port to checked-request latency without stalls | at most 6 cycles | 5 | s01 run 10 |
| Power-virus store rate | reported | 1.985 clearing stores per cycle | s01 run 10, runs/p01_virus.rst |
| Mutants caught, general and control draws | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | s01 run 10 |
| Coverage, lines and branches | 90% each | 98.9%, 95.1% | s01 run 10 |
| Cells | 100,000 | 68,086 synthesized, 77,878 placed | s01 run 10 |
| Die area at the RTL freeze | 25,900 to 26,100 um2 | 26,029 um2 (209.57 x 124.20 um) | s01 run 10 |
| Setup and hold, every mode and corner | not negative | setup +3.4 ps at SS, hold +10.1 ps at FF | s01 run 10 |
| Clock slew at the sinks | at most 60 ps at TT | 62.3 ps on 6 pins (fails) | s01 run 10 |
| Clock insertion delay and skew, every sink | at most 350 ps and 80 ps | 328.2 ps and 47.0 ps at SS, 215.9 ps and 34.8 ps at FF | check_clock on build/flow2/final |
| SLVT share | at most 28% of cells | 2.5% | check_clock on build/flow2/final |
| Utilization | 54% at the RTL freeze | 57.2% final | s01 run 10 |
| Static IR drop, worst rail | 2.4% at the virus power | 1.63% (11.39 mV) | s01 run 10 |
| Power in the virus window | reported | 40.3 mW, 13.1 mW in the macros | s01 run 10 |
| Timing models against flat port slacks | within 1 ps | within 0.003 ps at SS, TT, FF | make check-timing-model on build/flow2 |
| Scan chains and shift | every chain | 8 of 8 pass | check-scan-final, scan-shift-final on build/flow2 |

## Status

Closed:
- Specification, interface, integration notes, review table (findings C1 to C7,
  V1, H1 and H2 of the implementation review included) and model-checking record.
- RTL frozen at commit 0eba1c4, with the testbench, coverage and mutants in CI,
  five faults of this design that the bench must catch (signoff's faults group),
  and a four-state Icarus run.
- The clock tree built from the floorplan (run r13_clock): trunk on M7 and M6,
  quadrant buffers, leaves bounded in size and span, macro clock pins balanced
  with every branch. Insertion and skew meet their targets after routing.
- One chain: stages restart on content, timing at SS and FF in every stage from
  the tree on with the sign-off's extraction, and the routed ECO as a stage that
  repeats until its targets hold (run r12_flow).
- Hand-off views (`make handoff`): GDS, LEF abstract, timing models at SS, TT and
  FF, both netlists, SPEF and a self-contained SDC per mode; the abstract, models
  and SDC are committed in handoff/ and compared by sign-off (run h01_handoff).
- The power virus at 1.985 clearing stores per cycle and its IR maps (run
  p01_virus).

Open:
- Clock slew at TT on one leaf of 32 registers (62.3 ps against 60 ps) in run
  10, the row in signoff/pending. The global routing stage now splits every
  leaf over 50 ps at SS on its own routes (commit e4abd29, seven leaves), and
  after detailed routing of the chain from synthesis the slowest leaf is
  47.2 ps at SS with the flow's extraction (runs/r13_clock.rst, section 7),
  and 46.0 ps after round 2 of the routed ECO (runs/r14_clean.rst, section 6).
  Sign-off has not yet judged a routed database with split leaves, so the row
  stays.
- A clean `make signoff` has not run to its end. The chain from an empty build
  folder (runs/r14_clean.rst) built synthesis to detailed routing in 2 hours 9
  minutes on eight threads, and the routed ECO has not yet settled. Its router
  stops with `DRT-1231 ... does not have access point` on SE or SI pins of
  SDFHx1 registers that a round did not edit, on the route stage's database
  even with no edit and on a round's database (findings C5 and C8). Routing
  every net again after that converged once and once stopped at 230
  violations (run r14_clean, section 11). Commit bd19f7c routes the nets of
  the D, SE and SI pins of SDFH registers again in every round; in a trial
  this routed with no error, met setup (+12.07 ps at SS) and hold (+10.13 ps
  at FF), but one scan-enable net of 86 loads, routed again from its guides,
  went from 146 ps to 336 ps of slew. The chain continued at that commit:
  round 1 routed with no error in 50 minutes and left no pin over its slew
  or capacitance limit, with setup -16.71 ps at SS and hold +3.39 ps at FF;
  round 2 routed with no error in 49 minutes and met every target of the
  stage: setup +5.12 ps at SS, hold +6.00 ps at FF, no slew or capacitance
  miss (runs/r14_clean.rst, section 11). The final stage followed; the
  hand-off views and the sign-off run of that database had not ended when
  this was written, so no sign-off figure of it is given here. The wall time
  of a clean `make signoff` on this machine is not known: the stages up to
  detailed routing took 2 hours 9 minutes and the routed ECO 1 hour 57
  minutes, which with the views and sign-off run comes to more than five
  hours.
- Release 1.0 is not cut: it needs that clean run, `signoff run --release` and
  `make handoff` at one commit (doc/release_notes.rst).
- The router's read-back markers and DRT-1231 are not understood (findings C5
  and C8). DRT-1231 comes with no edit on the route stage's database
  (tests/cases/router_readback.tcl); a random case of 20,000 cells with the
  same scan pins does not show it (tests/cases/router_readback_small.tcl).
- Setup margin at sign-off is 3.4 ps (finding C7).

## Use

The tools are the installed OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, rumur (Debian package, for `make model` only), pytest, and the
machine's `signoff` command, which is the project's sign-off. CI runs `.ci/run`,
which installs pytest where it is missing and runs `make test` (about 15 minutes).

| Command | What it does |
|---|---|
| `make test` | Model tests, vector check, bench with coverage and mutants, four-state check, flow through placement, early sign-off check, floorplan, chain and scan-shift checks |
| `make signoff` | The whole chain from synthesis to GDS, the routed ECO included, the hand-off views, the whole `signoff run` on the final database, then check-clock, check-scan-final and scan-shift-final |
| `make handoff` | Hand-off views of the final database; `make handoff-commit` copies the committed ones into handoff/ |
| `make corners` | Setup at SS and hold at FF of every mode after the tree, global routing, each ECO round and on the final database |
| `make check-clock`, `make clock-picture` | Clock insertion, skew and SLVT share, and the picture of the tree |
| `make check-timing-model` | Timing models against the flat port slacks |
| `make ir-picture` | IR-drop maps and per-bin tables of a sign-off run |
| `make results` | `make test`, `make signoff`, pictures, IR maps and `make model` |

Build results go to `build/`, which may be a link to a cache folder. Detail on
the stages and their settings is in flow/config.mk and the run records.
