========================================
Run s01_signoff: the whole sign-off runs
========================================

1 Runs
======

``signoff run signoff/dundeen_cbc.toml --record`` ran on eight cores in the
modes func, mbist and shift at the SS, TT and FF corners, each time on the
database and GDS that ``make final`` had just written (run 3 on a copy of the
final folder, given by ``-D final=build/flow_eco/final``). Every run took about
25 minutes.

=====  ====================================  ====================================
Run    Database                              Verdict
=====  ====================================  ====================================
1      routed (run r10_route)                FAIL, 25 passed, 3 failed
2      routed, Vt repair written after       FAIL, 22 passed, 6 failed
       extraction
3      routed, Vt repair made on a clean     FAIL, 25 passed, 3 failed
       copy of the routed database
4      round 1 of the routed ECO (run        FAIL, 26 passed, electrical
       r11_eco_route), build/eco             failed on two stale pending rows,
                                             slack and clocks OPEN
5      round 2, build/eco2                   FAIL, 26 passed, slack (setup) and
                                             clocks (a stale row) failed
6      round 3 (Vt swaps only), build/eco3   FAIL, 26 passed, slack (setup) and
                                             clocks (a stale row) failed
7      round 3 again, with the stale rows    OPEN, 27 passed, slack (setup)
       removed from signoff/pending          open
8      round 5 (round 4's rerouted edits     PASS, 28 passed
       and Vt swaps), build/eco5
9      round 5 again, with --release         PASS, 29 passed (record
                                             included)
10     the tree of run r13_clock after       FAIL, 29 passed, clocks (clock
       three rounds of the chain's routed    slew at TT) failed
       ECO, build/flow2
11     run r15_tracker, the chain rebuilt    PASS, 30 passed
       after the tracker change, build/flow
12     run 11's database again, with         PASS, 31 passed (record
       --release                             included)
=====  ====================================  ====================================

Runs 4 to 7 ran as ``make eco-signoff``, ``make eco2-signoff`` and
``make eco3-signoff``, and run 8 as ``make eco5-signoff``, each on its round's final folder (``-D
final=build/eco/final`` and so on) and into a folder of its own under
build/signoff; runs 5 and 6 overlapped in time on the machine's 15 cores, and
run 6 wrote runs/signoff.csv (``--record``).

2 Run 1
=======

The checks of the bench, coverage, mutants, gate-level runs on both netlists
(MBIST over JTAG included), equivalence, the RTL proof, structure, crossings,
placement, macros, grid, routing, power, IR drop, DRC and LVS passed. Slack,
clocks and electrical failed:

.. code-block:: text

   fail setup/func/SS: -0.064064 ns, u_bank3.alloc_line[21]_reg/QN to u_tracker.entry_tag[2]_reg/D; 67 of 20152 endpoints miss
   fail hold/func/FF: -0.024764 ns, scan_in[0] to u_bank3.out_slot[1][9]_reg/SI; 5 of 20147 endpoints miss
   fail hold/shift/SS: -0.19452 ns, u_tap.mbist_start_reg/QN to u_mbist.u_start_sync.sync_stage1_q_reg/D
   fail slew/func/TT: 120.87 ps (at most 60), u_tracker.entry_granule[3]_reg/CLK; 27 of 9765 pins over
   fail slew/func/SS: 193 pins over; worst _067760_/B 0.387 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _090808_/Y 23.55 fF (at most 23.04)

The shift-mode hold miss is the MBIST start level from the TAP into its
synchronizer. In shift mode both clocks run at 10 ns from their own ports, and
the tck tree is about 230 ps shorter than the clk tree. From tck to clk only
that level runs, into a D pin that the scan flop ignores while scan_en is
high, so shift.sdc now has a hold false path from tck to clk with that reason.
The clk to tck direction, which chain 7 takes through its lockup latch, keeps
its checks.

3 Run 2
=======

The Vt repair of ``flow/eco.tcl`` took setup to -14.7 ps (4 endpoints) and the
slew misses from 193 to 61 pins, exactly as the flow's own extraction had
given. But routing, DRC and LVS now failed, with 12,278 corner-spacing markers,
18,472 V1 enclosure markers and 15 M2 shapes of the database missing from the
GDS. The repair had written its database in the session that had extracted the
parasitics, and that database had lost the router's patches. The swaps are now
written to a list and made on a clean copy of the routed database
(``flow/eco_apply.tcl``), so that no database is written after an extraction.

