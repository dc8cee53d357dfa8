=====================================================================
Run r12_flow: stage keys, corner timing and the routed ECO as a stage
=====================================================================

1 Run
=====

The runs below were made on four threads in folders of their own under
build/chain_dev, on copies of databases of runs r10_route and r11_eco_route.
No stage was run from synthesis, and no whole ``signoff run`` was made. The
sign-off figures quoted are those of runs 1 and 8 of runs/s01_signoff.rst.

=====================  ====================================================
Folder                 Database and what ran
=====================  ====================================================
chain_dev/mk           copies of the flow's stages up to the tree; dry runs,
                       touched and changed inputs
chain_dev/old          the tree, global-route and routed databases of run
                       r10_route; corner timing of each, and the routed ECO
                       stage with no round allowed
chain_dev/tail         round 5's database as the routed one; the routed ECO
                       stage, fill, extraction, GDS and corner timing
chain_dev/loop         round 4's routed database; one round of the routed ECO
                       up to its detailed routing
chain_dev/vt           round 4's routed database; a round of Vt swaps alone
chain_dev/same_route   the routed database of run r10_route, routed again
                       without a change
chain_dev/case         a routed case of 4,000 random kit cells
=====================  ====================================================

2 Stage keys
============

Each stage now has a key file that holds its settings, the thread count and
the hashes of its scripts and input files. The key is rewritten only when its
content changes, and it is the stage's one prerequisite, so a stage is redone
when an input changes and not when a date does. Under ``make -n`` the key is
computed and reported as ``would change`` but not written. The table gives
the stages that ran or would run in chain_dev/mk, whose keys were written by
``make -t`` over copies of the flow's outputs up to the tree.

=========================================  ===============================
Change                                     Stages run
=========================================  ===============================
none                                       none
netlist and scripts touched                none
one line added to the netlist              floorplan, then as its output
                                           changes
``CTS_CLUSTER_SIZE=31``                    cts
``FLOW_THREADS=4``                         every stage
``SCAN_SKIP`` changed (run, not dry)       floorplan and scan, which read it
=========================================  ===============================

In chain_dev/tail a change to the routed ECO's scripts ran that stage again,
which wrote a database equal to the one before, so fill and GDS were not redone
and only the corner timing of the final database ran again. Keys made by pattern
rules are marked precious, since make deleted them as intermediate files at
first. A build folder written by the old Makefile has no keys, so its first
make redoes every stage.

In a copy of the working tree with an empty build folder, ``make place
check-floorplan check-scan`` on four threads built synthesis to placement with
its reports and picture in 6 minutes, and both checks passed. Touching
flow/place.tcl, flow/load.tcl, constraints/func.sdc and design.json there then
ran nothing. A make with another thread count ran every stage again, as the
keys hold it.

3 Timing at the corners
=======================

Sign-off extracts each corner with OpenRCX, the kit's rcx_patterns.rules and
its own via resistances, and its SS, TT and FF SPEF files of round 5 are
equal byte for byte, since ASAP7 has one rule set. ``flow/extract.tcl`` runs the
same commands in a session that writes no database, and its SPEF of round 5's
final database equals sign-off's apart from the date line. The SPEF that
``flow/final.tcl`` had extracted without the via resistances was equal as
well. One extraction therefore serves both corners, and a second runs only
where the two corners are given different rules.

The flow first timed both corners in one session. There the SDC's port
budgets take their reference register from the first corner loaded, and port
paths read hold at FF up to 2 ps above sign-off's (mbist, chk3_ready to
u_bank3.out_count[0]: 10.75 ps against 8.78 ps). ``flow/corners.tcl`` now
times one mode at one corner in each session, with the parasitics read before
the SDC, as sign-off does. On round 5's final database, rebuilt in
chain_dev/tail, it gave sign-off's figures:

=======  ===============  ===============  ===============  ===============
Mode     Setup at SS,     Setup at SS,     Hold at FF,      Hold at FF,
         flow (ps)        run 8 (ps)       flow (ps)        run 8 (ps)
=======  ===============  ===============  ===============  ===============
func     +4.04            +4.042           +3.05            +3.051
mbist    +4.04            +4.042           +8.78            +8.784
shift    +2281.40         +2281.401        +3.05            +3.051
=======  ===============  ===============  ===============  ===============

