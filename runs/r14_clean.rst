==========================================================
Run r14_clean: the chain from a clean checkout, to round 1
==========================================================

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
gave the error.