The other figures of run 2 stand for the design as routed:

==========================  ==================  =========================
Figure                      Value               Bar
==========================  ==================  =========================
IR drop, worst rail         1.58% (11.03 mV)    2.4% of 0.7 V
Power in the virus window   36.61 mW            reported
Macro power                 13.01 mW            12.8 mW of estimates
Clock arrival, mean at SS   300.5 ps            reported
Clock skew, sign-off        79.4 ps             reported
Port skew                   43.5 ps             47 ps (5% of the period)
Utilization                 57.8%               reported
==========================  ==================  =========================

4 Run 3
=======

With the swaps made on a clean copy of the routed database, routing, DRC and LVS
passed again, and the timing equalled run 2's. Slack, clocks and electrical
failed, with the figures that stand in signoff/pending:

.. code-block:: text

   fail setup/func/SS: -0.014658 ns, _122605_/QN to u_tt_port.tt_req_addr[48]_reg/D; 4 of 20152 endpoints miss
   fail hold/func/FF: -0.024764 ns, scan_in[0] to u_bank3.out_slot[1][9]_reg/SI; 5 of 20147 endpoints miss
   fail hold/shift/SS: -0.027346 ns, rst_n to u_reset_sync.reset_stage1_q_reg/D; 1 of 29950 endpoints miss
   fail slew/func/TT: 120.87 ps (at most 60), u_tracker.entry_granule[3]_reg/CLK; 27 of 9765 pins over
   fail slew/func/SS: 61 pins over; worst _120068_/C2 0.3692 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _090808_/Y 23.55 fF (at most 23.04)

The pending list was written while run 3 ran, so its verdict is FAIL and not
OPEN. ``signoff run --only slack,clocks,electrical`` on the same database then
checked that every miss stands under a row (Section 5).

The project's own checks ran on the same final database and netlist:

=====================================  ============================  ========
Check                                  Result                        Target
=====================================  ============================  ========
``check_clock.py``, SS                 272.1 to 352.3 ps registers,  350, 80
                                       270.9 to 362.2 ps all sinks,
                                       skew 91.3 ps
``check_clock.py``, FF                 167.8 to 238.0 ps, skew       350, 80
                                       70.3 ps
SLVT share                             3.4% of logic cells           28%
``check_scan.py``                      eight chains of 1,217 or      pass
                                       1,218 flops, pass
``scan_shift.py`` on the final         every chain shifts its        pass
netlist                                pattern, pass
=====================================  ============================  ========

Insertion and skew met their targets on the placement estimate (345.6 ps and
53.6 ps, run r09_cts) and miss them after routing. The macros sit at both ends
(u_bank0.u_dir.u_macro at 270.9 ps, u_bank3.u_dir.u_macro at 362.2 ps), since
their buffers hang on level-4 nets whose routed wires differ most from the
estimate, and the registers alone spread over 80.2 ps.

A routed ECO (``make eco_route``) then added hold buffers for the ten scan-input
endpoints and the reset synchronizer, moved five clock leaf drivers to their
registers and upsized 27 cells on the slew and setup misses. Its incremental
detailed routing went from 1,037 to 434 violations in three passes over the
whole die, about ten minutes each, and was stopped there, so none of its fixes
is in the final database.

Not run: the chk0_ready and chk3_ready hold misses were not among the flow's
own hold endpoints in that ECO, whose list came from func.sdc with scan_en free.

5 Pending rows
==============

``signoff run --only slack,clocks,electrical -D final=build/flow_eco/final``
ran on the database of run 3 with signoff/pending in place. Each of the three
checks came out OPEN, so every miss stands under a row:

.. code-block:: text

   OPEN  electrical   4 of 19 items passed, 234 s
   OPEN  slack        57 of 66 items passed, 235 s
   OPEN  clocks       21 of 24 items passed, 848 s
   SIGNOFF PARTIAL dundeen_cbc (not signed off): 0 passed; open: slack, clocks, electrical

A whole run with the list in place was not made in this session.

6 Run 4
=======

Run 4 judged round 1 of the routed ECO (run r11_eco_route) with the pending
list of run 3 in place. Routing, DRC and LVS passed on the new GDS, and so did
every check that passed in run 3. No pin was over its slew or capacitance limit
any more, so electrical failed only on its two rows, under which nothing
failed. Slack and clocks were OPEN:

