=============================
Dundeen-CBC integration notes
=============================

1 Design
========

Dundeen-CBC is the capability-bounds checker and tag cache of one DDR5 channel.
The memory controller holds twelve copies of it, one for each channel. Each copy
sits between the channel's front end, which lies across the die and drives the
four request ports on the north edge, and the channel's scheduler, which is
placed against the south edge. The block is one flat ASAP7 design,
``dundeen_cbc``, clocked at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with eight
fakeram macros along the south edge. Signals are routed on M2 to M7, and M8 and
M9 carry the power meshes that the chip's bumps feed.

The ports, registers, encodings and the outcome of every collision are
specified in the interface document (*Dundeen-CBC interface*). These notes give
what the chip needs around them. Unless a table or sentence names another
source, the figures come from the final database of run r15_tracker
(build/flow/final), which was built after the tracker change (*Run r15_tracker:
the chain after the tracker change*), and from run 11 of the sign-off runs on
it (*Run s01_signoff: the whole sign-off runs*, Section 12). Run 11 passed 30
checks and gave SIGNOFF PASS.

2 Pin plan
==========

The pins are placed by data flow. Each request port lies over its own quarter
of the north edge, above its lane. Each checked-request port lies on the south
edge beside the channel of its bank, and the tag-table, response and error pins
lie between banks 1 and 2, under the tracker. The clock and the core reset
enter near the southeast corner, where the controller's clock spine ends, and
the test pins lie on the upper half of the east edge, next to the TAP. The
north and south pins are on M5 and the east pins on M4. Every pin is a
rectangle 0.024 um wide along the edge and 0.240 um deep into the die, centred
on a track of its layer.

The tables below are written by ``scripts/pin_plan.py`` from the final database
(``openroad -python -exit -no_splash scripts/pin_plan.py
build/flow/final/dundeen_cbc.odb doc/pin_plan.inc``) and must be made again
whenever the database changes.

.. include:: pin_plan.inc

3 Clock
=======

3.1 Entry
---------

The core clock ``clk`` enters on M5 at x = 201.948 um on the south edge,
7.572 um from the southeast corner. A tree of 755 LVT buffers and 59 LVT clock
gates takes it from there to 9,703 sinks, of which eight are the macro clock
pins (``make clock-picture`` on build/flow/final, with the cells' Vt counted
on the same database). The tree is built from the floorplan (*Dundeen-CBC
specification*, Section 13, *Clock tree*), and its buffers are listed by kind
in the following table.

============ ===== ======= =====================================================
Kind         Count Cell    Drives
============ ===== ======= =====================================================
trunk        2     BUFx24  The trunk from the pin, north on M7 and west on M6
root         2     BUFx24  One for the clock gates and macro buffers, one for
                           the free registers
quadrant     11    BUFx24  Seven for the clock gates and macro buffers, and one
                           for the register taps of each quadrant
tap          35    BUFx16f The free leaves of its quadrant
gate         59    ICGx2   Its gate_drive buffer
gate_drive   59    BUFx16f The leaves of its clock gate, or their mid buffers
mid          8     BUFx16f Up to ten leaves of a clock gate with more than
                           eight leaves
macro_buffer 8     BUFx8   One macro clock pin, from beside the pin
leaf         507   BUFx12  At most 32 registers
delay        123   BUFx2   A tap, clock gate or macro buffer whose sinks were
                           early, until their mean arrival at the tree stage
                           lay within 15 ps of the latest entry's
============ ===== ======= =====================================================

The JTAG clock ``tck`` enters on M4 at y = 105.468 um on the east edge and is
asynchronous to ``clk`` in the functional and MBIST modes. In scan shift both
clocks come from the tester at 10 ns and in phase (Section 9.3).

3.2 Insertion delay
-------------------

The insertion delay is given in the following table. The sink columns are from
``make check-clock`` (``scripts/check_clock.py``) on build/flow/final, which
times the tree with the flow's extraction and without derates over every sink,
macros included. The last column is the mean clock arrival at the registers
that run 11 measured with its own extraction, which is the reference of every
port budget in Section 4. ``make check-clock`` times SS and FF only, so the TT
rows hold run 11's means alone.

