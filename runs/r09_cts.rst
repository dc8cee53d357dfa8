==========================================
Run r09_cts: clock tree and macro clocking
==========================================

1 Run
=====

The clock tree stage (``flow/cts.tcl``) was built on the setup-repaired database
of commit 153eed6, which ``make timing`` reproduced exactly (func and mbist WNS
-2.5 ps, TNS -3.8 ps). Six trial trees ran on four threads in folders of their
own, and the chosen settings then ran as ``make cts`` on eight threads. All
arrivals below are at SS without derates, from ``scripts/check_clock.py`` with
placement parasitics and clock wires at the M5 resistance.

2 Diagnosis and fix
===================

The first tree failed in the tree builder (``CTS-0118``, no layout for its dummy
load cell INVx4_ASAP7_75t_R), so dummy loads are off. The next one hung every
macro on the input net of the nearest leaf buffer, and that put two macros
behind clock gates (``clknet_0_u_bank0.g_set_group[3].group_clk``), which would
stop their clock whenever that set group is idle. Taps are now taken only from
buffers that no clock gate drives. Picking the nearest such leaf still left
macros between 275 and 366 ps, because the leaves hang at different depths, so
each macro now gets its own buffer on the tap whose arrival, plus the buffer,
comes nearest the registers' mean, over three rounds of measurement.

Insertion at the slowest register stayed over 350 ps with the stock tree. One
path shows where the time goes:

.. code-block:: text

   37.9   clk (in)                  port driver into 80 um of wire
   25.1   wire1712 (BUFx12f, SLVT)  trunk repeater from clock-net repair
   45.9   clkbuf_0_clk              root of the clock-gate tree
   37.9   clkbuf_1_0_0_clk
   49.3   clkbuf_leaf_4_clk
   30.9   u_lane0.u_d_gate.u_icg    clock gate
   88.5   three buffers below the gate, then the register

The tree builder treats the 59 clock gates as macros, builds them a tree of
their own and pads the register tree with delay buffers to match. Clusters of
30 registers, larger buffers, and groups of ten gates instead of four each took
out a level.

=====  ==================================  ===============  ==========  ==========
Trial  Settings                            Registers (ps)   Mean (ps)   Macros
=====  ==================================  ===============  ==========  ==========
a      clusters 30 / 60 um, root x16f       301.0 - 354.0   330.3       275 - 366
b      clusters 20 / 40 um                  294.3 - 355.2   326.7       252 - 369
c      a with root x24, x12 and x16f        291.6 - 346.5   317.7       325 - 338
d      c with clusters 40 / 80 um           292.1 - 362.0   328.4       not read
e      c with root x16f, gates in tens      292.0 - 345.5   322.0       304 - 356
=====  ==================================  ===============  ==========  ==========

Trial c kept the SLVT trunk repeater that clock-net repair chose. Swapped for its
LVT twin it cost 7.5 ps at every register, and moving it beside the port gained
nothing, since the wire's delay only moved. Every clock buffer is now LVT, and
trial e is the chosen tree. Trial f (e without level balancing) was stopped
unread.

3 Result
========

``make cts`` (eight threads, 318 s) with the settings of trial e:

.. code-block:: text

   corner  sinks  macros   min ps  mean ps   max ps  skew ps
   ss       9703       8    292.0    322.1    345.6     53.6
   ff       9703       8    176.4    199.8    222.2     45.8

Setup after the tree and before repair was -92.3 ps and hold -55.4 ps; after
repair, setup -4.2 ps (one endpoint) and hold +12.7 ps. The design then held
81,823 cells on 14,561 um2 (58%), 2.4% of them SLVT. Insertion at SS is within
4.4 ps of its limit, and the tree's root nets took M4 and M5 at global routing,
not the M7 and M6 trunk of the plan.
