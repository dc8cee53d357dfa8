=========================================================
Run r10_route: routing, Vt repair and the first GDS
=========================================================

1 Run
=====

``make grt``, ``make route``, ``make eco`` and ``make final`` ran on eight
threads on the clock-tree database of run r09_cts, with the flow of commit
353020d and the stage scripts that followed it. Global routing, detailed
routing and the Vt repair each ran once.

2 Global and detailed routing
=============================

Global routing left no overflow and used 29.5% of the track capacity on M2 to
M7. Setup read much worse on global-route parasitics than on the placement
estimate, and repair on them took it most of the way back.

=============================  ===========  ===========  ==========
Step                           WNS (ps)     TNS (ps)     Hold (ps)
=============================  ===========  ===========  ==========
After the tree                 -4.2         -4.2         +12.7
Global route, before repair    -134.3       -13,198      -14.3
Global route, after repair     -35.6        -103.9       +15.0
=============================  ===========  ===========  ==========

Detailed routing took 102 minutes at 20 to 27 GB. It ended with no violation
after five passes, with 574.6 mm of wire and 931,265 vias.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32394.
   [INFO DRT-0199]   Number of violations = 5722.
   [INFO DRT-0199]   Number of violations = 4484.
   [INFO DRT-0199]   Number of violations = 143.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

3 Diagnosis and fix
===================

Extracted by OpenRCX, the routed design missed setup by 64.1 ps at SS (TNS
-835.5 ps, 93 endpoints). Sizing or buffering would move pins and need routing
again, so the repair on the routed database (``flow/eco.tcl``) only swaps
cells to a faster Vt of the same footprint, along every failing path, for six
rounds. ``repair_timing`` could not serve there. With ``global_route
-start_incremental`` it stopped on the routed nets (``RSZ-0074``, failed to
build tree from global routes), and without it its first Vt swap crashed in
the global router's callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``).

.. code-block:: text

   ECO: round 1, 93 paths under 5 ps, 631 cells swapped, worst -40.5 ps
   ECO: round 2, 9 paths under 5 ps, 40 cells swapped, worst -21.6 ps
   ECO: round 3, 6 paths under 5 ps, 22 cells swapped, worst -14.7 ps
   ECO: 37 drivers of pins over their slew limit, 28 swapped

The last misses are in the tag-table request address, behind a state bit that
Yosys recoded (``_122605_``), whose fanout reaches the address multiplexers
through four BUFx3 and BUFx2 in series, each with ten loads. Every cell there
is SLVT already, so only a larger driver or a split of the net can close it.

4 Result
========

The final database (fillers of all three Vts) and the GDS streamed by KLayout
were written in 101 s and 12 s. The flow's own extraction gives, at SS and FF:

=============================  ===========  ===========  ==========
Database                       WNS (ps)     TNS (ps)     Hold (ps)
=============================  ===========  ===========  ==========
Routed                         -64.1        -835.5       -0.04
After the Vt repair            -14.7        -31.1        -0.04
=============================  ===========  ===========  ==========

The repair swapped 758 cells, which took SLVT from 2.2% to 2.6% of the
instances (3.3% of the logic cells, fillers and taps left out). Hold in the
table is with scan_en held. Sign-off's own figures are in run s01_signoff.
