========================================
Run r13_clock: clock tree by construction
========================================

1 Cause
=======

The stock tree missed both clock targets after routing (round 5 of the routed
ECO: insertion 361.7 ps and skew 89.6 ps at SS), although its own estimate at the
tree stage had met them (345.6 ps and 53.6 ps, run r09_cts). Three things made
the difference. The trunk and the upper levels followed the global router onto
M4 and M5 at minimum width, which is also the resistance that the tree stage
assumed, so nothing was gained from the upper layers. The eight macro clock
pins were hung on the finished tree by a cost heuristic and ended at both ends
of the spread (272.1 and 361.7 ps). One leaf buffer of the stock clustering
served two groups of registers 30 um apart, and several leaves crossed a macro
column, so their wires ran around or over it.

2 Fix
=====

``flow/cts.tcl`` now builds the tree of ``clk`` from the floorplan, as the
specification's Section 13 describes, and the tree builder serves only ``tck``.
In short:

- Leaves of at most 32 registers within 24 um, made by splitting at the median
  of the longer side, and never across a macro column. Each clock gate gets its
  own leaves and a BUFx16f beside it.
- Register taps over at most 10 leaves, and quadrant buffers, cut at the middle
  column and between the bank rows and the lane rows.
- The clock gates and the macro buffers hang on one root and the free
  registers on a second root beside it, both fed by a trunk of two BUFx24 from
  the pin, north in the east strip and then west.
- Every branch entry (register tap, clock gate, macro buffer) is balanced on
  its mean sink arrival with BUFx2 delay cells, up to 15 ps of the latest.
- The trunk, root and quadrant nets carry a rule of twice the width and
  spacing, and the global router keeps them on M6 and M7
  (``flow/clock_layers.tcl``), where the other clock nets are routed as
  signals while the trunk is routed.

Timing repair runs in a session of its own (``flow/cts_repair.tcl``), because
the timer of the tree session, which had seen cells and nets created through
the database, failed an assertion in its clock skew report. The global routing
stage writes its estimated parasitics to a SPEF, so that
``scripts/check_clock.py`` judges the tree at global routing too.

3 Trials
========

Every trial built the tree on the setup-repaired database of the flow
(build/flow/timing), on four threads, in a folder of its own under build/ck.
The figures are the latest and earliest sink at SS without derates, with
placement parasitics (clock wires at the M5 resistance) unless a row says global
routing. The trials are listed in the following table.

=====  ===============================================  ============  =========
Trial  Tree                                             Latest (ps)   Skew (ps)
=====  ===============================================  ============  =========
a      8 region taps, tree builder below each tap and   383 (before
       below each gate, halves, trunk with corner       balance)
       buffer
c      as a, trunk buffer halfway along the run         392
d      4 quadrants, 16 register groups, tree builder    383
       below
e      own leaves, gates on the quadrant net           440
f      own leaves, ICGx5 gates, one gate quadrant       380
       buffer for each quadrant
h      two roots, gate quadrants of at most 14 loads    348.8         34.3
i      h with a BUFx16f beside each gate, ICGx2         337.8         (not
                                                                      read)
i, GR  i at global routing, before repair               350.2         56.9
k, GR  i with leaves at most 24 um and never across a   334.4         41.8
       macro, at global routing
=====  ===============================================  ============  =========

The tree builder below each tap always added a root buffer and two more levels,
so a branch took nine stages from the pin. Driving the leaves from the gates'
weak outputs cost 60 ps of slew on the leaf inputs. The two roots let the gated
branches, which are one stage deeper below the quadrant buffer, start earlier
without a level of their own. At global routing the upper nets lie on M6 and M7
at twice the width, so the mean arrival fell from 326 ps (placement estimate)
to 309 ps, while the leaves whose wires crossed a macro column made the tail
(350.2 ps through a leaf whose registers stood on both sides of bank 2's
macros). Trial k keeps every leaf inside one channel.

4 Result
========

The flow ran the tree stage and the global routing stage with the settings of
trial k on eight threads into build/flow2 (tree 5 minutes, repair 8 minutes,
global routing with repair 15 minutes). At global routing, after repair, with
the stage's own SPEF:

.. code-block:: text

   corner  sinks  macros   min ps  mean ps   max ps  skew ps
   ss       9703       8    292.5    311.0    327.8     35.3
   ff       9703       8    189.4    202.0    217.7     28.3

The macros lie between 298.3 and 325.1 ps at SS. The trunk nets took M7 north
(78 um) and M6 west (89 um), and the root and quadrant nets lie on M6 and M7.
Global routing had no overflow. The tree holds 794 clock cells (508 leaves, 152
delay cells) against 702 for the stock tree. Setup after repair at global
routing was -17.8 ps (TNS -38.2 ps) and hold +15.0 ps.

Detailed routing of that global routing (``flow/droute.tcl``, eight threads)
took 53 minutes at up to 21 GB and ended with no violation. The routed database,
extracted by ``flow/extract.tcl`` as sign-off extracts, gives:

.. code-block:: text

   corner  sinks  macros   min ps  mean ps   max ps  skew ps
   ss       9703       8    280.6    304.2    327.9     47.3
   ff       9703       8    180.6    197.1    215.4     34.8

