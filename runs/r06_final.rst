==================================================
Run r06_final: target density 0.65, bar met
==================================================

1 Run
=====

This run takes the synthesis, floorplan, scan swap and power grid of
r05_final, with the final RTL, and repeats placement with a target density of
0.65. It then ran ``make early``, ``make check-floorplan`` and ``make timing``
on eight threads. The bench passed on this RTL with a latency of 5 cycles and
4.0 checked requests per cycle. The run folder is ``build/timing/r06_final``.

2 Result
========

Global placement converged at iteration 400 with an overflow below 0.10 and
no step in its wire length, and legal placement ended at 437,329 um of wire.
The table gives the timing at SS with ideal clocks, with 5% derates and 28 ps
of setup uncertainty.

=======  =======  =========  ==========  =========  =========
Step     Mode     WNS (ps)   TNS (ps)    Failing    Hold (ps)
=======  =======  =========  ==========  =========  =========
place    func     -275.9     -35,635     870        +4.0
place    mbist    -275.9     -34,715     842        +4.0
timing   func     +20.0      0           0          +4.0
timing   mbist    +20.0      0           0          +4.0
=======  =======  =========  ==========  =========  =========

The placed design is summarized below.

==========================  ===================================
Item                        Value
==========================  ===================================
Cells after synthesis       68,094 (59 clock gates)
Cells after timing step     73,378, taps included
Cell and macro area         13,768 um2
Utilization                 54.4% (check script)
Vt share                    32.7% LVT, 66.4% RVT, 0.9% SLVT
Core                        207.41 x 122.04 um
Die                         209.57 x 124.20 um
==========================  ===================================

The CI sequence took about 591 s: 205 s for synthesis, floorplan, scan swap
and power grid (measured in r05_final), 246 s for the rest of ``make place``
(placement 135 s, three mode reports 106 s), 136 s for the early sign-off run
and 4 s for the floorplan check. Setup repair took 114 s, resized 766 cells,
702 of them by Vt, and added 3 buffers.

3 Diagnosis
===========

At the place step the worst paths are the reset to the ready outputs, as in
r02_flat, followed by the bank sets behind the flush walker and the port's
exponent register behind the crossbar's grant.

.. code-block:: text

   Startpoint: u_reset_sync.reset_stage2_q_reg
   Endpoint: rsp_ready (output port clocked by clk)
        1    1.2   28.5   55.1   55.1 v u_reset_sync.reset_stage2_q_reg/QN (DFFHQNx1_ASAP7_75t_L)
        1    6.2  102.2   57.4  112.6 ^ _064400_/Y (AOI21x1_ASAP7_75t_R)
   ...
        3   18.8   25.8   43.7  457.9 v wire1363/Y (BUFx16f_ASAP7_75t_R)
        5   19.1   26.5   66.8  524.7 v wire1362/Y (BUFx16f_ASAP7_75t_R)
   ...
        1    5.5   26.2   47.1  810.3 ^ output1101/Y (BUFx4_ASAP7_75t_L)
                                -275.9   slack (VIOLATED)

Setup repair cleared every endpoint to its 20 ps margin. The tightest groups
after repair are the bank sets, the port registers, the tracker and the
tag-table port, each at 20 to 22 ps.

4 Not checked
=============

The floorplan check failed only on the power sources, which the sign-off
configuration does not list yet. Hold was read with ideal clocks, and the
clock tree was not built. The reset net of about 9,700 loads still leaves the
synchronizer in the southeast corner, and only repair keeps its branches to
the ready outputs within the cycle.
