=====================================================
Run r02_flat: flat synthesis and the RTL timing fixes
=====================================================

1 Run
=====

This run carries the fixes that followed r01_base. Synthesis flattens the
design ahead of ABC, maps to LVT and RVT only, with a delay target of 600 ps,
and sizes for a BUFx2 driver and a 3.9 fF load at the registers. The RTL has
the registered bypass select and unconditional skid write in ``cbc_port_in``,
clock gates on the stage D and C registers of ``cbc_lane``, the earlier dirty
clear in ``cbc_bank`` and the per-macro expected value in ``cbc_mbist``. The
bench passed on this RTL with a latency of 5 cycles and 4.0 checked requests
per cycle. The place step is followed by the new timing step, which runs
``repair_timing`` with a margin of 20 ps. The run folder is
``build/timing/r02_flat``.

2 Result
========

The table gives the timing at SS with ideal clocks after each step, in the
functional and MBIST modes. Failing counts endpoints below 0 ps.

==================  =======  =========  ==========  =========  =========
Step                Mode     WNS (ps)   TNS (ps)    Failing    Hold (ps)
==================  =======  =========  ==========  =========  =========
place (r01_base)    func     -725.9     -1,719,938  5,523      +4.1
place (r01_base)    mbist    -725.9     -1,713,086  5,474      +4.1
place               func     -457.0     -72,189     1,593      +4.0
place               mbist    -457.0     -71,172     1,564      +4.0
timing              func     +20.3      0           0          +4.0
timing              mbist    +20.3      0           0          +4.0
==================  =======  =========  ==========  =========  =========

Synthesis gave 67,675 cells (12,586 um2 with the macros), against 70,305 in
r01_base, and ABC reported a worst delay of 599 ps. After the timing step the
design held 73,134 cells (taps included) on 13,789 um2, 54% of the core of
207.4 x 122.0 um, with 32.8% LVT, 65.7% RVT and 1.5% SLVT. Setup repair
resized 1,275 cells, 1,178 of them by Vt, and added 17 buffers.

The steps took the times below on eight threads.

=========================  ========
Step                       Time (s)
=========================  ========
synthesis                  101
floorplan                  19
scan swap                  2
power grid                 64
global placement           98
port buffers               6
repair_design              111
legal placement and rest   19
report of one mode         40
timing (repair_timing)     163
early sign-off run (-j 4)  206
floorplan check            3
=========================  ========

3 Diagnosis
===========

At the place step the worst path was no longer in the lanes but on the core
reset. The synchronized reset leaves ``cbc_reset_sync`` in the southeast corner
and reaches about 9,700 loads through BUFx2 cells that ABC inserted and the
placer spread over the die.

.. code-block:: text

   Startpoint: u_reset_sync.reset_stage2_q_reg
   Endpoint: rsp_ready (output port clocked by clk)
       10  39.1  247.3  125.9  377.6 ^ _064179_/Y (BUFx2_ASAP7_75t_L)
       10  42.7  278.0  167.1  544.7 ^ _064182_/Y (BUFx2_ASAP7_75t_L)
       10  22.1  148.4  142.5  687.2 ^ _064183_/Y (BUFx2_ASAP7_75t_L)
       10  25.9  168.0  132.1  819.3 ^ _064184_/Y (BUFx2_ASAP7_75t_L)
                                      -457.0   slack (VIOLATED)

The rest of the failing endpoints were the tag-table request register (-298,
grant, multiplexer and adder), the port's select and exponent registers
behind the crossbar's grant (-233) and the bank set flops (-122). Setup repair
split the reset net's critical loads off and resized the rest.

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -457.003 |   -60805.1 |   -72189.0 |   2190 |
        397* |       0 |     367 |       17 |      0 |    14 |    +0.0% |  -14.763 |   -49766.9 |    -1557.4 |   2190 |
       final |       0 |    1275 |       17 |      0 |    24 |    +0.0% |   20.330 |   -49357.5 |        0.0 |      0 |

4 Notes
=======

Global placement diverged near iteration 395 and went back to the snapshot of
iteration 359, at an overflow of 0.20 (r01_base ended at 0.10). Legal
placement moved cells by 0.3 um on average and 11.2 um at most, and the
wire length was 23% below r01_base's. The floorplan check failed only on the
power sources, which the sign-off configuration does not list yet. Hold was
read with ideal clocks. The 20 ps margin is held for the clock tree, which was
not built.
