==================================================
Run r08_ci: a clean clone through the CI sequence
==================================================

1 Run
=====

Commit 427ed10 was cloned into an empty folder and ``.ci/run`` was run there with
an empty HOME, as CI runs it. ``make timing`` then ran on the same build. The
figures equal those of r07_scan, which ran on the same RTL and flow in the working
tree, so the flow repeats exactly at eight threads.

.. code-block:: text

   PASS  model-test  (2 s)
   PASS  vectors  (1 s)
   PASS  function  (274 s)
   PASS  xcheck  (10 s)
   PASS  flow  (376 s)
   PASS  early  (138 s)
   PASS  floorplan  (3 s)
   PASS  scan  (3 s)
   PASS  scan-shift  (59 s)

   9 passed, 0 failed
   real    14m26.241s

2 Result
========

The table gives the timing at SS with ideal clocks, 5% derates and 28 ps of
setup uncertainty, after placement and after setup repair.

=========  =======  =========  =========  =========  =========
Step       Mode     WNS (ps)   TNS (ps)   Failing    Hold (ps)
=========  =======  =========  =========  =========  =========
place      func     -275.9     -38,393    898        +4.0
place      mbist    -275.9     -37,464    869        +4.0
place      shift    +2,267.3   0          0          +4.0
timing     func     -2.5       -3.8       2          +4.0
timing     mbist    -2.5       -3.8       2          +4.0
timing     shift    +2,267.3   0          0          +4.0
=========  =======  =========  =========  =========  =========

Synthesis gave 68,094 cells. After setup repair the block holds 73,400 cells
(taps included), 32.4% LVT, 66.1% RVT and 1.5% SLVT, on 13,770 um2, 54.4% of a
core of 207.41 x 122.04 um. ``make timing`` took 4 min 39 s.

3 Open
======

The two failing endpoints are in bank 1, behind the head set index that selects
the dirty and poisoned-set flags of 128 sets through the slot multiplexer. They
are within the placement bar of -47 ps. Reading those flags for each X-queue slot,
as the LRU read already does, would remove the path for about 300 cells a bank.
Hold is checked with ideal clocks only, since no clock tree has been built.
