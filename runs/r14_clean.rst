==============================================
Run r14_clean: the chain from a clean checkout
==============================================

1 Run
=====

Commit e4abd29 was cloned into an empty folder beside an empty build folder,
and ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` was
started there at 07:50 UTC. For its first 28 minutes (synthesis to the tree)
the CI sequence ran beside it at a lower priority, which lengthened those
stages. The run stopped after 2 hours 24 minutes, in the first round of the
routed ECO stage, with an error of the detailed router (section 3). No final
database, GDS, hand-off view or sign-off run came of it.

2 Stages
========

The stage times, from the chain's log and the times of the stages' files, and
the figures that each stage's log gives (setup at SS and hold at FF after the
stage's repair):

=================================  ========  ====================================
Stage                              Time (s)  Figures
=================================  ========  ====================================
synth                              148
floorplan                          39
scan                               3
pdn                                102
place                              221
timing                             375       setup -2.51 ps, 54% utilization
cts and cts_repair                 874       setup +2.07 ps, hold +14.94 ps
grt                                1161      7 leaves split; setup +8.69 ps,
                                             hold +15.01 ps
route                              4836      no violation, 13.4 GB at peak
eco_route round 0 (extraction,     341       setup -36.12 ps at SS (41
timing of three modes at SS and              endpoints), hold -15.73 ps in
FF, plans)                                   shift, 138 slew or capacitance
                                             misses; 631 edits planned
eco_route round 1 (edits and       555       stopped in the router
routing)
=================================  ========  ====================================

The figures at global routing equal those of the same stage run last session
on the tree of build/flow2 with the split (slowest leaf 49.4 ps, setup +8.69 ps,
hold +15.01 ps), so the chain repeats at eight threads. Detailed routing took 81 minutes here against 38 to 53 minutes on the
earlier machine for a tree of the same size. The clock at global routing and
after detailed routing is given in runs/r13_clock.rst, section 7.

3 The router's stop in round 1
==============================

Round 1 made the 631 planned edits (176 cells touched, 204 nets to route
again, 439 Vt swaps), and the detailed router stopped in its first pass, at
20% of the die:

.. code-block:: text

   [ERROR DRT-1231] Pin u_port1.port_data\[83\]_reg/SE does not have access point
   Error: eco_route_apply.tcl, 172 DRT-1231

The message comes from the router's set-up of a net's terminals in a routing
window. The following was run on the same database and plan:

- The register and its row neighbours (port_data[78] and hold2105, which abut
  it) were not edited, no new cell lies within 20 um of it, and its scan-enable
  net (69 loads, driven by a BUFx24) keeps its wires through the edits.
- The pin's access points stored in the database, and those that
  ``pin_access`` computes again after the edits, are equal (SE at 1.215, 0.081
  um on M1).
- The same round with the Vt swaps made after detailed routing instead of
  before stopped with the same error at the same place.
- The same round with ``-min_access_points 6`` on the router, and with
  ``pin_access`` run before ``detailed_route -no_pin_access``, stopped with
  the same error at the same place.
- The same round with ``detailed_route -no_pin_access`` alone stopped on guides
  not connected to their nets and on an assertion in the router's pin-access
  table, since the new cells then have no access points.
- The same round with the wire of the register's scan-enable net (net1690)
  taken before routing routed past that register, and stopped at 40% of the
  die with the same error on the scan-enable pin of another register that the
  round had not edited (``u_bank2.g_set_group[4].lru_q[0][6]_reg/SE``).

The router gave no such error on the same plan script in the three rounds of
the unsplit tree (runs/r12_flow.rst), and the cause inside the router was not
found. No small case that shows it was made; the database and plan that show it
are rebuilt by this run (build/flow/eco_route/round_1), and they need about
2.5 hours of the chain.

Commit b55fd60 therefore takes the wires of every scan-enable net in each
round that is routed, so that they are routed again from their guides, and a
pin that the router still names loses its net's wire and the router runs
again, at most ECO_ACCESS_RETRIES (8) times. The chain was continued at that
commit on the same build folder from 12:06 UTC: the keys of synthesis to
detailed routing were unchanged, so only the routed ECO and the stages after
it ran again.

Round 0 repeated its figures and its 631 edits. In round 1 the 156 scan-enable
nets were routed again, and the router passed both registers of the trials
(first pass in 22 minutes, 8,231 violations; 829 after the second pass). In its
third pass, at 70% of the die, it stopped again with DRT-1231, this time on a
scan-in pin (``u_lane3.d_top_plain[64]_reg/SI``, net _010443_). The retry took
that net's wire and started the router again in the same session, which
worked, but the router then starts again from its first pass, about 50
minutes on this machine. The error is therefore not bound to scan-enable
pins, and it can come in a later pass as well as the first; whether it needs
wires read back from a routed database is not known, since the route stage,
which routes from guides alone, never gave it.

The second run of the router finished round 1 (8,635 violations after its
first pass, 1,236, 676, 404, then 403 from its fifth pass to its 64th) and
left 403 violations: 213 recheck markers, 55 end-of-line keep-outs, 53 metal
spacing, 47 shorts (66 of the markers against VSS or VDD), 26 cut spacing,
8 end-of-line spacing and one cut short. Of the 184 signal nets that the
markers name, 76 are scan-enable nets, so the scan-enable nets routed again
from their guides of the global routing stage, in a die that is otherwise
routed, are the likeliest source. The routed ECO stage does not read the
router's violations, and it went on to time round 1 (setup -14.22 ps at SS on
2 endpoints, hold +10.09 ps at FF, 8 slew or capacitance misses, no clock pin
over its bar) and to plan round 2 (43 edits). The run was stopped there at
14:02 UTC, since a database with router violations cannot be signed off.

4 Not run
=========

Round 2 onward, the final stage, the GDS, the hand-off views, the own checks of
the final database and the sign-off run have not run on this tree. A clean
``make signoff`` has not run to its end, so its wall time on eight threads is
not known. Synthesis to the end of round 0 took 2 hours 15 minutes (07:50 to
10:05 UTC); round 1 took 55 minutes to its first stop and, continued at commit
b55fd60, 1 hour 37 minutes with the retry (12:06 to 13:43 UTC, round 0 again
included).

5 What this leaves
==================

Taking the wires of all scan-enable nets before routing, as commit b55fd60
did, is not a fix: it leaves violations that the router does not clear, and
the next commit takes it out again. The retry in the same session is kept: it
restarts the router, from its first pass, after taking only the named pin's
net's wire. A routed round now also fails when the router's report
(drc.rpt) holds a violation, so that a round like this one stops the stage;
``flow/drc_count.tcl`` counted 403 in round 1's report, 0 in the route stage's
report of the same build, and gave an error for a missing report. Neither
change has run in a routed round yet. A way not yet tried is a round routed
from new global routes of every net, as the route stage routes, which never
gave the error; section 6 runs it.

6 Rounds routed from the global routes (commit af4f52f)
=======================================================

Commit af4f52f adds ECO_REROUTE (flow/config.mk), by default ``all``: a routed
round that has anything to route takes the wire of every net, and the router
routes the whole die from the global routes kept in the database, as the route
stage does. The retry on a named pin is kept. The chain was continued at that
commit on the same build folder from 14:38 UTC; the keys of synthesis to
detailed routing were unchanged, so the routed ECO and the stages after it ran
again.

Round 0 repeated its figures and its 631 edits. Round 1 made them (176 cells
touched, 439 Vt swaps), took the wires of the other 78,842 nets, and the router
routed the die in 5 passes with no DRT-1231 and no violation left:

=====  ==========  ==========
Pass   Violations  Time (min)
=====  ==========  ==========
0      30,448      26.8
1      5,141       25.9
2      3,812       19.1
3      110         8.1
4      0           0.8
=====  ==========  ==========

The router took 81 minutes (pin access 8 minutes before it), the whole round
91 minutes (5,478 s), against 81 minutes for the route stage. Round 1 timed
on its own extraction:

=======  ======  ========  =========  ========  ==========
Mode     Corner  Setup     Failing    Hold      Electrical
=======  ======  ========  =========  ========  ==========
func     SS      -10.50    2          +32.32    40
func     FF                           +10.12    28
mbist    SS      -10.50    2          +32.32    40
mbist    FF                           +10.12    28
shift    SS      +2276.90  0          +32.32    40
shift    FF                           +10.12    28
=======  ======  ========  =========  ========  ==========

The two setup misses end at ``u_bank1.miss_state[5]_reg`` and ``[3]``. Of the
44 pins over their slew limit at SS, 31 are the scan-enable pins of
``u_bank2.dirty_set`` behind one repair buffer (368 ps against 320), which the
route of round 1 made longer than the route stage's. No clock pin is over its
bar. Round 2 planned 99 edits (69 resizes, 18 isolating buffers, 7 rewires,
4 buffers after a driver, one split of a buffer's loads).

``scripts/check_clock.py`` on round 1's database and extraction gave 280.1 to
323.6 ps at SS (skew 43.5 ps) and 180.3 to 212.2 ps at FF (skew 31.9 ps), the
macros from 295.7 to 317.0 ps at SS, an SLVT share of 2.4% of 77,874 cells,
PASS. The slowest clock leaf is 45.9 ps at SS (clknet_leaf_516), and no leaf
is over 50 ps of 515.

Round 2 made 99 edits (35 cells touched, 57 Vt swaps) and routed the die again
in 71 minutes of the router (29,808, 5,005, 3,832, 132, 9 and 0 violations
after its six passes), the round in 79 minutes (4,761 s):

=======  ======  ========  =========  ========  ==========
Mode     Corner  Setup     Failing    Hold      Electrical
=======  ======  ========  =========  ========  ==========
func     SS      +7.16     0          +31.79    0
func     FF                           +10.10    18
mbist    SS      +7.16     0          +31.79    0
mbist    FF                           +10.10    18
shift    SS      +2276.88  0          +31.79    0
shift    FF                           +10.10    18
=======  ======  ========  =========  ========  ==========

Setup, hold and every pin at SS now meet, but 18 scan-enable pins read over
their slew limit at FF, all on one net of 86 loads (net1631, a BUFx24 that
repair put in during placement, at 125, 11 um). Timed one corner a session on
round 2's extraction, the driver's output slew is 79.2 ps at SS and 21.4 ps at
FF, and the far load ``u_tt_port.fill_data[46]_reg/SE`` reads 317.3 ps at SS
and 330.1 ps at FF against 320 ps, so the load's slew comes from the wire and
is larger at FF than at SS. The net's route changed in round 2, since the round
routes every net again. Round 3 planned 17 edits (13 resizes, 3 isolating
buffers, one split of net1631's loads).

``scripts/check_clock.py`` on round 2's database gave 280.2 to 324.5 ps at SS
(skew 44.3 ps) and 180.5 to 212.6 ps at FF (skew 32.1 ps), the macros from
296.5 to 317.9 ps at SS, SLVT 2.5% of 77,897 cells, PASS; the slowest leaf is
46.0 ps at SS, none over 50 ps.

7 Rounds that resume (commit 836feee)
=====================================

The routed ECO stage used to empty its round folders whenever it started, so a
chain stopped in round 3 would have made rounds 0 to 2 again, about four hours
on this machine. From commit 836feee the stage keeps ``rounds.key``, the key
that its rounds were made under, beside them. With the same key, a round whose
next round has complete figures (every mode at both corners) is kept, a round
with complete figures of its own is planned again from them, and any other
round is made from its start; with another key every round is made again. The
recipe was run with a stand-in for OpenROAD that writes each step's files: a
chain stopped in round 2's edits resumed at round 1's plan and met in round 3;
a changed key made every round again; round 1's figures cut short made round
0's plan and edits again; and a stand-in that failed in round 2's edits failed
the stage.

The chain of this run was started before that commit, under the same key, so
its ``rounds.key`` was copied from the stage's key once by hand
(``build/flow/eco_route/rounds.key``, 18:14 UTC), so that a stop in round 3 or
later keeps rounds 0 to 2.

8 Round 3, and rounds that do not settle
========================================

Round 3 made its 17 edits (11 cells touched, 6 Vt swaps) and routed the die
again in 67 minutes of the router (29,762, 5,042, 4,012, 114, 1 and 0
violations), the round in 77 minutes (4,602 s):

=======  ======  ========  =========  ========  ==========
Mode     Corner  Setup     Failing    Hold      Electrical
=======  ======  ========  =========  ========  ==========
func     SS      +2.18     0          +32.42    15
func     FF                           +10.10    0
mbist    SS      +2.18     0          +32.42    15
mbist    FF                           +10.10    0
shift    SS      +2276.88  0          +32.42    15
shift    FF                           +10.10    0
=======  ======  ========  =========  ========  ==========

The 18 pins at FF met, but 15 other pins at SS went over 320 ps, by 1.2 to
4.7 ps, none of them on a net that round 3 edited, and setup fell from +7.16 to
+2.18 ps. Over three rounds that route every net again, the count of pins over
their slew limit went 40 and 28 (SS and FF), 0 and 18, then 15 and 0: each
round mends the pins over the limit, and the new routes of the whole die put
others that were just under it over. The stage plans only on pins over the
limit, so it would not settle within its rounds. The chain was stopped at
19:22 UTC, as round 4 (26 edits) began.

Two changes follow, and neither has run in a chain yet:

- ECO_SLEW_PLAN_PS (290 ps) lowers the limit for the plan's slew report alone,
  so that the drivers of pins within 30 ps of the kit's 320 ps get their
  edits. On round 3's database and extraction, the plan of func then named 311
  pins instead of 15 and planned 80 edits (40 resizes, 27 buffers, 6 isolating
  buffers, 4 splits, 3 rewires) instead of 26.
- ECO_REROUTE is touched again by default: a round routes only the nets of its
  edits, and should the router stop on a pin without access point (DRT-1231),
  every net's wire is taken and it runs once more over the whole die. The
  per-pin retry (ECO_ACCESS_RETRIES) is taken out. The branch was run with
  stand-ins for the router: no error routed once; one error routed the whole
  die a second time; an error in the second run, or any error with all,
  failed the round.

Both change the routed ECO's key, so a chain at that commit makes its rounds
again from round 0 on the routed database of this build.

9 Trials of the two changes
===========================

At 19:22 UTC round 3's 26 edits were applied to round 3's database with
ECO_REROUTE = touched (the per-pin retry of commit af4f52f still in place), on
eight threads into a folder of its own, to see whether the router meets
DRT-1231 on a database that an ECO round routed. It did not: 14 cells touched,
14 nets routed again, 9 Vt swaps, and the router ended with no violation
(157 after its first pass) in 23 minutes, the round in 33 minutes (1,985 s).
Extracted and timed in func, that database gave setup -7.84 ps at SS on one
endpoint, hold +3.69 ps at FF and no pin over its slew or capacitance limit at
either corner. The 15 pins at SS were mended and no other pin went over, but
setup lost 10 ps and hold 6.4 ps against round 3, so those edits themselves
moved the slack; this was not looked into further.

At commit 9beddf3 (both changes) the chain was continued on the same build
from 19:37 UTC. The routed ECO's key changed, so its rounds were made again.
Round 0 repeated its figures (setup -36.12 ps at SS, 138 pins over the limit
at SS) and, with the plan's limit at 290 ps, planned 695 edits on 490 pins
over it (524 resizes, 95 isolating buffers, 52 buffers, 17 rewires, 4 hold
buffers, 3 splits) against 631. Round 1 (239 cells touched, 293 nets, 439 Vt
swaps) routed the edited nets alone, and at 20% of the router's first pass,
12 minutes into the round, met DRT-1231 on
``u_port1.port_data[83]_reg/SE``, the same pin as in section 3; the round took
every net's wire (78,753) and began routing the whole die again. The chain was
stopped there at 20:01 UTC, before the end of the session. Round 0's figures
stay in the build folder, so the stage resumes at round 0's plan.

So on this build the router meets DRT-1231 on the route stage's database and
did not on a database that a round had routed whole. The first round that
routes therefore routes the die twice in part, about 12 minutes more than
ECO_REROUTE = all, and the later rounds route their own nets only.

10 DRT-1231 on the route stage's database with no edit
======================================================

On 2026-12-21 from 20:50 UTC, beside the chain, the route stage's database of
this build was read in sessions of their own, on four threads, to find what
brings DRT-1231:

- Routed again with no edit at all (tests/cases/router_readback.tcl, one
  pass of the router), it stopped at 20% of the first pass with
  ``[ERROR DRT-1231] Pin u_port1.port_data\[83\]_reg/SE does not have access
  point``, the pin and place of round 1 on eight threads. So the round's
  edits do not bring the error; reading back and routing the route stage's
  own database does.
- With every access point that the database keeps taken out first (19,671,
  and the preferred access points of every pin), the same run stopped with the
  same error at the same place.
- Round 1's edits applied, up to the end of the incremental global route: 165
  nets that existed before the edits got new guides, and the wires of all of
  them had been taken, so no kept wire lies outside its new guides.
- The register is an SDFHx1 (mirrored, 86.562, 122.310 um). Its SE pin in the
  kit has an M2 shape besides its M1 shapes; the database keeps one preferred
  access point, on M1 at the pin's 1.215, 0.081 um, and the kept wire of the
  scan-enable net meets the pin on its M2 shape and has no via from M1 on it.
  The three pins that the router has named on this build (section 3) are all
  SE or SI pins of SDFHx1 registers, which are the pins of that cell with an M2
  shape.
- A random design of kit cells with scan registers on one chain and a shared
  scan enable (tests/cases/router_readback_small.tcl), routed, written, read
  back and routed again, did not show the error at 3,000 cells nor at 20,000
  (CELLS=20000): 834 of 856 and 5,410 of 5,564 of its routed SE and SI pins
  are met on their M2 shape with no via from M1 on the pin (counted with a
  Python reading of the wires that was not kept), and the second routing
  ended each time.

So the error needs the read-back of a routed database and is not the stored
access points or the ECO's guides; an M2 meeting of a scan pin is common and is
not enough to bring it. Its cause inside the router is not found, and the
smallest case that shows it is the route stage's database of this chain
(tests/cases/router_readback.tcl, about 20 minutes after ``make route``).
Since round 1 always starts on that database, its router always falls back to
routing every net.

11 Rounds at commit 1392f5f, and the nets of scan registers
===========================================================

At 20:37 UTC the chain was continued on the same build at commit 1392f5f
(records alone since 9beddf3), with ``make -j3`` so that the stages after the
routed ECO could run side by side. Round 0's figures were kept and its plan was
made again, the same 695 edits as in section 9.

- Round 1 (239 cells touched, 293 nets, 439 Vt swaps) met DRT-1231 on
  ``u_port1.port_data[83]_reg/SE`` once more, took every wire (78,753 nets)
  and routed the whole die with no violation left; the round took 5,465 s.
  Timed: setup -17.35 ps at SS on four endpoints of func and mbist (total
  -33.06 ps), hold +30.82 ps at SS and +3.83 ps at FF, 7 pins over their slew
  or capacitance limit at SS and 11 at FF. Its plan made 92 edits in func (60
  resizes, 15 isolating buffers, 9 buffers, 6 rewires, one split, one hold
  buffer) and one hold buffer in each of mbist and shift.
- Round 2 (39 cells touched, 47 nets, 47 Vt swaps) routed the edited nets on
  round 1's database, which the router had routed whole, and met DRT-1231 on
  ``u_bank0.dirty_set[1]_reg/SE``. The fallback took every wire (79,174 nets)
  and routed again in the same session. Its passes left 30,099, 5,281, 4,160,
  366 and 234 violations, and then 230 in each of the other 59 passes (141
  shorts, 69 end-of-line keep-outs, 7 metal spacings, 6 end-of-line spacings,
  5 cut spacings and 2 cut shorts), so the round failed, as a round that
  leaves a violation must. make stopped at 23:54 UTC, 3 hours 11 minutes
  (11,478 s) after the continuation began. No database of round 2 was written.
  The rounds' folders were removed when the next commit changed the stage's
  key, so the figures here come from the chain's log and from reading the
  files before that.

So DRT-1231 also comes on a database that a round has routed whole, which the
trial of section 9 had not shown, and the fallback's second routing in the same
session converged once (round 1) and once did not (round 2). Why its passes
stopped at 230 was not looked into.

Trial. From 22:48 UTC round 1's plan (round 2's edits) was applied on four
threads to a copy of round 1's database in a folder of its own, with the wires
of every net on the D, SE and SI pins of SDFH registers taken as well as those
of the edited nets (19,505 nets). The router passed every such pin with no
DRT-1231 and ended with no violation (18,224, 1,277, 654, 29, 3 and 0
violations after its passes); the round took 4,906 s on four threads. Timed
with the flow's extraction:

==========  =========  =========  ===================================
Corner      Setup      Hold       Pins over slew or capacitance limit
==========  =========  =========  ===================================
SS          +12.07 ps  +31.17 ps  22
FF                     +10.13 ps  35
==========  =========  =========  ===================================

Every pin over its limit is a scan-enable pin. At SS all 22 lie on one net,
``net1631`` (86 loads, driven by a BUFx24): its slowest load had 145.8 ps of
slew on round 1's database and 335.6 ps once the net was routed again from its
guides. At FF the 35 are 26 on that net and 9 of ``u_tt_port.fill_data``. The
same net was the one over its limit at FF after round 2 of section 6. On both
databases the net has the same guides and about the same wire (88.5 um and
87.7 um, mostly M3, then M2 and M4) and extracts to about the same capacitance
(16.3 fF and 15.7 fF), and its driver sees about the same input slew (191 ps
and 166 ps). What differs is the shape of the tree: the largest resistance
from the driver to a node of the net is 1,212 ohm on round 1's database and
2,602 ohm on the trial's, whose route strings more loads one after another. So
a scan-enable net of this fanout, routed again from its guides, can land on a
route with more than twice the slew of the one before, and the plan's 30 ps
below the limit (ECO_SLEW_PLAN_PS) does not cover that. The cause lies in the
nets' fanout: scan-enable nets of 46 to 86 loads, driven by BUFx16f and
BUFx24 cells in a chain (``load_slew1637``, ``wire1636``, ``load_slew1635``,
``wire1632``, ``wire1631``), are what the resizer's repair_design leaves at
placement and global routing, since no fanout limit is set. On round 1's
database the scan-enable pins of the registers lie on 159 nets of 13 to 86
loads (median 65, 144 of them over 48).

Commit bd19f7c makes the trial's rule the flow's: a touched round also takes
the wires of the nets on the pins of ECO_REROUTE_PINS (``SDFH*/D SDFH*/SE
SDFH*/SI`` by default), and the fallback to every net stays. The rule was
run, outside a round, on the random case of section 10 (762 nets taken) and on
a pattern that names a pin that the cell lacks, which fails. The chain was
continued at that commit on the same build from 00:08 UTC on 2026-12-22. The
routed ECO's key changed, so its rounds began again from round 0 (the same
695 edits, in about 8 minutes), and the stages before it were kept. Round 1 took the wires
of 19,466 nets on those pins besides its 293.

Round 1 at bd19f7c routed with no DRT-1231 and no violation left (20,898,
1,377, 796, 27, 5 and 0 violations after its passes); the round took 2,977 s on
eight threads, against 5,465 s for the same edits with the fallback, while the
CI sequence ran beside it at a lower priority for 26 minutes. Timed: setup
-16.71 ps at SS on two endpoints of func and mbist (total -30.48 ps), hold
+31.91 ps at SS and +3.39 ps at FF, and no pin over its slew or capacitance
limit at either corner. Round 2 planned 43 edits (26 resizes, 8 buffers,
3 isolating buffers, 3 rewires, 3 hold buffers) and began at 01:15 UTC.

Round 2 (20 cells touched, 28 nets, 18 Vt swaps, 19,508 nets on SDFH pins)
routed with no DRT-1231 and no violation left (18,483, 1,236, 582, 17, 6 and
0 violations after its passes) in 2,910 s. Timed: setup +5.12 ps at SS in func
and mbist, hold +25.66 ps at SS and +6.00 ps at FF, and no pin over its slew or
capacitance limit at either corner in any mode, so the stage ended with its
targets met in round 2 at about 02:05 UTC, 1 hour 57 minutes after the
continuation began. The final stage (41 s) and the GDS followed, and the
hand-off views and the sign-off run were running when this record was
written; their results are not in this record.