Hold at SS was +24.74 ps in every mode against sign-off's +24.737 ps, and no
pin was over its slew or capacitance limit in either. The clock figures of the
same database come from ``scripts/check_clock.py`` on the same SPEF (run
r11_eco_route, section 7): 361.7 ps of insertion at u_bank3.u_dir.u_macro and
89.6 ps of skew over every sink at SS. Sign-off reports a mean arrival of
301.1 ps and a skew of 77.7 ps at SS, measured in its own way with the SDC's
derates, so the two pairs are not the same quantities and are not expected to
agree. check_clock.py was not run again in this session.

The same script on the databases of run r10_route shows what the stages
predicted. The old reports gave -4.2 ps and +12.7 ps after the tree and
-35.6 ps and +15.0 ps at global routing, in func over both corners.

=============================  =========  =========  ==========  ==========
Database (parasitics)          Setup SS   Hold FF    Hold SS     Slew or
                               (ps)       (ps)       shift (ps)  cap pins
=============================  =========  =========  ==========  ==========
Tree (placement estimate)      -4.18      +12.72     -20.72      9
Global route (its estimate)    -35.57     -10.13     -27.59      4
Routed (extraction)            -64.06     -24.76     -27.35      193
Sign-off run 1 (routed)        -64.06     -24.76     \-          193
=============================  =========  =========  ==========  ==========

On the routed database the flow now gives sign-off's figures (67 setup and 5
hold endpoints), and the hold miss at u_bank3.out_slot[1][9]_reg/SI from
scan_in[0] already shows at global routing, where the old report read
+15.0 ps. Setup on the estimates remains 29 ps and 60 ps short of the routed
figure, which the routed ECO has to recover.

4 Routing a routed database again
=================================

Every routed round of run r11_eco_route rerouted the whole die. In round 4,
113 touched cells left 190 nets without wires, and the detailed router took
3.8 minutes of pin access and four passes of 15.6, 13.3, 3.4 and 2.8 minutes
on eight threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1743.
   [INFO DRT-0199]   Number of violations = 263.
   [INFO DRT-0199]   Number of violations = 229.
   [INFO DRT-0199]   Number of violations = 8.

The routed database of run r10_route, read back and routed again without any
change, gave 441 violations in the router's first pass, all metal spacing on M1
(123), M2 (317) and M3 (1), after 26 minutes 46 seconds on four threads at up to
24 GB. Wire length and the 931,265 vias were those of the route, so nothing
had moved. The router's own last pass had reported none, and sign-off's
checker finds none in the same layout, so the markers belong to the router's
reading of its own database at the pins. A case of 4,000 random kit cells,
routed clean at 50% and at 70% utilization and routed again in the same way,
read back with no marker, so no small case of the markers was found, and
their cause was not found. The marker report of that first pass was not
kept, since the router writes it only at its end.

The run also shows where the time goes. The first pass visits every part of
the die whatever changed, and the second does so again as long as a marker is
left. On the small case, ten nets without wires cost two passes of 34 and 36
seconds on one thread, against 44 seconds on four for the first pass of the
fresh route. The markers of the read-back add passes, but a round with any
new wire costs two passes over the die even without them.

Nets left alone were then held as special wires while the router ran, so that
it routed only the nets without wires. On the small case this took the passes
from 34 to 7 seconds. Held wires are checked with fewer rules, so new wires
passed where two corner-spacing markers showed once the held nets were regular
again, and routed nets within 2 um of a changed net's guides were therefore
left regular. The router's checker then found exactly the markers of the
untouched route.
On the whole die, with round 4's plan, 14,630 nets stayed regular and 65,699
were held, and the first pass still took 12 minutes 49 seconds for 80% of the
die at 21 GB, with 3,145 markers between held and regular wires. It was
stopped, and the approach was dropped.

Two faults of OpenROAD were met on the way. The router crashes at its end
(signal 11 in odb::dbITerm::setAccessPoint) when routed nets of a database
that it routed before are made special, because of the access points that the
database keeps; removing them first avoids it. tests/cases/router_special_nets.tcl
shows this on 1,500 cells in about a minute. And a router started from
``openroad -python`` runs on one thread whatever ``-threads`` says, until
``set_thread_count`` is given in its Tcl interpreter.