===== ====== ============= ========= ============= ========= ===========================
Clock Corner Earliest (ps) Mean (ps) Latest (ps)   Skew (ps) Mean at registers, run 11
                                                             (ps)
===== ====== ============= ========= ============= ========= ===========================
clk   SS     281.2         298.6     317.0         35.8      291.5
clk   TT                                                     227.0
clk   FF     180.3         194.0     207.5         27.2      189.9
tck   SS                                                     79.2
tck   TT                                                     56.9
tck   FF                                                     44.9
===== ====== ============= ========= ============= ========= ===========================

The latest sink at both corners is a register of bank 0
(``u_bank0.x_slot[0][26]``). The earliest is a register of the skid buffer of
request port 2 (``u_port2.skid_count[1]``) at SS and a register of bank 0
(``u_bank0.dirty_set[89]``) at FF, and the eight macro clock pins lie between
287.2 and 306.6 ps at SS. The specification's targets of 350 ps insertion and
80 ps skew are met at both corners, at SS with 33.0 ps and 44.2 ps to spare.
Run 11's own reading of the clock skew is 35.0 ps. At every corner of run 11
the clock at each port register of ``clk`` lies within 16.2 ps of the mean in
func and mbist, against the sign-off bar of 47 ps (5% of the period), and
within 18.9 ps in shift, where every scanned register counts as a port
register. The port registers of ``tck`` lie within 16.9 ps of their mean in
every mode.

The clock slew of run 11 is at most 45.25 ps at TT in every mode
(``u_bank3.dirty_set[33]_reg/CLK``), and none of the 9,765 clock pins is over
the sign-off bar of 60 ps.

The port budgets count from the mean at the registers. They hold as given when
the registers of the front end and the scheduler that face the block are
clocked at the block's pin time plus the block's mean insertion delay. Any
difference between the two moves every budget of that interface by the same
amount.

3.3 Uncertainty
---------------

Both clocks carry an uncertainty of 28 ps for setup and 8 ps for hold in every
mode. Timing adds an on-chip variation derate of 5% early and late on cells and
nets, and of 10% on the macros, whose Liberty view is typical only.

4 Port budgets
==============

Each port has the budget given in the following table, by mode. An input delay
is the arrival at the pin after the clock edge, latest (max) and earliest
(min). An output delay is the time that the chip takes after the pin before the
next edge (max), and its hold need (min). Both count from the mean clock
arrival at the block's registers (Section 3.2). The clocks run at 943 ps
(``clk``) and 20 ns (``tck``) in func and mbist, and both at 10 ns in shift.

=================================================== ===== ===================== ===================
Ports                                               Clock func and mbist (ps)   shift (ps)
=================================================== ===== ===================== ===================
reqN_valid, reqN_op, reqN_addr, reqN_len, reqN_id,  clk   input 470, min 0      input 2,500, min 0
reqN_stag, reqN_cap, reqN_cap_tag
reqN_ready                                          clk   output 470, min 0     output 2,500, min 0
chkN_ready, tt_req_ready, tt_rsp_valid, tt_rsp_id,  clk   input 425, min 0      input 2,500, min 0
tt_rsp_data, rsp_valid, rsp_id
chkN_valid, chkN_op, chkN_addr, chkN_len, chkN_id,  clk   output 380, min 0     output 2,500, min 0
chkN_poison, chkN_cause, tt_req_valid,
tt_req_write, tt_req_addr, tt_req_id, tt_req_data,
tt_rsp_ready, rsp_ready, rsp_tag_valid,
rsp_tag_id, rsp_tag, err_parity
tms, tdi, trst_n                                    tck   input 5,000, min 0    input 2,500, min 0
tdo, scan_out[7]                                    tck   output 5,000, min 0   output 2,500, min 0
test_mode, scan_en, scan_in[7:0]                    clk   input 235.75, min 0   input 2,500, min 0
scan_out[6:0]                                       clk   output 235.75, min 0  output 2,500, min 0
rst_n                                               clk   943 to the            input 2,500, min 0
                                                          synchronizer, no hold