.. code-block:: text

   fail setup/func/SS: -0.024715 ns, _122605_/QN to u_tt_port.tt_req_addr[48]_reg/D; 5 of 20152 endpoints miss, by 0.06399 ns in all
   fail hold/func/FF: -0.015116 ns, u_tracker.entry_granule[23]_reg/QN to u_bank3.alloc_id[7]_reg/SI; 6 of 20147 endpoints miss, by 0.06912 ns in all
   fail slew/func/TT: 61.24 ps (at most 60), u_bank1.walk_row[22]_reg/CLK; 4 of 9765 pins over
   fail pending/slew/*: nothing fails under the pending row dundeen_cbc:electrical:slew/*: remove the row
   fail pending/capacitance/*: nothing fails under the pending row dundeen_cbc:electrical:capacitance/*: remove the row
   SIGNOFF FAIL dundeen_cbc (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: IR drop 1.58% (11.03 mV), power 36.61 mW, clock skew 77.7 ps and
mean arrival 301.2 ps at SS, port skew 42.3 ps, utilization 57.8%, 79,022
placed cells, 574.5 mm of wire.

7 Runs 5 and 6
==============

Run 5 judged round 2. Hold passed in every mode and corner, the clock slew
was 58.5 ps at TT (at most 60), and no pin was over its slew or capacitance
limit. Slack failed on setup and on the hold row, and clocks on the slew row,
since nothing failed under those rows any more:

.. code-block:: text

   fail setup/func/SS: -0.018429 ns (at least 0), _122607_/QN to u_tt_port.tt_req_addr[48]_reg/D; 4 of 20152 endpoints miss, by 0.05205 ns in all
   fail pending/hold/*: nothing fails under the pending row dundeen_cbc:slack:hold/*: remove the row
   fail pending/slew/*: nothing fails under the pending row dundeen_cbc:clocks:slew/*: remove the row
   SIGNOFF FAIL dundeen_cbc (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 6 judged round 3, the Vt swaps on round 2's database. It started before
the two rows were removed from signoff/pending, read the list as it stood, and
so failed on them again; setup rose to -11.4 ps:

.. code-block:: text

   fail setup/func/SS: -0.011353 ns (at least 0), u_bank3.flush_state[1]_reg/QN to u_tt_port.tt_req_addr[48]_reg/D; 3 of 20152 endpoints miss, by 0.03078 ns in all
   fail pending/hold/*: nothing fails under the pending row dundeen_cbc:slack:hold/*: remove the row
   fail pending/slew/*: nothing fails under the pending row dundeen_cbc:clocks:slew/*: remove the row
   SIGNOFF FAIL dundeen_cbc (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: worst hold +2.9 ps, clock slew 58.5 ps at TT, clock skew 77.6 ps
and mean arrival 301.0 ps at SS, port skew 42.4 ps, IR drop 1.58% (11.03 mV),
power 36.61 mW (13.01 mW in the macros), utilization 57.8%, 79,042 placed
cells, 574.5 mm of wire and 931,821 vias. Routing, DRC, LVS, gate-level runs
with MBIST, equivalence and every other check passed as in run 4.

With the two rows removed, ``signoff run --only slack,clocks,electrical -D
final=build/eco3/final --out build/signoff/eco3_pending`` on the same database
gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 362 s
   OPEN  slack        64 of 66 items passed, 363 s
   PASS  clocks       24 of 24 items passed, 1718 s
   SIGNOFF PARTIAL dundeen_cbc (not signed off): 2 passed; open: slack; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

So on round 3's database every miss stands under a row of signoff/pending,
and the only open sign-off item is setup.

8 Run 7
=======

A whole run on round 3's database with signoff/pending as it now stands
(``make eco3-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``) gave the same
figures as run 6 and wrote runs/signoff.csv:

.. code-block:: text

   OPEN  slack        64 of 66 items passed, 440 s
   PASS  clocks       24 of 24 items passed, 1122 s
   SIGNOFF OPEN dundeen_cbc (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The one open item is setup, -11.4 ps at SS on 3
endpoints, under its pending row.

9 Run 8
=======

Round 4 of the routed ECO rerouted 19 buffers beside the drivers of long wires,
11 rewires and 99 new sizes, and round 5 took 46 Vt swaps on its database
(runs/r11_eco_route.rst, sections 5 and 6). Before the run, the setup row was
removed from signoff/pending, since the flow's extraction of round 5 showed
+4.0 ps. ``make eco5-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` with the
targets of commit b5443eb took 18 minutes and wrote runs/signoff.csv:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 520 s
   PASS  clocks       24 of 24 items passed, 1065 s
   SIGNOFF PASS dundeen_cbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares it with run 7.

=====================================  ==================  ==================
Figure                                 Run 7 (round 3)     Run 8 (round 5)
=====================================  ==================  ==================
Worst setup, SS (func and mbist)       -11.4 ps            +4.0 ps
Setup endpoints missing                3                   0
Worst hold (FF, macro input)           +2.9 ps             +3.1 ps
Clock slew, TT                         58.5 ps             58.5 ps
Port skew, SS                          42.4 ps             42.4 ps
Static IR drop, worst rail             1.58% (11.03 mV)    1.58% (11.03 mV)
Power in the virus window              36.61 mW            36.62 mW
Placed cells                           79,042              79,061
Utilization                            57.8%               57.8%
Wire                                   574.5 mm            574.9 mm
=====================================  ==================  ==================

The worst setup path is u_bank3.flush_state[1] to u_tt_port.tt_req_addr[49]
(+4.0 ps at SS), and the worst hold is u_bank3.init_set[3] into
u_bank3.u_dir.u_macro/addr_in[3] at FF (+3.1 ps). DRC judged 55 of the die's
273 windows, as in every run, and found no marker outside the 16 rules that
stock blocks break. Every check passed, so the setup row is gone and
signoff/pending holds only the project's own rows for clock insertion and skew.

10 Run 9
========

A second whole run on the same database and GDS with the release bars,
``signoff run signoff/dundeen_cbc.toml -D final=build/eco5/final --out
build/signoff/release -j 12 --release`` at commit a986b9a, took 16 minutes. It
also compared its figures with runs/signoff.csv, which run 8 wrote:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 313 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dundeen_cbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of run 8 came out within 2% again, so the sign-off run repeats on
this database.


11 Run 10
=========

Run 10 judged the database of the clock tree of run r13_clock (build/flow2),
after three rounds of the routed ECO as a stage of the chain (commit 8d1d09f),
with the hand-off views of commit a2fe625:
``signoff run signoff/dundeen_cbc.toml -D final=build/flow2/final --out
build/signoff/flow2 -j 12 --record``. It took 20 minutes. Every check passed
but one:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 1173 s
         fail slew/func/TT: 62.255 ps (at most 60), u_bank2.g_set_group[3].poisoned_q[1][5]_reg/CLK; 6 of 9765 pins over
   SIGNOFF FAIL dundeen_cbc (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record

The six pins hang on one leaf of 32 registers (clkbuf_leaf_497). The routed
ECO had stopped on its own targets, which held setup, hold and the Liberty slew
and capacitance limits but not sign-off's clock slew bar at TT, so the round
that would have mended the leaf never ran. With the miss listed in
signoff/pending as ``dundeen_cbc:clocks:slew/*``, a run of the clocks group
alone on the same database (``--only clocks --out build/signoff/flow2_clocks``)
says OPEN for clocks. The ECO's figures now count every
clock pin over ``ECO_CLOCK_SLEW_PS`` at SS, and the planner gives such a leaf
the next drive (BUFx12 to BUFx16f) before it moves it.

The worst paths of each mode, from the run's timing tables, are:

.. code-block:: text

   func  SS setup    +3.4 ps  u_bank3.flush_state[0]_reg/QN to u_tt_port.tt_req_addr[47]_reg/D
   func  FF hold    +10.1 ps  tms to u_tap.state_q[6]_reg/D
   mbist SS setup    +3.4 ps  u_bank3.flush_state[0]_reg/QN to u_tt_port.tt_req_addr[47]_reg/D
   mbist FF hold    +10.1 ps  tms to u_tap.state_q[6]_reg/D
   shift SS setup +4637.8 ps  scan_lockup_latch/Q to u_tap.u_done_sync.sync_stage1_q_reg/SI
   shift FF hold    +10.1 ps  tms to u_tap.state_q[6]_reg/D

The flow's figures of the same database stand beside sign-off's in the
following table.

================================  ===================  ===================
Figure                            Flow                 Sign-off run 10
================================  ===================  ===================
Setup, worst, SS                  +3.42 ps             +3.418 ps
Hold, worst, FF                   +10.09 ps            +10.085 ps
Clock skew, SS                    47.0 ps (every       47.6 ps (its own
                                  sink)                reading)
Clock latency, mean at SS         304.6 ps (every      297.5 ps (registers)
                                  sink)
================================  ===================  ===================

The other figures: port skew 22.2 ps, IR drop 1.63% (11.39 mV), power in the
virus window 40.30 mW (13.07 mW of it in the macros), 77,878 placed cells,
utilization 57.2%, 562.2 mm of wire, no router violation. The run wrote its 20
figures to runs/signoff.csv although it failed; that file is left for the next
run to write again.

12 Run 11
=========

Run 11 judged the final database of run r15_tracker, the chain rebuilt from
synthesis after the tracker change (stages up to detailed routing at commit
1f3c44e, the routed ECO of commit adb55d0, hand-off views of commit 57f26b9).
``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` at
commit 2d4a66e found every stage up to date by its key, ran
``signoff run signoff/dundeen_cbc.toml -D final=build/flow/final --out
build/signoff/dundeen_cbc -j 12 --record`` in 18 minutes, and then
check-clock, check-scan-final and scan-shift-final, 22.5 minutes in all, with
exit status 0:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 368 s
   PASS  clocks       24 of 24 items passed, 1087 s
   SIGNOFF PASS dundeen_cbc: 30 passed; not applicable: frozen, antenna, levels, record
   check_clock: PASS (0 failures)
   check_scan: PASS (0 failures)
   scan shift: PASS (0 of 8 chains failed)

Before the run the clock slew row was taken out of signoff/pending, since a run
of the clocks group alone on the same database read 45.25 ps at TT; the file
held no other row and was removed.

The worst paths of each mode, from the run's slack items, are:

.. code-block:: text

   func  SS setup    +7.1 ps  _122529_/QN to u_tt_port.tt_req_addr[51]_reg/D
   func  FF hold    +10.6 ps  u_bank2.dirty_set[20]_reg/QN to u_bank2.x_slot[1][34]_reg/SI
   mbist SS setup    +7.1 ps  _122529_/QN to u_tt_port.tt_req_addr[51]_reg/D
   mbist FF hold    +10.6 ps  u_bank2.dirty_set[20]_reg/QN to u_bank2.x_slot[1][34]_reg/SI
   shift SS setup +4571.7 ps  scan_en to u_port0.skid_data[0][32]_reg/SE
   shift FF hold    +10.6 ps  u_bank2.dirty_set[20]_reg/QN to u_bank2.x_slot[1][34]_reg/SI

The flow's figures of the same database stand beside sign-off's in the
following table.

================================  ===================  ===================
Figure                            Flow                 Sign-off run 11
================================  ===================  ===================
Setup, worst, SS                  +7.14 ps (round 2)   +7.139 ps
Hold, worst, FF                   +10.60 ps (round 2)  +10.60 ps
Clock skew, SS                    35.8 ps (every       35.0 ps (its own
                                  sink)                reading)
Clock latency, mean at SS         298.6 ps (every      291.5 ps (registers)
                                  sink)
================================  ===================  ===================

The other figures: clock slew 45.25 ps at TT (0 of 9,765 pins over 60 ps),
port skew 16.2 ps at SS in func and 18.9 ps in shift, IR drop 1.43% (10.0 mV)
on VDD and 1.71% (11.9 mV) on VSS, power in the virus window 40.04 mW
(13.06 mW of it in the macros), 68,047 synthesized and 77,297 placed cells,
utilization 57.1%, 547.8 mm of wire, no router violation, mutants 29 of 30
and 20 of 20, coverage 98.9% of lines and 95.1% of branches.

13 Run 12
=========

A second whole run on the same database and GDS with the release bars,
``signoff run signoff/dundeen_cbc.toml -D final=build/flow/final --out
build/signoff/release -j 12 --release`` at commit 2cb298b, took 21 minutes
while the chain of a clean ``make signoff`` ran beside it. It compared its
figures with runs/signoff.csv, which run 11 wrote:

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dundeen_cbc: 31 passed; not applicable: frozen, antenna, levels