One cause of extra routing was found and removed. A Vt swap made between
``global_route -start_incremental`` and ``-end_incremental`` loses the wires of
every net on the swapped cell, so that in round 4 the 65 Vt swaps sent their
nets to the detailed router too. ``flow/eco_route_apply.tcl`` now makes Vt swaps
after the global router's incremental run, routes only when a net is left
without wires, and counts as new only the buffers of its own round, where it
used to reroute every earlier round's buffers by their names. A round of 17
Vt swaps on round 4's database (chain_dev/vt) wrote a routed database in
under a minute, with no detailed routing. A drive of the same width is no Vt
twin (BUFx4f and BUFx5 differ in their pins), so a size to another drive still
counts as a touched cell.

5 The routed ECO as a stage
===========================

``make signoff`` from a clean checkout now builds synthesis, floorplan, scan,
grid, placement, setup repair, tree, global and detailed routing, the routed
ECO (``eco_route``), fill, extraction, GDS and the corner timing of the tree,
global-route and final databases, and then runs the whole sign-off on
build/flow/final. The routed ECO starts from the routed database. Each round
extracts the database, times every mode at both corners (section 3) and stops
when setup at SS is at least ``ECO_SETUP_TARGET`` (2 ps), hold at SS and FF at
least ``ECO_HOLD_TARGET`` (2 ps), and no pin is over its slew or capacitance
limit, in func, mbist and shift. Otherwise it plans the edits of every mode on
the same extraction, makes them and routes again into the next round. The stage
fails when a round misses and plans nothing, or after ``ECO_ROUTE_ROUNDS`` (5)
rounds of edits. The settings of rounds 2, 4 and 5 are the defaults: a clock
slew bar of 62 ps, a setup margin of 10 ps and a wire bar of 8 ps.

=========================================  =================================
Run                                        Result
=========================================  =================================
chain_dev/tail, round 5's database         round 0 met in 2.9 minutes
                                           (extraction 28 s, six timing
                                           sessions 2.4 minutes); fill 37 s,
                                           GDS 22 s, final corners 2.1
                                           minutes
chain_dev/old, routed database of r10,     round 0 missed (section 3) and
no round allowed                           planned 670 edits; the stage
                                           failed as it should
chain_dev/loop, round 4's routed database  round 0 read -4.41 ps of setup and
                                           planned 25 edits; they were made
                                           in 28 s; routing stopped (section
                                           4)
=========================================  =================================

6 Wall time
===========

The times of a clean ``make signoff`` on eight threads are estimated from runs
r08_ci, r09_cts, r10_route, r11_eco_route and s01_signoff, with the times
measured here for extraction and corner timing. Rounds that reroute cost about
as much as those of run r11_eco_route less the nets of Vt swaps, and rounds
of Vt swaps alone a few minutes.

====================================================  ===========
Step                                                  Minutes
====================================================  ===========
Synthesis, floorplan, scan, grid, placement           5
Setup repair and its reports                          5
Tree and its corner timing                            7
Global routing and its corner timing                  11
Detailed routing                                      102
Routed ECO, round 0 (extraction and corners)          3
Routed ECO, each round with new wires                 about 45
Routed ECO, each round of Vt swaps alone              about 5
Fill, extraction, GDS and corner timing               4
Sign-off run                                          25
====================================================  ===========

Without a round of edits a clean run takes about 2.7 hours. With two rounds
that reroute and one of Vt swaps alone it takes about 4.3 hours, and with three
rerouting rounds, as the hand-run ECO needed, about 5 hours. The clock tree was being
redesigned at the same time, so the stage times before routing may change.

7 Not run
=========

No chain ran from synthesis, and no round with detailed routing ran with the
final scripts, since a detailed route of the whole die needs about 25 GB,
more than this session could take after the main flow's own routing was due.
A routed round, and whether it meets the targets in the rounds allowed, rests
on a clean run of ``make signoff``. CI (``.ci/run``) was not run as a whole; its
flow steps ran as in section 2.