=================================================== ===== ===================== ===================

The request ready output has the 470 ps of its inputs, because the front end is
across the die. In func and mbist ``test_mode`` and ``scan_en`` are held at 0,
and ``rst_n`` is asynchronous, bounded by a maximum delay of one core period
from the pin to its synchronizer. In shift ``test_mode`` is held at 1, the
synchronizer is bypassed and ``rst_n`` is a clocked input like the others.
Every budget assumes that each input, the clocks included, is driven by
BUFx4_ASAP7_75t_R and that each output drives 5 fF. In func and mbist the crossings between ``clk`` and
``tck`` inside the block are bounded by one core period and have no hold check,
and the chip need not relate the two clocks.

5 Scheduler contract
====================

The block's ordering is safe only if the scheduler and the front end keep the
rules below.

5.1 Order
---------

The scheduler keeps read-after-write order for each address on each
checked-request port and on the tag-table port. A read that is received after a
write to the same address returns the written data. It need not keep
write-after-read order, and may complete a load after a later write to the same
address. The tracker exists for that case. No order is assumed between
different checked-request ports, nor between a checked-request port and the
tag-table port.

A completion with ``chkN_poison`` set must not be performed. It is returned to
the requester as an error with its cause.

5.2 IDs and responses
---------------------

Request IDs are unique among the requests in flight on all four request ports.
An ID may be used again once its completion has been performed and, for a
CLOAD, its response has been sent. The scheduler sends the ID of every
unpoisoned CLOAD on the response port exactly once, after the CLOAD's
completion has transferred on its checked-request port. A CLOAD whose ID is
never returned keeps its tracker credit until the next core reset, and the
lanes stall once all credits are held. IDs of other requests may be sent too,
but never while a CLOAD with the same ID is in flight, from its acceptance to its
own response, and they return tag 0. The tag result on ``rsp_tag_valid`` has no
ready and must be taken in the cycle in which it appears.

5.3 Tag-table port
------------------

Every fill is answered once on ``tt_rsp`` with its own ``tt_req_id``. Writebacks
are posted. A bank whose fill is not answered, or whose writeback is not
accepted, stalls, and so does a FLUSH or MBIST that waits for it. The scheduler
may hold ``chkN_ready`` and ``tt_req_ready`` low for as long as it needs.

6 Reset
=======

The block has two resets, both active low. The core reset ``rst_n`` may come
from any reset tree of the chip, since it is synchronized inside by
``cbc_reset_sync`` and timed only to that synchronizer. It must be held low for
at least four cycles of a running ``clk``, because the core's flip-flops have
synchronous resets. The ready outputs stay low after the release while the
banks clear their directories, for the time given in the interface document
(*Dundeen-CBC interface*, Section 11). In every bench run of run 11, on the RTL
and on both netlists, they rose again 132 cycles after the release.

The TAP reset ``trst_n`` acts at once, without ``tck``. It must be asserted at
power-up, so that the TAP, its instruction register and the MBIST start level
are known while ``tck`` is parked. In the functional mode ``test_mode`` and
``scan_en`` must be held at 0. With ``test_mode`` at 1 the TAP is held in reset.

A core reset of Dundeen-CBC alone does not reset the scheduler or the front
end. Completions that the scheduler took before the reset are valid and are
performed. Offers that it had not taken are withdrawn without a transfer and
must be forgotten. Fills that were outstanding may still be answered, and the
block drops them by their epoch bit. The epoch is one bit, so a fill must be
answered before the second core reset after it was requested, because a fill
held across two resets would be taken as current. Responses for CLOADs issued
before the reset return tag 0. Requests that the block had accepted but not
completed are lost, and the front end must treat them as failed. A TAP reset
changes nothing on these ports.

7 Rebuilding the tag table
==========================

