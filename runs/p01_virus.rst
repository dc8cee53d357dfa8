=====================================
p01 Power virus and IR drop, round 5
=====================================

1 Cause
=======

The power virus of ``test=workload`` reached 1.553 clearing stores per cycle in
run 8 of runs/s01_signoff.rst. Every store of lane 0 cycled three tags through
one set of bank 0, so each missed with a dirty victim, and bank 0 spent most of
the window waiting for its fills. Four lanes reach two stores per cycle when each
clearing write holds its bank for two cycles, so the load under which the IR
drop was judged (36.62 mW) was not the heaviest that the requirement's
description of the virus allows.

2 Fix
=====

The virus now keeps two lines resident in each bank, one in each of two sets, and
every lane stores whole lines to its own bank with alternating addresses and
data, so the stores hit and each bank takes one every two cycles. Every 256th
store of lane 0 goes to one of three tags that take turns in a third set. It
misses with a dirty victim, so a writeback and a fill run in the window while the
other three banks go on storing. The bench fails the run if the window holds no
fill or no writeback. The window is unchanged, 3,000 cycles from
``virus_start_ns`` (2853.05 ns) to ``virus_end_ns`` (5682.05 ns). The RTL was not
changed.

3 Candidates
============

Each load was judged by the power check on round 5's final database
(``-D final=build/eco5/final``, mode func, corner TT, activity of the final
netlist), with the bench of Section 6 and the load chosen by plusargs. The load
with one store in 32 missing was the bench's default at first and ran with the
committed configuration. For the others a copy of the configuration gave
``power.workload = "test=workload $virus"`` and the window as
``${window}_start_ns`` to ``${window}_end_ns``, both set by ``-D``. The steady
state is the first phase of the same run (one CLOAD and three LOADs per cycle to
four banks, 1,000 cycles from 1615.83 to 2558.83 ns). The candidates are
compared in the following table.

=====================  =====================  =========  ==========  ======  =====  =====  =====  =====
Load                   Plusargs               Stores     Fills,      Power   Clock  Seq.   Comb.  Macro
                                              per cycle  writebacks  mW      mW     mW     mW     mW
=====================  =====================  =========  ==========  ======  =====  =====  =====  =====
Every lane 0 store     +virus_miss_every=1    1.553      159, 159    36.62   5.23   8.83   9.55   13.01
misses (run 8's)
One in 8 misses        +virus_miss_every=8    1.743      92, 92      38.29   5.31   9.10   10.84  13.04
One in 32 misses       +virus_miss_every=32   1.894      37, 37      39.60   5.37   9.32   11.86  13.06
One in 256 misses      +virus_miss_every=256  1.985      6, 4        40.39   5.41   9.45   12.47  13.07
One in 256, lanes      +virus_miss_every=256  1.935      6, 4        40.20   5.38   9.60   12.16  13.06
rotating over banks    +virus_rotate=1
Workload steady state  (first phase)          none       none        42.22   6.10   11.09  12.24  12.80
=====================  =====================  =========  ==========  ======  =====  =====  =====  =====

Power rises with the store rate. A store that hits costs more than the fill and
the writeback that a miss adds, and rotating the lanes over the banks toggles the
crossbar but loses 0.05 stores per cycle to bank conflicts. With no miss at all
the RTL run reached 2.000 stores per cycle, but that load has no fill or
writeback, lies outside the description, and fails the bench. The load with one
store in 256 missing is therefore the virus (40.39 mW, 10% above run 8's).

The steady state of the workload draws 42.22 mW, 4.5% above the new virus and
15% above the old one. It is not a virus (it holds no clearing write), but it is
the heaviest load that the bench has measured, and it lies within the factor of
1.25 that the requirement applies to the virus power.

4 IR drop
=========

``make ir-picture IR_FINAL=build/eco5/final IR_RUN=build/bench_dev/p01_virus
SIGNOFF_JOBS=3`` ran ``signoff run --only power,ir`` with the committed
configuration and then drew the maps and tables of doc/figures/ir_vdd.png,
ir_vdd.txt, ir_vss.png and ir_vss.txt:

.. code-block:: text

   PASS  power        3 of 3 items passed, 243 s
   PASS  ir           2 of 2 items passed, 423 s
   pass drop/VDD: 1.4921 % (at most 2.4), 10.4 mV at clkbuf_leaf_132_clk_regs (134.892, 6.75)
   pass drop/VSS: 1.6033 % (at most 2.4), 11.2 mV at clkbuf_4_11_0_clk_regs (161.838, 37.26)

The rails before and after the change are compared in the following table, at
0.7 V, the supply at which sign-off solves the grid. The steady state was judged
in the same way with the copy of the configuration (``-D window=steady``).

=======================  ===================  ===================  ===================  ===================
Figure                   Run 8 (old virus)    One in 32 misses     p01 (new virus)      Steady state
=======================  ===================  ===================  ===================  ===================
Power in the window      36.62 mW             39.60 mW             40.39 mW             42.22 mW
Store rate               1.553 per cycle      1.894 per cycle      1.985 per cycle      none
VDD, worst node          1.478% (10.34 mV)    1.489% (10.4 mV)     1.492% (10.44 mV)    1.584% (11.1 mV)
VSS, worst node          1.576% (11.03 mV)    1.596% (11.17 mV)    1.603% (11.22 mV)    1.611% (11.3 mV)
At 1.25 times the power  1.97%                2.00%                2.00%                2.01%
=======================  ===================  ===================  ===================  ===================

Static drop is proportional to the load current, and so to the power at a fixed
supply. The requirement's 3% at 1.25 times the virus power is therefore 2.4% at
the virus power itself, which is the locked limit that sign-off applies in the
virus window. The worst rail, VSS at 1.603%, stands for 2.00% at 1.25 times the
power, against 3%. The drop moved far less than the power (1.7% against 10%),
because the worst nodes sit at clock buffers in the south half of the die,
whose current changes little with the store rate.

5 Run folders
=============

============================  ================================================
Folder                        Content
============================  ================================================
build/bench_dev/p01_virus     Power and IR of the new virus with the committed
                              configuration, source of doc/figures/ir_*
build/bench_dev/pw_n1         Candidate, every lane 0 store missing
build/bench_dev/pw_n8         Candidate, one in 8 missing
build/bench_dev/pw_v0         Candidate, one in 32 missing, power and IR
build/bench_dev/pw_n256       Candidate, one in 256 missing
build/bench_dev/pw_r256       Candidate, one in 256 missing, lanes rotating
build/bench_dev/pw_steady     Steady state of the workload
build/bench_dev/pw_steady_ir  Steady state, power and IR
============================  ================================================

6 State and what was not run
============================

Every run used commit 84e0d75 with the working-tree bench that this record
describes (tb/dundeen_cbc_tb.sv, not yet committed) and the frozen RTL. The
bench's other figures stayed as they were: ``checked_per_cycle`` 4.000 and
``latency_cycles`` 5. Apart from the one with one store in 32 missing, the
candidates were judged by the power check alone, without their IR drop. The
figures of runs/signoff.csv for the virus (its store rate and power) no longer
hold, so the next whole sign-off run must record them again, and doc/figures
now shows this run's maps, not run 8's.
