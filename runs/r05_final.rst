====================================================
Run r05_final: global placement blown up, stopped
====================================================

1 Run
=====

This run carries the RTL of the last fixes: the slot select of the skid
buffer in sixteen registered copies, and the flush's poison write without
the 128-way read. Synthesis gave 68,094 cells, and ABC reported 599 ps. The
run was stopped during ``repair_design``. The run folder is
``build/timing/r05_final``.

2 Diagnosis
===========

Global placement ended at iteration 436 at an overflow of 0.099 without a
divergence warning, but its wire length had doubled on the way. These are the
placer's own lines.

.. code-block:: text

   Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty
         340 |   0.2474 |  4.467874e+05 |   +0.42% |  3.52e-06
         360 |   0.1919 |  4.436459e+05 |   -0.69% |  7.65e-06
         370 |   0.2053 |  5.715110e+05 |  +28.82% |  1.12e-05
         380 |   0.1948 |  7.006072e+05 |  +22.59% |  1.62e-05
         390 |   0.1718 |  8.001398e+05 |  +14.21% |  2.37e-05
   [INFO GPL-1004] Minimum Feasible Density        0.5300 (cell_area / free_area)
   [INFO GPL-1007]     - For 90% usage of free space: 0.5830
   [INFO GPL-1008]     - For 80% usage of free space: 0.6559

The legal placement had 901,680 um of wire against 462,372 um in r02_flat.
Runs r02_flat, r03_headrtl and r04_final had hit the same step between
iterations 356 and 395, where the placer detected it, and went back to a
snapshot at an overflow of about 0.20. Only r01_base converged. The target
density of 0.58 leaves the cells 91% of the free area, against the 0.53 they
need, so the density penalty keeps rising until the Nesterov step overshoots.
The difference between r02_flat and r04_final at the place step (TNS -72 ns
against -244 ns) comes from the same cause.

3 Fix
=====

The target density is raised to 0.65, the placer's figure for 80% use of the
free area. Run r06_final repeats this run from its power grid with that
setting.