A core reset loses the dirty tag words of the cache, so the tag table in memory
may still hold a tag for a granule that has since been overwritten. The block
therefore comes out of reset with the tagged window closed. While it is closed,
every CLOAD returns tag 0, every STORE with a store-tag flag is poisoned, and
the tag table is ordinary memory that ordinary requests may read and write.

System software reopens the window in these steps:

1. Wait for ``reqN_ready`` to rise after the reset, and for the scheduler to
   have performed every writeback and store that the block sent before the
   reset. A writeback that lands after the rebuild would restore the tag of a
   granule that a store cleared while the window was closed.
2. Rebuild the tag table with ordinary STOREs, so that no granule holds a tag
   that software cannot vouch for.
3. Make sure that those writes have reached memory. The block orders a CFG only
   against requests leaving the block, and the scheduler keeps no order between
   a checked-request port and the tag-table port, so a fill could otherwise
   read a word before its rebuild.
4. Write TT_BASE and WINDOW once each, in either order. The window opens when
   both have been written.

Each of the two registers is accepted once until the next core reset or the end
of MBIST, and a further write is poisoned FORMAT. Moving the window therefore
takes a core reset or an MBIST run followed by a rebuild.

MBIST ends in the same state with the window closed. Its flush writes back every
dirty word except those of sets with a parity error, so if ``err_parity`` was 0
the table is complete and software only needs steps 3 and 4. If a parity error
was seen, the lost words cannot be located, and the table is rebuilt as after a
core reset.

8 Supply
========

8.1 Bump map
------------

The block takes its supply from the bumps of the chip's bump map that lie over
it. The chip places the block with its centre midway between two bump columns
and two bump rows of the 50 um grid, and the bump 25 um left of and below the
centre is VDD, with the nets alternating along every row and column
(*Dundeen-CBC specification*, Section 14.2). The die is 209.520 by 124.200 um,
so its centre is at (104.760, 62.100) um. The eight bumps of the following
table lie over the die, each a 16 um square pad wholly over it. The next rows
and columns out fall off the die.

====== ======== ======== ====== ================ ================
Bump   x (um)   y (um)   Net    Pad x (um)       Pad y (um)
====== ======== ======== ====== ================ ================
1      29.76    37.10    VSS    21.76 to 37.76   29.10 to 45.10
2      79.76    37.10    VDD    71.76 to 87.76   29.10 to 45.10
3      129.76   37.10    VSS    121.76 to 137.76 29.10 to 45.10
4      179.76   37.10    VDD    171.76 to 187.76 29.10 to 45.10
5      29.76    87.10    VDD    21.76 to 37.76   79.10 to 95.10
6      79.76    87.10    VSS    71.76 to 87.76   79.10 to 95.10
7      129.76   87.10    VDD    121.76 to 137.76 79.10 to 95.10
8      179.76   87.10    VSS    171.76 to 187.76 79.10 to 95.10
====== ======== ======== ====== ================ ================

8.2 Feed points
---------------

Each bump feeds the M9 straps of its net under its pad. The feed points are
listed by ``make power-sources`` (``scripts/bump_sources.py``) and stand in the
sign-off configuration, where IR analysis holds them at the ideal supply. The
configuration holds the points that the script gave on the power grid of run
r15_tracker, and the script gives the same 45 points for each net on
build/flow/final. They lie on the straps of the following table, five
to a strap, at y = 30.7, 33.9, 37.1, 40.3 and 43.5 um under the lower row and at
y = 80.7, 83.9, 87.1, 90.3 and 93.5 um under the upper row.

====== ====== =========================== ======
Bump   Net    M9 straps, x (um)           Points
====== ====== =========================== ======
1      VSS    27.080, 35.080              10
2      VDD    71.820, 79.080, 87.020      15
3      VSS    123.080, 131.080            10
4      VDD    175.080, 183.080            10
5      VDD    23.080, 31.080              10
6      VSS    75.080, 83.080              10
7      VDD    127.080, 135.080            10
8      VSS    171.820, 179.080, 187.020   15
====== ====== =========================== ======

8.3 Power
---------

