================================================
Run r01_base: placed timing of the committed RTL
================================================

1 Run
=====

The committed RTL (TRACKER_DEPTH = 16) was taken through synthesis, floorplan,
scan swap, power grid, global placement, port buffers, ``repair_design`` and
legal placement, with the flow of that commit. Synthesis kept the hierarchy
and ran ABC module by module with a delay target of 943 ps. Setup repair was
not run. The run folder is ``build/timing/r01_base``.

2 Result
========

The placed design read as follows at SS with ideal clocks.

=======  =========  ============  =========  =========
Mode     WNS (ps)   TNS (ps)      Failing    Hold (ps)
=======  =========  ============  =========  =========
func     -725.9     -1,719,938    5,523      +4.1
mbist    -725.9     -1,713,086    5,474      +4.1
=======  =========  ============  =========  =========

The design held 76,777 cells (taps included) on 14,224 um2, 56% of the core
of 208.3 x 122.6 um, with 5.1% SLVT. The place step took 465 s.

3 Diagnosis
===========

The worst path starts at the skid count of port 0 and ends in lane 0's stage D
register. These are the first lines of the report.

.. code-block:: text

   Fanout  Cap   Slew  Delay   Time   Description
       10  15.8  200.5  140.1  140.1 ^ u_port0.skid_count[0]_reg/QN (SDFHx1_ASAP7_75t_L)
       10  15.2  185.7  143.3  283.4 v _107134_/Y (NAND2x1_ASAP7_75t_R)
       10  15.2   70.5   78.1  361.5 v _108472_/Y (BUFx2_ASAP7_75t_SL)
       10  18.5  111.7   91.5  453.0 v _108685_/Y (BUFx2_ASAP7_75t_R)
        1   3.5   36.9  119.2  572.3 v _108694_/Y (OA211x2_ASAP7_75t_R)
   ...
        1  19.2  303.3  157.8 1540.9 ^ _097081_/Y (AO22x1_ASAP7_75t_R)
                                     1576.2   data arrival time
                                     -725.9   slack (VIOLATED)

The select of the skid buffer's bypass multiplexer is decoded from the skid
count and drives about 200 multiplexers through NAND2x1 and BUFx2 cells, so
the lane's decode starts 572 ps into the cycle. The lane's own logic then
takes 1,000 ps, where a placed lane alone took about 650 ps. Its gates are
x1 and x2 cells in RVT, because each module met ABC's target of 943 ps on its
own: ABC saw neither the clock-to-output, setup, uncertainty, derate and wire
of the path, nor the part of it in the next module.

Grouped by register, the other failing endpoints showed the same two causes,
late wide enables and weak synthesis.

=====================================  ========  =========  ===================================
Endpoints                              Count     Worst      Start and cause
=====================================  ========  =========  ===================================
u_bankN dirty, LRU, poisoned sets      2,063     -722       tag-table grant in the dirty write
u_portN skid_data                      1,408     -667       crossbar grant in the push enable
u_laneN stage D registers              964       -726       bypass select, then the decode
u_tt_port tt_req_addr                  49        -388       grant, multiplexer and adder
u_mbist fail                           8         -332       one expect flop to 512 compares
req0_ready                             1         -309       reset net of 9,600 loads
=====================================  ========  =========  ===================================

4 Fix
=====

The next run (r02_flat) flattens the design ahead of ABC, maps to LVT and RVT
with a delay target of 600 ps and a load model, and changes the RTL as follows.

* ``cbc_port_in``: the bypass select is registered in sixteen copies, and the
  free skid slot is written whenever the port register holds a request.
* ``cbc_lane``: the stage D and C registers are clocked through gates, so the
  late enables drive one gate each.
* ``cbc_bank``: a writeback clears its dirty bit when the word is captured,
  not when the tag-table port takes it.
* ``cbc_mbist``: each macro's compare has its own copy of the expected value.

5 Not checked
=============

Hold was read with ideal clocks only. The run stopped before setup repair.
