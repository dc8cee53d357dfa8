=====================================================
Run r04_final: CI sequence with the tag-table gate
=====================================================

1 Run
=====

This run adds a clock gate to the tag-table request register, whose enable
waits for the late ``tt_req_ready`` input, to the flow and RTL of r02_flat.
It ran the CI sequence from a clean folder (``make place``, ``make early``,
``make check-floorplan``) and then ``make timing``, on eight threads. The run
folder is ``build/timing/r04_final``.

2 Result
========

The table gives the timing at SS with ideal clocks.

=======  =======  =========  ==========  =========  =========
Step     Mode     WNS (ps)   TNS (ps)    Failing    Hold (ps)
=======  =======  =========  ==========  =========  =========
place    func     -511.7     -244,221    3,066      +4.0
place    mbist    -511.7     -240,348    3,023      +4.0
timing   func     -3.0       -10.2       6          +4.0
timing   mbist    -3.0       -9.3        5          +4.0
=======  =======  =========  ==========  =========  =========

After the timing step the design held 72,971 cells (taps included) on
13,752 um2, 55% of the core, with 3.0% SLVT. The CI sequence took 647 s:
515 s for ``make place`` (synthesis 93, floorplan 18, scan 3, power grid 74,
place 196, three mode reports 124, picture 6), 130 s for the early sign-off
run and 2 s for the floorplan check. Setup repair took 203 s.

3 Diagnosis
===========

The place step came out worse than r02_flat (TNS -244 ns against -72 ns),
though only the tag-table port changed. Global placement diverged again and
went back to iteration 356 at an overflow of 0.205, so the lanes' and banks'
cells landed elsewhere, and the spread of x1 gates over longer nets shows in
the paths. Repair then stopped 3 ps short on two paths.

.. code-block:: text

   Startpoint: u_bank0.flush_set[0]_reg
   Endpoint: u_bank0.g_set_group[0].u_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
                              -3.0   slack (VIOLATED)

   Startpoint: _121362_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane3.d_top_plain[24]_reg
     2    2.0   37.1   63.5   63.5 v _121362_/QN (SDFHx1_ASAP7_75t_L)
     8    7.0   17.5   31.8   95.3 v _104584_/Y (BUFx6f_ASAP7_75t_L)
    10   10.4   52.6   45.3  140.6 v _104636_/Y (BUFx2_ASAP7_75t_L)
   ...
    10   10.6   52.9   58.0  351.5 v _104760_/Y (BUFx2_ASAP7_75t_L)
                              -2.0   slack (VIOLATED)

The unnamed flip-flop ``_121362_`` reaches 317 endpoints in lane 3, and its
input comes from the crossbar's grant. It is the read address of the two-slot
skid buffer, which Yosys turned into a memory read port with a register of
its own, so the slot select drives about 200 multiplexers, as the bypass
select did in r01_base. The bank path reads the poisoned flag of the flushed
set through a 128-way multiplexer ahead of the set groups' clock gates.

4 Fix
=====

Run r05_final registers the slot select in sixteen copies, as the bypass
select, and leaves the 128-way read out of the flush's poison write, since a
set that is poisoned already needs no write.

5 Not checked
=============

The floorplan check failed on the power sources only, which the sign-off
configuration does not list yet. Hold was read with ideal clocks.