The power of the block under the power virus is given in the following table.
Run 11 computed it at TT, 0.7 V, from the activity of the bench run
``test=workload`` between 2,853.05 and 5,682.05 ns (3,000 cycles). In that
window every lane stores whole lines to its own bank with alternating addresses
and data, so the stores hit and each bank takes one every two cycles. Every
256th store of lane 0 misses with a dirty victim, so a fill and a writeback run
as well. The stores reached 1.985 per cycle in the bench run of run 11. The
macros have no characterized power. Their share rests on the specification's
estimates of 2.0 mW for each fakeram_256x64 and 1.2 mW for each
fakeram7_128x64, and the whole figure is an estimate.

=============================== ===========
Group                           Power (mW)
=============================== ===========
Clock network                   5.51
Sequential cells                9.43
Combinational cells             12.04
Macros                          13.06
Total                           40.04
=============================== ===========

Leakage is 0.09 mW of the total. At 0.7 V the total is about 57 mA on each
rail. Run 11 measured power in the virus window only.

The steady functional phase of the same bench run, one CLOAD and three LOADs
per cycle to four banks over 1,000 cycles from 1,615.83 to 2,558.83 ns, draws
more than the virus. It was measured at 42.22 mW on the final database of round
5 of the routed ECO (build/eco5/final), and not on build/flow. On that database
it stood 4.5% above the virus power of 40.39 mW (*p01 Power virus and IR drop,
round 5*, Section 3). It holds no clearing write and so is not the virus, but
it lies within the factor of 1.25 that the IR limit of Section 8.4 applies to
the virus power.

8.4 IR drop
-----------

The static IR drop of run 11 at the virus power of Section 8.3 is given in the
following table, with the worst node of each rail from the grid solver's
reports of that run. It holds the supply ideal at the 45 feed points of each
net. The drop of the bumps, the package and the chip's own grid adds to it. The
limit is 3% of the supply at 1.25 times the virus power, which is 2.4% at the
power itself, since static drop is linear in current.

===== ========= ========= ========================= ================================
Rail  Drop (mV) Drop (%)  At 1.25 times power (%)   Worst place
===== ========= ========= ========================= ================================
VDD   10.04     1.43      1.79                      clkbuf_quadrant_se at
                                                    (134.622, 44.010) um
VSS   11.94     1.71      2.13                      clkbuf_macro_0 at
                                                    (179.118, 42.660) um
===== ========= ========= ========================= ================================

The column at 1.25 times the power is scaled from the drop of run 11. The
steady state of Section 8.3 was judged only on round 5's database, where its
worst rail (VSS) dropped by 1.61%, or 2.01% at 1.25 times its power. The maps
of both rails in doc/figures/ir_vdd.png and doc/figures/ir_vss.png are drawn
from run 11 by ``make ir-picture``, and doc/figures/ir_vdd.txt and ir_vss.txt
beside them give the worst node of every 25 um square.

9 Test access
=============

9.1 JTAG
--------

The block has its own IEEE 1149.1 TAP with a 4-bit instruction register and no
boundary-scan register, so boundary scan of the chip's pins needs a TAP of the
chip's own. Its instructions are given in the following table, and the bits of each
register are specified in the interface document (*Dundeen-CBC interface*,
Section 10).

======= ============== ========= ===============================================
IR code Instruction    DR bits   Use
======= ============== ========= ===============================================
0x1     IDCODE         32        Reads 32'h0CBC0001, selected after any TAP reset
0x8     MBIST_CTRL     1         Start level of MBIST, read back at capture
0x9     MBIST_STATUS   9         Bit 0 done, bits 8:1 fail bits of the macros
0xF     BYPASS         1         Also selected by every other code
======= ============== ========= ===============================================

The instruction register captures 4'b0001. Every copy returns the same
IDCODE, and the position in the chain tells the channels apart. ``tdo`` changes
on the falling edge of ``tck`` and is driven to 0 outside Shift-IR and
Shift-DR. It is never left floating and cannot share a wire with another TAP.
``tck`` is timed at 20 ns (50 MHz).

9.2 MBIST
---------