The macros lie between 296.9 and 315.6 ps at SS. Routing moved the mean 7 ps
earlier and widened the skew by 12 ps, against 16 ps later and 36 ps wider for
the stock tree, so the targets of 350 ps and 80 ps hold with 22 ps and 33 ps to
spare before the routed ECO. The routed database missed setup by 32.1 ps at SS
(48 endpoints, func and mbist), held 2.8 ps of hold at FF in func, and missed
hold in shift by 12.5 ps at FF (one endpoint), with 137 slew or capacitance
misses at SS on data nets. The routed ECO mends those.

5 Not checked
=============

The tree was built and routed once, on the flow's database of the earlier
placement. A chain from synthesis was not run, and the figures after the
routed ECO stand in the sign-off record.

6 After the routed ECO
======================

Three rounds of the routed ECO stage (build/flow2/eco_route, commit 8d1d09f)
met its targets and left the tree as it was: 328.2 ps and 47.0 ps at SS, 215.9 ps
and 34.8 ps at FF, macros 297.4 to 315.7 ps (``make check-clock`` on
build/flow2/final, PASS). Sign-off run 10 then found the clock slew over 60 ps at
TT on six sinks of one leaf, clkbuf_leaf_497 (32 registers of bank 2, 68.7 ps at
SS). A fourth round was run by hand on round 3's database with the ECO's new
clock slew target, and it gave that leaf a BUFx16f. Its slowest sink got worse,
68.7 to 72.8 ps at SS, and 11 sinks went over the bar, since the edge there is
set by the leaf's wire, and the round's other edits left setup at -15.9 ps. The
round was not taken, and the planner keeps moving such a leaf instead. The fix
belongs in the tree stage (a smaller span or count for leaves in the bank
channels) or in a second leaf for the far registers, and both need routing
again.

7 Split leaves
==============

Cause. The global router routes the leaf nets, which drive registers, on the
signal layers M2 and M3 (46 and 36 ohm/um in the kit's rules), although they are
marked as clock nets and the clock layers are M4 to M7; only the trunk, root and
quadrant nets, which ``flow/clock_layers.tcl`` routes in a pass of their own,
keep to the upper layers. clkbuf_leaf_497 took a path of about 1.97 kohm to its
far registers, against 1.1 to 1.6 kohm for the next slowest leaves. A trial that
routed the trunk first and then the leaves as clock nets in a second pass left
507 of the 508 leaves mostly on M2 and M3, and an incremental reroute of the
leaf nets alone moved none. The slews of the global routing stage's SPEF rank
the leaves as sign-off's extraction at TT does (leaf 497: 72.8 ps at SS at
global routing, 68.7 ps at SS on the routed database of run 10).

Fix. ``flow/clock_split.tcl``, run by the global routing stage once the global
routes exist, splits every leaf whose slowest register pin is over
CLOCK_LEAF_SLEW_PS (50 ps at SS, about 45 ps at TT, so 15 ps under the bar) at
the median of its longer side. The leaf buffer moves to the centroid of one
half, a second buffer of the same cell drives the other half from its centroid,
and the die is placed legally and routed globally again before repair. Two
other ways failed and were not taken: splitting with the global routes kept
(the repair stopped with EST-0104 on the edited nets) and OpenROAD's
insert_buffer (a floating-point exception).

At global routing of the chain from synthesis (commit e4abd29, build of the
clean run, r14_clean), the split leaves were:

.. code-block:: text

   leaf              slowest pin at SS   registers after the split
   clkbuf_leaf_497   72.8 ps             16 and 16
   clkbuf_leaf_539   57.6 ps             16 and 16
   clkbuf_leaf_506   57.2 ps             16 and 16
   clkbuf_leaf_441   52.6 ps             14 and 14
   clkbuf_leaf_489   52.3 ps             16 and 16
   clkbuf_leaf_482   50.8 ps             16 and 16
   clkbuf_leaf_488   50.6 ps             16 and 16

After the split the slowest leaf was clknet_leaf_516 at 49.4 ps at SS. Setup
after repair at global routing was +8.69 ps at SS (-17.77 ps on the unsplit
tree of section 4) and hold +15.01 ps at FF. ``make check-clock`` on the stage's
database and SPEF:

.. code-block:: text

   corner  sinks  macros   min ps  mean ps   max ps  skew ps
   ss       9703       8    292.5    311.3    329.6     37.0
   ff       9703       8    189.4    202.3    217.3     27.9

Detailed routing of that global routing (``flow/droute.tcl``, eight threads,
81 minutes on this machine, no violation) and the flow's extraction (round 0 of
the routed ECO stage) give, with ``make check-clock`` on the routed database:

.. code-block:: text

   corner  sinks  macros   min ps  mean ps   max ps  skew ps
   ss       9703       8    278.6    300.9    322.5     43.9
   ff       9703       8    179.2    194.2    210.5     31.2

The macros lie between 294.3 and 314.9 ps at SS. The slowest leaf is
clknet_leaf_516 at 47.2 ps at SS, against 68.7 ps for clkbuf_leaf_497 on the
routed database of section 6, and no leaf of the 515 is over 50 ps at SS; the
ECO's count of clock pins over 62 ps at SS is 0. The routed database missed
setup by 36.1 ps at SS (41 endpoints) and hold in shift by 15.7 ps at SS and
13.3 ps at FF (one endpoint), with 138 slew or capacitance misses, about as
the unsplit tree did before its routed ECO. Its first round of the routed ECO
stopped in the router (runs/r14_clean.rst), so the clock slew at TT has not
been judged by sign-off on a routed database with split leaves.
