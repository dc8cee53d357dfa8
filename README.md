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

The picture is the final database of run r15_tracker (build/flow/final,
RTL of commit 1f3c44e, routed ECO of commit adb55d0): request pins on the north
edge, each bank's word macro at the south edge with its directory macro above
it, clock buffers in orange. The clock tree is doc/figures/clock.png, and the
IR-drop maps with their per-bin tables are doc/figures/ir_vdd.* and ir_vss.*,
all from the same database.

## Targets and results

The table compares the specification's targets with the latest figures. Unless
a row says otherwise, they come from run 11 of runs/s01_signoff.rst, the whole
`make signoff` on the final database of run r15_tracker at commit 2d4a66e
(hand-off views of commit 57f26b9), which gave SIGNOFF PASS with 30 checks
passed and whose own checks all passed. The IR maps are those of run 11.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Checked requests per cycle, no bank conflicts | at least 4.0 | 4.0 | s01 run 11, test=workload |
| Port to checked-request latency without stalls | at most 6 cycles | 5 | s01 run 11 |
| Power-virus store rate | reported | 1.985 clearing stores per cycle | s01 run 11, runs/p01_virus.rst |
| Mutants caught, general and control draws | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | s01 run 11 |
| Coverage, lines and branches | 90% each | 98.9%, 95.1% | s01 run 11 |
| Cells | 100,000 | 68,047 synthesized, 77,297 placed | s01 run 11 |
| Die area at the RTL freeze | 25,900 to 26,100 um2 | 26,022 um2 (209.52 x 124.20 um) | s01 run 11 |
| Setup and hold, every mode and corner | not negative | setup +7.1 ps at SS, hold +10.6 ps at FF | s01 run 11 |
| Clock slew at the sinks | at most 60 ps at TT | 45.3 ps | s01 run 11 |
| Clock insertion delay and skew, every sink | at most 350 ps and 80 ps | 317.0 ps and 35.8 ps at SS, 207.5 ps and 27.2 ps at FF | check-clock in s01 run 11 |
| SLVT share | at most 28% of cells | 4.2% | check-clock in s01 run 11 |
| Utilization | 54% at the RTL freeze | 57.1% final | s01 run 11 |
| Static IR drop, worst rail | 2.4% at the virus power | 1.71% (11.9 mV, VSS) | s01 run 11 |
| Power in the virus window | reported | 40.0 mW, 13.1 mW in the macros | s01 run 11 |
| Timing models against flat port slacks | within 1 ps | within 0.002 ps at SS, TT, FF | make check-timing-model on build/flow, run r15_tracker |
| Scan chains and shift | every chain | 8 of 8 pass | check-scan-final, scan-shift-final in s01 run 11 |
| Tracker at both ends of its depth | 16 and 48 | test=tracker passes at both | make tracker-depths (CI) |

## Status

Closed:
- Specification, interface, integration notes, review table (findings C1 to C9,
  V1, H1 and H2 of the implementation review included) and model-checking record.
- RTL at commit 1f3c44e (the tracker leaves an entry that a response has matched
  out of the next cycle's lookup), with the testbench, coverage and mutants in
  CI, seven faults of this design that the bench must catch (signoff's faults
  group), a four-state Icarus run, and the tracker run at depths 16 and 48.
  The tracker change was taken in by a new run from synthesis (run
  r15_tracker), not as an ECO on the routed database, so no ECO script or
  patch of it exists.
- The clock tree built from the floorplan (run r13_clock): trunk on M7 and M6,
  quadrant buffers, leaves bounded in size and span, macro clock pins balanced
  with every branch, slow leaves split after global routing.
- One chain: stages restart on content, timing at SS and FF in every stage from
  the tree on with the sign-off's extraction, and the routed ECO as a stage that
  repeats until its targets hold (runs r12_flow and r15_tracker).
- Sign-off: `make signoff` on the chain of run r15_tracker gave SIGNOFF PASS
  (run 11 of runs/s01_signoff.rst), a second run on the same database with the
  release bars passed with every figure within the record (run 12), and
  signoff/pending holds no row.
- Hand-off views (`make handoff`): GDS, LEF abstract, timing models at SS, TT and
  FF, both netlists, SPEF and a self-contained SDC per mode; the abstract, models
  and SDC in handoff/ are those of run r15_tracker, and run 11 found them equal
  to the views it rebuilt.
- The power virus at 1.985 clearing stores per cycle and its IR maps.

Open:
- The final database of run r15_tracker was not built by one uninterrupted
  `make signoff`. Synthesis to detailed routing ran once at commit 1f3c44e
  (39 minutes on twelve threads); the routed ECO stage was changed three times
  while it ran (commits ad8aac7, aafc1d9 and adb55d0, runs/r15_tracker.rst) and
  began again from round 0 each time, since its key changed; the last run of
  the stage took 41 minutes, the final stage, views and corners 16, and the
  whole `make signoff` that judged it 22.5. A clean `make signoff` at the
  present commit would rebuild the same stages by their keys, about 2 hours on
  twelve threads by the sum of these times, but has not been run from an empty
  build folder. Such a run at commit 2cb298b was started into a build folder of
  its own and had not ended when this was written. Release 1.0 waits for it
  (doc/release_notes.rst).
- The setup margin at SS is 7.1 ps, on the tag-table address registers, whose
  D inputs lie 90 um from their logic (finding C9).
- The router's DRT-1231 and read-back markers are not understood (findings C5
  and C8). No routed round of run r15_tracker met the error, with the nets of
  SDFH D, SE and SI pins routed again in every round, and no small case shows
  it (tests/cases/router_readback.tcl, router_readback_small.tcl).
- The scan-enable nets have 13 to 86 loads each and no fanout limit; a round
  that routes them again can move one net's slew by 190 ps (run r14_clean,
  section 11). No round of run r15_tracker did.
- The pipeline model sends no response for an ID that is not in flight, so the
  tracker's lookup after a freeing response is checked by the bench alone
  (*Tag-cache protocol model checks*, Section 6).

## Use

The tools are the installed OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, rumur (Debian package, for `make model` only), pytest, and the
machine's `signoff` command, which is the project's sign-off. CI runs `.ci/run`,
which installs pytest where it is missing and runs `make test` (about 14 minutes).

| Command | What it does |
|---|---|
| `make test` | Model tests, vector check, bench with coverage and mutants, four-state check, tracker run at depths 16 and 48, flow through placement, early sign-off check, floorplan, chain and scan-shift checks |
| `make signoff` | The whole chain from synthesis to GDS, the routed ECO included, the hand-off views, the whole `signoff run` on the final database, then check-clock, check-scan-final and scan-shift-final |
| `make handoff` | Hand-off views of the final database; `make handoff-commit` copies the committed ones into handoff/ |
| `make corners` | Setup at SS and hold at FF of every mode after the tree, global routing, each ECO round and on the final database |
| `make check-clock`, `make clock-picture` | Clock insertion, skew and SLVT share, and the picture of the tree |
| `make check-timing-model` | Timing models against the flat port slacks |
| `make ir-picture` | IR-drop maps and per-bin tables of a sign-off run |
| `make results` | `make test`, `make signoff`, pictures, IR maps and `make model` |

Build results go to `build/`, which may be a link to a cache folder. Detail on
the stages and their settings is in flow/config.mk and the run records.