MBIST tests all eight macros in parallel with March C- at the core clock. The
block must be in the functional mode (``test_mode`` and ``scan_en`` at 0) with
``clk`` running. A rise of the start level stops the request ports, drains the
block, flushes the cache and runs the test. The block then sets done with one
fail bit for each macro and returns to traffic with the window closed (Section
7). From Run-Test/Idle the procedure takes the steps of the following table,
each ending in Run-Test/Idle.

==== =================================== ====== =======================================
Step TAP operation                       TCK    Note
==== =================================== ====== =======================================
1    IR scan of 0x8 (MBIST_CTRL)         10
2    DR scan of 1                        6      The start rises at Update-DR, the
                                                fifth TCK of the scan
3    IR scan of 0x9 (MBIST_STATUS)       10
4    Wait in Run-Test/Idle               136    At least, for an idle block
5    DR scan of 9 bits                   14     Done must read 1. Otherwise repeat
                                                this step.
6    IR scan of 0x8 (MBIST_CTRL)         10
7    DR scan of 0                        6      Done falls, ready for the next run
==== =================================== ====== =======================================

On an idle block with a clean cache the procedure takes 192 TCK cycles at
20 ns with ``clk`` at 943 ps, and done reads 1 at the Capture-DR of step 5.

The length was derived from the RTL and the bench together. The core takes
3,083 cycles from the synchronized start to done. Of these, 2,560 are the March
C- itself, because ``cbc_mbist`` runs the six elements up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0) and up(r0) over 256 addresses at one
operation a cycle, since the macros are single-port. A further 512 are the
flush walker of ``cbc_bank``, four cycles for each of the 128 sets when no word
is dirty. The remaining 11, counted in the bench, are the start synchronizer
and the handshakes between ``cbc_mbist`` and ``cbc_config``. The 3,083 cycles
take 2,907 ns, or 145.4 TCK cycles, and done then passes the two ``tck``
flip-flops of ``cbc_sync``. The Capture-DR that reads done must
therefore come at least 148 TCK cycles after the Update-DR of step 2, and step
4 as given leaves two cycles of margin on that. For other clock periods, step 4
is the time of 3,083 core cycles in TCK cycles, rounded up, less 10 cycles.

The figures were checked in the bench's ``test=mbist``, run on the RTL with a
monitor of the TAP, ``cbc_config`` and ``cbc_mbist`` states added (Verilator,
seed 1, with the same bench output as runs 8 and 10). On the idle block, done
reached the ``tck`` domain 147 TCK cycles after the start rose in both runs of
the test. The core took 3,083 cycles from start to done in the run with a clean
cache, and 3,085 in the run that flushed one dirty word and skipped one
corrupt set.

The length grows with the work that MBIST waits for. Every request already
accepted must leave through its checked-request port, and every dirty word is
written back through the tag-table port before the test. Both wait on the
scheduler's ready. In the bench's run during traffic, done reached the ``tck``
domain 151 TCK cycles after the start. Step 5 is therefore repeated until done
reads 1.

9.3 Scan
--------

Scan is full, in eight chains stitched by location after placement. Their
lengths in the final database are given in the following table, from
``make check-scan-final`` (``scripts/check_scan.py``) on build/flow, which
traced the chains through the database and passed. The polarity is that of
``scan_out`` against the bit shifted in. Chain 7 holds 1,169 flip-flops on
``clk``, a lockup latch on ``clk`` (DLLx1) and then the 48 scanned flip-flops of
the TAP on ``tck``.

======== =========== ========== ==========
Chain    Flip-flops  Clocks     scan_out
======== =========== ========== ==========
0 to 3   1,218 each  clk        true
4 to 6   1,217 each  clk        inverted
7        1,217       clk, tck   inverted
======== =========== ========== ==========

The chains hold 9,740 flip-flops. The 24 flip-flops off the chains are the two
of the reset synchronizer and the 22 asynchronously reset registers of the TAP.
A load or unload takes 1,218 shift cycles, which is 12.18 us at 100 MHz.

The tester drives the protocol below:

