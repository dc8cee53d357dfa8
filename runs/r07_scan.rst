=============================================
Run r07_scan: scan chains stitched in place
=============================================

1 Run
=====

This run repeats r06_final from its power grid with ``flow/scan_stitch.tcl``
sourced by ``flow/place.tcl`` after global placement, so that port buffering,
``repair_design`` and setup repair see the chain nets. It ran the CI sequence
and then ``make timing`` on eight threads. The run folder is
``build/timing/r07_scan``.

2 Result
========

The script stitched eight chains of 1,217 to 1,218 flip-flops.

.. code-block:: text

   Scan: chain 0   1218 flops    2231 um  scan_out true
   Scan: chain 7   1217 flops    2031 um  scan_out inverted

The table gives the timing at SS with ideal clocks, with 5% derates and 28 ps
of setup uncertainty.

=======  =======  =========  ==========  =========  =========
Step     Mode     WNS (ps)   TNS (ps)    Failing    Hold (ps)
=======  =======  =========  ==========  =========  =========
place    func     -275.9     -38,393     898        +4.0
place    mbist    -275.9     -37,464     869        +4.0
timing   func     -2.5       -3.8        2          +4.0
timing   mbist    -2.5       -3.8        2          +4.0
=======  =======  =========  ==========  =========  =========

After the timing step the design held 73,400 cells (taps included) on
13,770 um2, 54% of the core of 207.41 x 122.04 um (die 209.57 x 124.20 um),
with 32.4% LVT, 66.1% RVT and 1.5% SLVT. The CI part after the power grid took
402 s: 274 s for placement, stitching, the three mode reports and the picture,
125 s for the early sign-off run, which passed with the chains in place, and
3 s for the floorplan check. Setup repair took 200 s and resized 1,163 cells.

3 Diagnosis
===========

Global placement is the same as in r06_final up to the stitching, and the
chains then add 17.6 mm of wire, which moves the legal placement. Repair left
two paths 2.5 ps short, in bank 1.

.. code-block:: text

   Startpoint: u_bank1.x_slot[1][42]_reg
   Endpoint: u_bank1.miss_state[5]_reg
        8    5.8   80.8   87.9   87.9 ^ u_bank1.x_slot[1][42]_reg/QN (SDFHx1_ASAP7_75t_L)
        6    4.4   71.5   46.3  185.7 ^ _090579_/Y (OAI21x1_ASAP7_75t_L)
       10   10.9   50.5   48.6  234.2 ^ _090580_/Y (BUFx3_ASAP7_75t_L)
       10   14.4   94.7   63.1  297.3 ^ _090581_/Y (BUFx2_ASAP7_75t_L)
       10   10.2   66.9   72.1  369.5 ^ _091945_/Y (BUFx2_ASAP7_75t_L)
       10   19.7  109.5   64.7  434.1 ^ _091946_/Y (BUFx2_ASAP7_75t_SL)
   ...
                              -2.5   slack (VIOLATED)

The head's set index passes the slot multiplexer and then drives the 128-way
reads of the dirty and poisoned flags through four levels of BUFx2, before
the miss decision. The LRU read already takes each slot's set apart and
selects the head last. Doing the same for the dirty and poisoned reads would
take the slot multiplexer off this path, for about 300 cells a bank. It was
not done.

4 Not checked
=============

The chain check (``scripts/check_scan.py``) passed on the database after
setup repair, with the eight chains traced from ``scan_in`` to ``scan_out``.
The shift simulation was not run. The floorplan check failed only on the power
sources, which the sign-off configuration does not list yet. Hold was read
with ideal clocks.
