===================================================
Run r15_tracker: the chain after the tracker change
===================================================

1 Run
=====

The tracker's response lookup changed at commit 1f3c44e (an entry matched by a
response is left out of the next cycle's lookup), so the whole chain was built
again from synthesis. The commit was cloned into an empty folder beside an
empty build folder, and ``make -j2 FLOW_THREADS=12 build/flow/final/dundeen_cbc.gds
corners handoff`` was started there at 20:29 UTC on 2026-12-22. Later commits
changed only the bench and the documents until the routed ECO stage, whose
planning rules were changed three times during the run (sections 3 to 5).
Each change altered the stage's key, so its rounds began again from round 0,
and the stages before it were kept.

2 Stages
========

The stage times from the chain's log, and the figures that each stage's log
gives (setup at SS and hold at FF after the stage's repair), are listed below.

=================================  ========  ====================================
Stage                              Time (s)  Figures
=================================  ========  ====================================
synth                              68
floorplan                          16
scan                               1
pdn                                50
place                              123
timing                             83
cts and cts_repair                 389
grt                                341       1 leaf split (clkbuf_leaf_499,
                                             50.2 ps); slowest leaf after the
                                             split clknet_leaf_436, 57.0 ps at SS
route                              1262      detailed routing 18 minutes, no
                                             violation, 13.9 GB at peak
=================================  ========  ====================================

The stages up to detailed routing took 39 minutes on twelve threads, against
2 hours 9 minutes on eight threads in run r14_clean (detailed routing 18
minutes against 81).

3 Routed ECO at 07699d8: a rewire edit that found no pin
========================================================

The rounds ran as follows (setup at SS in func, hold at FF).

=====  ==========  ===========  =========  ==========  ===========================
Round  Setup (ps)  TNS (ps)     Failing    Hold (ps)   Notes
=====  ==========  ===========  =========  ==========  ===========================
0      -42.63      -640.38      66         -1.80       120 slew or capacitance
                                                       misses at SS, 30 at FF
1      -29.66      -348.92      46         +10.38      1 miss at SS
2      -53.30      -281.00      8          +10.51      none
3      stopped                                         ``invalid command name
                                                       "NULL"``
=====  ==========  ===========  =========  ==========  ===========================

Round 3 stopped in its first edits:

.. code-block:: text

   Error: eco_route_apply.tcl, 127 invalid command name "NULL"

A rewire edit looked its pin up in the database by its timing name
(``u_tt_port.tt_req_addr[45]_reg/D``), and the database escapes the brackets
of bus registers (``tt_req_addr\[45\]_reg``), so ``findITerm`` returned
nothing. Commit ad8aac7 finds the pin and net through the timing graph; the
same lookup on round 2's database then found both.

The same rounds show why round 2 was worse than round 1. Round 0 had put a
buffer beside the XOR2x2 that drives ``tt_req_addr[45]_reg/D`` and nothing
else, and round 1 put a second one beside the first. Each only added a stage
in front of the same 92 um wire from the middle of the die to the register at
the south edge (20.2 fF, 94.3 ps of slew at D); the endpoint went from -20.3 to
-16.1 to -53.3 ps. Commit ad8aac7 isolates a load only from a driver that has
other loads.

4 Routed ECO at ad8aac7 and aafc1d9: long wires to the tag-table port
======================================================================

At ad8aac7, round 1 ended at -29.98 ps (49 endpoints) and round 2 at -39.31 ps
(6 endpoints, all D pins of ``u_tt_port.tt_req_addr[44..51]``). Each of these
paths ends in a single-load XOR2x2 and a 90 um wire on M2 and M3:

.. code-block:: text

     1   19.6  116.7   71.1 1165.7 ^ _082806_/Y (XOR2x2_ASAP7_75t_SL)
               127.0   19.2 1184.9 ^ u_tt_port.tt_req_addr[51]_reg/D (SDFHx1_ASAP7_75t_L)
                      -37.4 1145.6   library setup time

Commit aafc1d9 put a BUFx4f halfway along such a wire. On round 2 of that
run it gave, for ``tt_req_addr[44]``, 54.6 ps in the XOR, 43.2 ps in the buffer
(sized to BUFx5) and 9.9 ps of wire, with 28.9 ps of setup: 136.6 ps, against
127.7 ps for the same stretch without it. The repeater therefore cost more
than it saved at this length and was taken out again.

That run also showed why the rounds did not settle. Round 1 ended at -34.50 ps
(38 endpoints) and round 2 at -42.88 ps (7 endpoints). In round 2 the worst
path of ``tt_req_addr[44]`` ran through an AND2x2, an AO21x1 and an AO22x1
still in RVT, on a branch of the same arbitration and adder cone that round 1
had not sized: the plan took one path an endpoint, and one Vt step a round.
Commit 4682725 sizes the three worst paths of each endpoint, takes each path
cell straight to SLVT (2.5% of the cells were SLVT, against a limit of 28%),
and removes the repeater.

5 Routed ECO at 4682725: one branch of a wide cone a round
===========================================================

Round 1 at 4682725 ended at -29.89 ps (36 endpoints). The worst path of
``u_tracker.entry_tag[4]`` now started at another line bit, and ran through
cells that no round had sized yet:

.. code-block:: text

     9   11.2  113.6  118.5  432.7 v u_bank0.alloc_line[19]_reg/QN (SDFHx1_ASAP7_75t_L)
     8   15.9  250.3  154.5  587.1 ^ _065622_/Y (INVx1_ASAP7_75t_R)
    10   21.3  170.1  142.2  729.3 ^ _065623_/Y (BUFx2_ASAP7_75t_R)

The entry's clear compares the line address of a STORE with that of the
entry, so its cone has as many branches of nearly equal delay as line bits,
and three paths an endpoint reach only a few of them a round. On round 1's
database 1,290 cells had an output with less than 10 ps of setup slack (664
RVT, 366 LVT, 260 SLVT). Commit adb55d0 takes every such cell to SLVT in the
same round as the paths' own edits; on that database the plan then held 968
resizes instead of 376.

6 Routed ECO at adb55d0
=======================

The stage began again at 23:36 UTC and met every target in round 2 at 00:17
UTC:

=====  ==========  ==========  =========  ==========  ======================================
Round  Setup (ps)  TNS (ps)    Failing    Hold (ps)   Edits and routing
=====  ==========  ==========  =========  ==========  ======================================
0      -42.63      -640.38     66         -1.80       1,224 resizes, 100 hold buffers, 75
                                                      isolating buffers, 53 slew buffers
1      -14.17      -153.38     27         +10.38      213 cells touched, 1,178 Vt swaps,
                                                      19,447 nets on SDFH pins routed
                                                      again; router 10.6 minutes, round
                                                      810 s
2      +7.14       0.00        0          +10.60      43 cells touched, 296 Vt swaps;
                                                      router 12.3 minutes, round 948 s
=====  ==========  ==========  =========  ==========  ======================================

Setup is at SS in func (mbist equal), hold at FF. Round 2 left no pin over its
slew or capacitance limit and no clock pin over ECO_CLOCK_SLEW_PS at SS in any
mode, and the router no violation and no DRT-1231 in any round.

7 Final database and sign-off
=============================

The final stage, the GDS, the timing of every mode at SS and FF and the
hand-off views followed in 16 minutes (00:17 to 00:33 UTC). ``make
check-timing-model`` found every port of the timing models within 0.002 ps of
the flat analysis at SS, TT and FF, and ``make handoff-commit`` copied the
views into handoff/ (commit 57f26b9). The power sources of the
sign-off configuration were made again from this run's power grid, since four
feed columns moved by 14 nm with the new outline (commit 1a1f5e3).

``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` then
judged the database (run 11 of *Run s01_signoff: the whole sign-off runs*): it
found every stage up to date, gave SIGNOFF PASS with 30 checks passed, and
check-clock, check-scan-final and scan-shift-final passed. The flow's last round
and sign-off agree within 0.01 ps:

=====================  ===================  ===================
Figure                 Flow, round 2        Sign-off run 11
=====================  ===================  ===================
Setup, worst, SS       +7.14 ps             +7.139 ps
Hold, worst, FF        +10.60 ps            +10.60 ps
Clock slew             no pin over 62 ps    45.25 ps at TT
                       at SS
=====================  ===================  ===================

8 What was not run
==================

The chain did not run as one ``make signoff`` from an empty build folder: the
routed ECO stage began again three times as its rules changed, so the
database was built by four runs of that stage on the stages of the first. The
stage times sum to about 2 hours on twelve threads (39 minutes to detailed
routing, 41 for the last run of the routed ECO, 16 for the final stage, views
and corners, 22.5 for the sign-off run and the own checks). The repeater of
commit aafc1d9 was judged on one round only.

A clean ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8`` at commit 2cb298b was
started at 01:07 UTC on 2026-12-23 in a new clone with an empty build folder.
Up to global routing it gave the same figures as this run (one leaf split at
50.2 ps, slowest leaf clknet_leaf_436 at 57.0 ps, setup +10.02 ps and hold
+14.97 ps after the stage's repair). Its end is not in this record.