* ``test_mode`` is 1 for the whole scan test, shift and capture. It bypasses the
  reset synchronizer, so that ``rst_n`` drives the core reset directly as a
  clocked input, and holds the TAP's asynchronously reset registers in reset,
  so that ``trst_n``, ``tms`` and ``tdi`` have no effect.
* ``scan_en`` is 1 while shifting and 0 for capture. It is also the test enable
  of every clock gate, which lets all gated clocks run during shift.
* ``clk`` and ``tck`` are driven at 10 ns and in phase, because chain 7 passes
  from the ``clk`` domain into the ``tck`` flip-flops through its lockup latch.
* Inputs and outputs have 2.5 ns of the period after the mean clock arrival
  (Section 4).

Outside scan each ``scan_out`` carries the last flip-flop of its chain and
toggles with traffic, and the chip must ignore it. A shift simulation of the
final netlist (``make scan-shift-final``, ``scripts/scan_shift.py``) shifted a
pattern of 96 bits through every chain with ``rst_n`` held at 1 and passed on
build/flow, with none of the eight chains failing. Both checks ran after run 11
as part of ``make signoff``. The project has no ATPG patterns, and capture is
timed only in the shift mode at 10 ns.

10 Hand-off views
=================

The chip receives the views of the following table. ``make handoff`` builds
them all from the final database into the folder beside it, build/flow/handoff
for the present one, and ``make handoff-commit`` copies the abstract, the timing
models and the SDC into handoff/. Those in handoff/ were built from
build/flow/final (commit 57f26b9), and the ``rebuilt`` group of run 11 found all
seven equal to the views in build/flow/handoff.

=========================== =============================================== ==========
File                        Contents                                        handoff/
=========================== =============================================== ==========
dundeen_cbc.lef             LEF abstract with the outline, the pins of      yes
                            Section 2, the supply straps on M8 and M9 and
                            obstructions on M1 to M7
dundeen_cbc_SS.lib,         Liberty timing models of func at SS, TT and FF  yes
dundeen_cbc_TT.lib,
dundeen_cbc_FF.lib
dundeen_cbc_func.sdc,       SDC of each mode, each standing alone, with     yes
dundeen_cbc_mbist.sdc,      the clocks, case analysis and port budgets of
dundeen_cbc_shift.sdc       Sections 3 and 4
dundeen_cbc.gds             GDS of the layout                               no
dundeen_cbc.v               Verilog netlist with the scan chains and the    no
                            ECO cells, without fillers, taps and decaps
dundeen_cbc_physical.v      Verilog netlist with every cell and the         no
                            supplies
dundeen_cbc_SS.spef,        SPEF of the routed parasitics, 78,619 nets, one no
dundeen_cbc_TT.spef,        extraction for all three corners, since the kit
dundeen_cbc_FF.spef         has one set of rules
=========================== =============================================== ==========

Each SDC counts the port budgets from the register whose clock arrival lies
nearest the mean of all registers, and gives that register's early and late
arrival at each corner in place of the sign-off's own reference. The variable
``corner`` (SS, TT or FF) must be set before the file is read.

The timing models hold the arcs of the flat analysis of func under the hand-off
SDC, counted from the clock edge at the block's pins. The on-chip variation
derates of that SDC are already in the arcs, so the chip must time the model's
instance without a derate of its own (``set_timing_derate -early 1.0`` and
``-late 1.0`` on the instance, for cell delays and cell checks), as the comment
of each model states (*Run h01_handoff: hand-off views of round 5's database*,
Section 4.1). The arcs hold only for the SDC's driver (BUFx4_ASAP7_75t_R) and
load (5 fF). Each output has a late and an early clock-to-output arc, labelled
by ``sdf_cond``, for setup and for hold. The arc of ``rst_n`` is valid only
while the chip keeps the port's ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``. Timed in this way, ``make check-timing-model`` on
build/flow found the setup and hold slack of every port within 0.002 ps of the
flat analysis at SS, TT and FF, against a tolerance of 1 ps. Only func has a
timing model.

The IR-drop maps of Section 8.4, drawn from run 11 on the same database, go
with the views.
