==========================
Dundeen-CBC specification
==========================

1 Design
========

Dundeen-CBC checks every request of one DDR5 channel against the capability that
authorizes it, and keeps the channel's validity tags, one bit per 16-byte granule,
in a write-back tag cache. The memory controller has twelve channels and one copy
of the block for each. The block is one flat ASAP7 design, ``dundeen_cbc``, written
in SystemVerilog and clocked at 943 ps (1.06 GHz) at the slow corner (SS, 0.63 V,
100 C). It holds about 72,000 standard cells by the trial synthesis (50,000 were
planned) and eight SRAM macros.

Requests enter on four valid/ready ports on the north edge. Each port feeds its own
check lane, which decodes the compressed bounds of the request's capability and
checks the tag, the seal, the permissions and the bounds of the whole access. A
4x4 crossbar takes the checked requests to four tag-cache banks, and each bank
sends its requests out on its own checked-request port on the south edge, where
the channel scheduler is placed. A request that fails a check leaves as a poisoned
completion and touches no tag. Capability loads (CLOAD) are held in an ordering
tracker until the scheduler returns their response ID, and their tag bit is then
sent out on the response port. Missing tag words are filled from the tag table in
memory, and dirty words are written back, through a 64-bit tag-table port.

The central property of the design is the integrity rule. No tag is set except by
a STORE whose store-tag flag is set for that granule, under a capability with the
store-capability permission, and every other write to a granule clears its tag.

The ports, registers, encodings and the outcome of every collision are given in
the interface document (*Dundeen-CBC interface*). The scheduler contract, the pin
plan and the bump map are given in the integration notes (*Dundeen-CBC integration
notes*).

2 Units and pipeline
====================

2.1 Units
---------

The block is built from the units in the following table. The planned cell counts
are estimates. The measured column is filled from the first trial synthesis, and
the outline of Section 12 is recomputed from the same run.

.. list-table::
   :header-rows: 1
   :widths: 16 7 47 15 15

   * - Unit
     - Copies
     - Function
     - Planned cells
     - Measured cells
   * - ``cbc_port_in``
     - 4
     - Port register, two-entry skid buffer and registered ready. Port 0
       also takes configuration packets.
     - 4 x 1,100
     - 4 x 2,700
   * - ``cbc_lane``
     - 4
     - Bounds decode, last-byte address, tag, seal, permission and bounds
       check, window and tag-table check, tracker credit
     - 4 x 4,500
     - 4 x 3,300
   * - ``cbc_xbar``
     - 1
     - Round-robin arbitration of the four lanes for each bank, 4:1
       request multiplexers
     - 2,500
     - 970
   * - ``cbc_bank``
     - 4
     - Directory lookup, tag-word read-modify-write, miss handling, init
       and flush walker, checked-request output queue of two completions
     - 4 x 2,200
     - 4 x 8,200
   * - ``cbc_tracker``
     - 1
     - TRACKER_DEPTH in-flight capability loads, clearing compare,
       response lookup, credit pool
     - 11,000
     - 9,700 (16 entries)
   * - ``cbc_tt_port``
     - 1
     - Fill and writeback arbitration, tag-table address, epoch
     - 1,500
     - 1,450
   * - ``cbc_config``
     - 1
     - Configuration registers, drain and flush control, error flag,
       MBIST sequence
     - 600
     - 350
   * - ``cbc_mbist``
     - 1
     - March C- engine over all eight macros, comparators, status
     - 2,500
     - 890
   * - ``cbc_tap``
     - 1
     - IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS
     - 500
     - 260
   * - Wrappers
     -
     - ``cbc_sram_word``, ``cbc_sram_dir``, ``cbc_clock_gate``,
       ``cbc_sync``, ``cbc_reset_sync``
     -
     -
   * - Total
     -
     -
     - about 50,000
     - 71,800

The parameter TRACKER_DEPTH sets the number of capability loads in flight and
moves the size more than any other choice. It is planned at 32 and may be chosen
between 16 and 48. One tracker entry was estimated at 340 cells. The trial
synthesis (hierarchical, SS, before scan and placement) gave about 600 cells an
entry, because each entry takes its 56 stored bits through a four-way allocation
multiplexer, and put the block at 81,000 cells with 32 entries. The banks, at 8,200
cells each against 2,200 planned, hold the dirty, LRU and poisoned-set bits of 128
sets in flip-flops with their update and read logic. TRACKER_DEPTH is therefore set
to 16, the value in the accepted range that comes nearest the planned 50,000
cells, as the following table records.

=================== ========= ======== ==========
Parameter           Planned   Range    Chosen
=================== ========= ======== ==========
TRACKER_DEPTH       32        16 to 48 16
Tracker cells       11,000             9,700
Block cells         50,000             71,800
=================== ========= ======== ==========

2.2 Pipeline
------------

A request passes five register stages from its port to its checked-request port,
as the following table shows. Edge 1 is the clock edge at which the request is
accepted. The limit is six cycles, which leaves one cycle in reserve for the
crossbar if placement needs it.

===== ====== ==================================================================
Stage Edge   Work
===== ====== ==================================================================
P     1      Port register captures the request
D     2      Field extraction, exponent and mantissa decode, last byte address,
             bank select
C     3      Base and top compare, permissions, seal, tag, window, poison cause,
             tracker credit
X     4      Arbitration and multiplexer. The directory macro registers the set
             address at this edge.
T     5      Directory data, way compare, parity, hit. On a hit, for a poisoned
             request, or for a request that needs no lookup, the request is loaded
             into the output queue. On a hit the word macro registers the
             tag-word address.
W     6      Tag word available. A STORE writes the merged word at this edge and
             a CLOAD's bit goes to the tracker.
===== ====== ==================================================================

A lane that loses arbitration holds its request, and the requests behind it wait
(head-of-line blocking). An in-window STORE holds its bank's word macro for edges 5
and 6, because the macro has no write mask and a write must follow a read of the
same row. The next request of that bank presents its word address at edge 7 at the
earliest, which is also what keeps a second store to the same word from merging
into a stale read. LOADs never access the macros, and neither do requests outside
the tagged window.

2.3 Throughput
--------------

Four checked requests per cycle are sustained when the four lanes address four
different banks and no bank is held by a store or a miss. Capability loads are
limited to one per cycle on average by the response port, which returns one ID per
cycle, and further by TRACKER_DEPTH credits over the round trip to the scheduler.
In-window stores are limited to one every two cycles in each bank, which is two per
cycle over the four banks. The workload run therefore measures the rate with one
CLOAD and three LOADs per cycle to four different banks, and reports the store rate
reached in the power virus beside the IR result.

3 Memories and address map
==========================

Each bank has one word macro and one directory macro, as listed in the following
table. Both are single-port and have no write mask, and read data appears one
cycle after the edge that registers the address.

=========== ================== ======== ============= ===================================
Macro       Cell               Size um  Wrapper       Contents
=========== ================== ======== ============= ===================================
Word        fakeram_256x64     16.72 x  cbc_sram_word 256 tag words of 64 bits, one bit
                               42.0                   per granule
Directory   fakeram7_128x64    16.72 x  cbc_sram_dir  128 sets of two ways, way 0 in bits
                               21.6                   31:0, way 1 in bits 63:32
=========== ================== ======== ============= ===================================

The request address is divided as in the following table. Bits 9:4 and 5:4 overlap
because a 64-byte line holds four of the 64 granules of a tag word.

============= ============================================================
Address bits  Use
============= ============================================================
51:48         Window region, compared with the WINDOW register
47:19         Directory tag (29 bits)
18:12         Set (7 bits)
11:10         Bank
9:4           Bit within the tag word (granule)
5:4           Granule within the 64-byte line
51:6          Line address, used by the tracker's clearing compare
============= ============================================================

A tag word covers 1 KiB of memory. Four banks of 256 words therefore cover 1 MiB of
the channel at a time. The word macro is addressed by {set, way}. A directory way
holds a spare bit, an even parity bit, a valid bit and the 29-bit tag (bits 31, 30,
29 and 28:0), and the parity covers the valid bit and the tag. The dirty bits (256
per bank) and the LRU bits (128 per bank) are flip-flops, so that a store hit never
writes the directory. The directory is written only by a fill, the init walker and
the flush walker, and a request waiting at X behind a fill reads it again after the
fill has written it.

The tag table in memory holds one bit per granule of the tagged region, which is
2^48 bytes of memory and therefore 2^41 bytes of tags. It starts at TT_BASE and
holds the 64-bit tag words in address order.

4 Request checks
================

A lane decodes the 128-bit capability in the compressed format of *Capability
Hardware Enhanced RISC Instructions: CHERI Instruction-Set Architecture
(Version 9)*, with a 14-bit mantissa and a 6-bit exponent, following the
getCapBounds function of its Sail definition. Note that the bounds are decoded from
the capability's own address field, not from the request address. The capability
layout and the decode are given in the interface document.

The bounds check covers the whole access. The lane forms the last byte address
(address plus length) at stage D and requires the first byte to be at or above the
base and the last byte to be below the top, in a 65-bit compare at stage C. A
formal verification of a CHERI core found a capability store whose bounds check
covered only the first of its two memory accesses (*VeriCHERI: Exhaustive Formal
Security Verification of CHERI at the RTL*, Section 5.1). A check of the last byte
closes that case for any length.

Every access must lie within one 64-byte line, so that it touches one tag word in
one bank and at most four granules. A CLOAD must be 16 bytes and aligned. A request
that breaks either rule is poisoned, since a split access would leave the tags of
its second line unchanged. While the tagged window is open, every request that
touches the tag table is poisoned, because an ordinary store to the table could set
a tag.

Outside the tagged window a LOAD passes unchanged, a CLOAD returns tag 0, and a
STORE with a store-tag flag is poisoned. A request that fails any check leaves on
the checked-request port of its bank with its poison flag and a 3-bit cause. It
touches no tag and takes no tracker entry. The exact conditions and the priority of
the causes are given in the interface document.

5 Ordering and the tracker
==========================

The scheduler keeps read-after-write order for each address on each checked-request
port and on the tag-table port. It may complete a load after a later write to the
same address, because write-after-read order is not kept. A CLOAD therefore cannot
simply take the bit that its bank read. The tracker holds each in-window CLOAD from
its bank until its response, and clears its tag when a later write reaches the same
granule.

A CLOAD's entry is created when the CLOAD enters its bank's output queue (edge T),
with its tag bit set. The word bit is ANDed into the entry at the next edge. Every
later unpoisoned STORE that enters any bank's output queue, inside the window or
not, sends its line address and the mask of the granules that it writes without a
store-tag flag. The tag bit of every matching entry is cleared in the same cycle.
A clear therefore wins over a word bit that arrives with it or after it. Stores
outside the window take part because a WINDOW change could otherwise move a
granule out of the window under an entry that is still open. Only the bank that
owns a granule can issue a write that matches it, since bits 11:10 select the bank.

Responses arrive on the response port with their ID. The tracker looks the ID up,
frees the entry, and sends the tag exactly two cycles after the response is
accepted, with tag 0 where no entry matches.

Credits for the entries come from one pool of TRACKER_DEPTH. An in-window,
unpoisoned CLOAD takes a credit at stage C, and a lane that finds none left stalls
there. Lower lanes are served first when several lanes want the last credits. The
credit returns when a response finds the CLOAD's entry, or when the CLOAD is
poisoned at its bank by a parity error, in which case it takes no entry. A CLOAD
poisoned at its lane takes no credit. A response that finds no entry returns no
credit, so that stale responses cannot inflate the pool.

The fill and writeback protocol and the bank pipeline with its tracker updates are
model-checked in Murphi, at the smallest sizes at which requests collide, before the
bank and tracker RTL is written. The models, what they leave out and what they
found are described in *Tag-cache protocol model checks*.

6 Misses, fills and writebacks
==============================

A lookup that misses stalls its bank. The victim is the invalid way if there is
one, and otherwise the LRU way. A dirty victim is written back before the fill is
requested. When the fill returns, the word macro and the directory are written and
the stalled request is looked up again. Each bank has at most one fill outstanding.
A writeback is posted and has no response. The scheduler keeps read-after-write
order on the tag-table port, and a fill after a writeback of the same word returns
the written data.

The request ID on the tag-table port is {epoch, bank}. The epoch bit inverts at each
release of the core reset and is kept across MBIST. A fill response of another
epoch is accepted and dropped. The epoch flip-flop has no reset of its own.

7 Configuration
===============

Configuration packets are requests with op CFG on port 0. The register number is in
address bits 7:0 and the value in capability bits 63:0. The capability, its tag and
the store-tag flags of a CFG are ignored, and a CFG is never checked for tag, seal,
permission, bounds or tag-table access. The registers are TT_BASE, WINDOW, FLUSH and
ERR_CLEAR. The tagged window is open once both TT_BASE and WINDOW have been written.

A packet takes effect after every request accepted before it, on any port, has left
the block, and before any request accepted after it is checked. Requests accepted
in the same cycle on ports 1 to 3 count as later. The CFG then leaves as a
completion on the checked-request port of its address bits 11:10, normally port 0.

TT_BASE and WINDOW are each accepted once after a core reset or the end of MBIST.
A later write is poisoned and has no effect. Moving the window and back again would
otherwise revive the tags of granules that had been overwritten while they lay
outside it. An accepted write of TT_BASE or WINDOW first flushes the cache, as FLUSH
does. FLUSH writes back all dirty words and invalidates all lines, except in sets
with a parity error, which are neither written back nor invalidated. ERR_CLEAR
clears the error output ``err_parity``.

8 Errors
========

A parity error in either way of the directory, found at stage T by a CLOAD or STORE
lookup, poisons the request with cause PARITY, sets the sticky output
``err_parity``, and marks the set as poisoned. The line is left in place. Every
later in-window CLOAD or STORE to that set is poisoned with cause PARITY without a
lookup, until a core reset or the end of MBIST. A refill would be unsafe, because it
could restore a tag that a lost dirty word had cleared. For the same reason the
flush walker checks the parity of each set and neither writes back nor invalidates
a set with an error, since the address of its word could be wrong. ERR_CLEAR clears
``err_parity`` but leaves the poisoned sets as they are.

The other errors are those of a request, which are reported by the poison flag and
cause of its completion. The block has no interrupt.

9 Reset
=======

9.1 Core reset
--------------

The core reset ``rst_n`` is active low. Both its edges are synchronized to ``clk``
by ``cbc_reset_sync``, two flip-flops with no asynchronous clear, and the
synchronized reset drives the synchronous reset of the core's flip-flops. No
ASAP7 scan flip-flop has an asynchronous reset. Each ready output is gated with
the synchronized reset and is low in any cycle in which the logic behind it is
in reset. While ``test_mode`` is 1 the synchronizer is bypassed and
``rst_n`` drives the reset directly for scan.

A core reset alone, in mid-traffic, ends every request still in the block without
a completion, empties the tracker and refills its credits, invalidates every
directory line, and loses the dirty tag words. It closes the tagged window,
forgets TT_BASE, clears the poisoned sets and ``err_parity``, and aborts a running
MBIST. Offered output transfers that the scheduler has not taken are withdrawn. The
TAP, the MBIST control register and the scheduler are not reset, and the scheduler
goes on completing the requests that it has already taken.

After the release, each bank's init walker clears its 128 directory sets, one per
cycle, and no ready output rises before it has finished. The epoch inverts, and
a fill response that was queued across the reset is dropped. A response for a
CLOAD issued before the reset finds no entry and returns tag 0 and no credit. The
first request accepted after the reset is checked with the window closed. Until
system software has rebuilt the tag table and written TT_BASE and WINDOW once each,
as described in the integration notes, every CLOAD returns tag 0 and every STORE
with a store-tag flag is poisoned. The start level of MBIST that was held across the reset does not
start MBIST again, because the core starts it only on a rise that it sees after its
own reset.

9.2 TAP reset
-------------

The TAP reset ``trst_n`` is asynchronous, as IEEE 1149.1 requires. It resets the TAP
controller to Test-Logic-Reset, the instruction register to IDCODE and the MBIST
control register to 0. Test-Logic-Reset reached through ``tms`` has the same effect
on the instruction and MBIST control registers. These registers use asynchronously reset flip-flops, off the
scan chains, and are held in reset while ``test_mode`` is 1. They must not rely on
TCK edges to reset, because ``tck`` may be parked.

A TAP reset alone leaves traffic running. In mid-traffic it changes nothing on the
request, checked-request, tag-table or response ports. If it clears a start level
that the core has already seen, the MBIST run goes on to its end and the block
returns to traffic, but the done bit is not held and the result is lost. If the
core has not yet seen the rise, MBIST does not start. The first TCK edge after the
release of ``trst_n`` is followed normally, and a data-register scan without an
instruction scan reads the IDCODE.

10 Clocks and modes
===================

The block has two clocks, given in the following table. They are asynchronous to
each other.

======== ======== ================================================ ==========
Clock    Port     func and mbist                                   shift
======== ======== ================================================ ==========
clk      clk      943 ps, uncertainty 28 ps setup and 8 ps hold    10 ns
tck      tck      20 ns, asynchronous to clk                       10 ns
======== ======== ================================================ ==========

Setup is timed at SS, 0.63 V, 100 C, and hold at the slow and the fast corner. The
three modes are set by case analysis, as the following table shows.

======== ===================== ===================================================
Mode     Constraints           Held by case analysis
======== ===================== ===================================================
func     constraints/func.sdc  scan_en 0, test_mode 0, MBIST select 0
mbist    constraints/mbist.sdc scan_en 0, test_mode 0, MBIST select 1
shift    constraints/shift.sdc test_mode 1
======== ===================== ===================================================

In shift mode ``scan_en`` is left free. Holding it at 1 would stop the rising edge
of every ASAP7 clock gate in the timer, which would leave shift paths without hold
repair and the ``scan_en`` net untimed. MBIST select is one register in
``cbc_mbist`` that drives the macro input multiplexers.

The crossings between ``tck`` and ``clk`` are the MBIST start and done levels. Each
goes through ``cbc_sync``, and the fail bits are quasi-static and are captured in
the ``tck`` domain only while the synchronized done is 1. Each crossing has a
set_max_delay of one core period and no hold check. ``rst_n`` is bounded in the same
way up to its synchronizer.

11 Test
=======

11.1 Scan
---------

Scan is full, in eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) of about 900
flip-flops each. The RTL ties ``scan_out`` to 0. The flow swaps in scan flip-flops
and stitches the chains by location after placement with the project's own ODB
script, because the stock scan insertion does not serve ASAP7. The scanned ``tck``
registers end chain 7 behind a lockup latch. The reset synchronizers and the TAP's
asynchronously reset registers are the only flip-flops off the chains. Clock gates
are ``cbc_clock_gate`` instances in the RTL (ICGx2_ASAP7_75t_R, swapped to its LVT
twin by the tree stage), with the test enable on ``scan_en``. Shift runs at 100 MHz on both clocks.

11.2 MBIST
----------

MBIST is started from the TAP by a rise of the start bit in MBIST_CTRL, which the
core sees through ``cbc_sync``. The core then stops accepting requests, drains the
pipeline, and flushes as FLUSH does, skipping sets with a parity error. It runs
March C- on all eight macros in parallel at the core clock, with all-zeros and
all-ones data words, clears the directories, and reports done and one fail bit per
macro in MBIST_STATUS. March C- makes ten accesses per word, and the 256-word macros
take about 2,600 cycles (2.4 us) and set the length of the test. The block then
returns to traffic in the state that follows a core reset, with the window closed,
TT_BASE unwritten and the poisoned sets cleared. The tracker is not cleared, and
its entries and credits stay. The testbench shows an MBIST run on the final
netlist (``test=mbist``).

11.3 TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its instructions and
data registers are listed in the interface document. ``tdo`` changes on the falling
edge of ``tck``.

12 Floorplan
============

12.1 Outline
------------

The outline is a rectangle of 1.7:1 with the long side horizontal. The planned
cells take about 6,000 um2 (50,000 cells at 0.12 um2 on average), and the eight
macros take 4,254 um2 (four of 702.2 um2 and four of 361.2 um2). At 54% utilization
they need 18,990 um2, which gives 105.7 x 179.7 um at 1.7:1. The planned outline is
therefore 180 x 106 um.

The trial synthesis gave 68,100 cells. Placed with scan flip-flops, port buffers,
taps and timing repair, they take 13,770 um2 with the macros, and the outline that
holds them at 54% is a core of 207.41 x 122.04 um in a die of 209.57 x 124.20 um
(run r07_scan, 54.4% placed). That outline replaces the planned one, and is frozen
with the RTL.

12.2 Placement
--------------

Each bank's two macros stand in one column against the south edge, the word macro
at the edge and the directory macro above it, with the bank's logic in a channel
beside the macro pins. A column is 16.72 um wide and 63.6 um tall. Banks 0 to 3 run
from west to east. The macro pins lie on the west side of the cell. Banks 0 and 1
are therefore mirrored about the vertical axis and their pins face east, while banks 2 and 3
keep their orientation and face west. All four bank channels then face the centre. The
tracker, the tag-table port and the response logic sit in the centre column between
banks 1 and 2, over their south-edge pins. The port registers line the north edge,
each port over one quarter of it, with its lane below it, and the crossbar wiring
runs in the band between the lanes and the bank channels. The TAP and the MBIST
controller sit in the northeast corner, near the test pins. Bank 3's column stands
about 10 um in from the east edge, so that the southeast corner and an east strip
stay free of macros for the clock entry and the test wiring.

The following table checks that the two bands hold their logic at the planned
density.

============================== ============ ============ ============ ===========
Band                           Area um2     Macros um2   Cells um2    Density
============================== ============ ============ ============ ===========
South, 180 x 63.6 um           11,448       4,254        2,630        37%
North, 180 x 42.4 um           7,632        0            3,350        44%
============================== ============ ============ ============ ===========

The south band holds the banks, the tracker, the tag-table port and the
configuration unit (21,900 cells). The north band holds the port registers, the
lanes, the crossbar, MBIST and the TAP (27,900 cells). The density counts cells
only and leaves room for buffers, clock tree and the macro halos.

13 Clock tree
=============

The clock enters at ``clk`` on the south edge, within 10 um of the southeast corner,
where the controller's clock spine ends. The far corner of the block is about
200 um away. The tree is built by ``flow/cts.tcl`` from the placed registers, and
every clock cell in it is LVT, because an RVT tree of this size would exceed the
insertion limit. Insertion delay must stay at or under 350 ps and skew at or under
80 ps over every sink, macros included. Both are measured without derates, at each
corner, by ``scripts/check_clock.py``, and the slow corner binds.

The levels of the tree are given in the following table, from the pin to the
registers.

=================  ==============  ==================================================
Level              Cell            Placement and load
=================  ==============  ==================================================
Trunk              2 x BUFx24      one beside the pin, one halfway along the run
Root               2 x BUFx24      at the centroid of the quadrant buffers, one
                                   for the clock gates and macros, one for the
                                   free registers
Quadrant           BUFx24          per quadrant: one for the register taps and one
                                   for each group of at most 14 clock gates and
                                   macro buffers
Register tap       BUFx16f         at the centroid of at most 10 leaves
Clock gate         ICGx2 (LVT)     as placed; a BUFx16f beside it drives its leaves
Leaf               BUFx12          at the centroid of at most 32 registers within
                                   24 um, never across a macro
Macro buffer       BUFx8           beside each macro's clock pin
=================  ==============  ==================================================

The trunk runs north on M7 in the east strip and then west on M6 to the root. The
quadrants are cut at the middle of the die and at y = 88 um, between the bank rows
and the lane rows. The trunk, root and quadrant nets carry a non-default rule of
twice the width and spacing on M4 to M7, and the global router keeps them on M6
and M7 (``flow/clock_layers.tcl``). The M6 straps, 0.288 um wide at a 5.4 um
pitch, leave about 4.7 um between straps, where the trunk fits with its spacing, so
no strap is cut for it.

The clock gates and the macros hang on the early root, because a gated branch
has the gate and the buffer beside it below its quadrant buffer. The free
registers hang on the second root. Every branch entry (a register tap, a clock
gate or a macro buffer) is then balanced at the tree stage: an entry whose mean
sink arrival is more than 15 ps ahead of the latest entry's gets a BUFx2 delay
cell in front of it, one per round, for at most six rounds. The eight macro clock
pins are sinks of this distribution from the start, so their latency is matched
by the same balance as every register's. A macro must never be clocked from
behind a clock gate, because its clock would stop with that gate's registers.

The global router routes leaf nets on the signal layers, mostly M2 and M3, whose
resistance is two to four times that of M4 to M7. A leaf whose route strings its
far registers along a long path therefore gives them a slow clock edge, although
its span is within 24 um. Once the global routes exist, a leaf whose slowest
register sees more than 50 ps of slew at SS is split at the median of its longer
side (``flow/clock_split.tcl``): the leaf buffer moves to the centroid of one half,
and a second BUFx12 drives the other half. The sign-off bar is 60 ps at TT, and
50 ps at SS is about 45 ps at TT, which leaves the rest for the detailed route.

The tree builder of the flow builds only the tree of ``tck``.

14 Power grid and bump map
==========================

14.1 Grid
---------

Signals use M1 to M7. The grid has M1 and M2 followpins, straps on M5 and M6, straps
on M7 that are denser over the banks and lanes, and meshes on M8 (horizontal) and M9
(vertical) that carry power only. The power virus concentrates current at the banks
and lanes, and the added M7 straps there compete with the crossbar and the clock
trunk for tracks. Their density is set from the IR result.

14.2 Bumps
----------

Bumps lie on a 50 um grid. The chip's bump map places this block with its centre
midway between two bump columns and two bump rows. A bump is a 16 um square pad. The
bump 25 um left of and below the centre is VDD, and the nets alternate from it along
every row and column. For an outline of width W and height H, the bumps therefore
lie at x = W/2 - 25 + 50i and y = H/2 - 25 + 50j for integers i and j, and a bump is
VDD where i + j is even. Only bumps whose pad overlaps the die are used, and the feed
points of each are the M9 straps of its net under the part of the pad that lies over
the die. The project's own script lists those points from the bump map and the
routed grid.

For the planned outline of 180 x 106 um the centre is at (90, 53) um. The columns
are at x = 15, 65, 115 and 165 um and the rows at y = 28 and 78 um, and the next
column or row out lies wholly off the die. All eight pads lie wholly
over the die, the nearest edge of a pad being 7 um from the west edge and from the
east edge. The bump at (65, 28) um is VDD, the row y = 28 um reads VSS, VDD, VSS,
VDD from west to east, and the row y = 78 um reads VDD, VSS, VDD, VSS. The bump
table is given in the integration notes. The positions are recomputed by the same
rule when the outline is recomputed from the first synthesis. For the trial
outline of 209.57 x 124.20 um the centre is at (104.79, 62.10) um, the columns are
at x = 29.79, 79.79, 129.79 and 179.79 um and the rows at y = 37.10 and 87.10 um,
and the bump at (79.79, 37.10) um is VDD.

14.3 Power for IR
-----------------

The macros have no characterized power. The estimates of 2.0 mW for each
fakeram_256x64 and 1.2 mW for each fakeram7_128x64, accessed every cycle, are used
instead, which is 12.8 mW for the eight macros. The fakeram Liberty files give the
clock pin a placeholder of 1.345 pJ an edge, which is 2.85 mW at this clock rate for
either size. Sign-off therefore reads run-time copies of both Liberty files without
internal power, made by a committed script, and adds the estimates. Otherwise the
analysis would carry 8 x 2.85 mW on top of the estimates, 35.6 mW of macro power in
all. IR figures that rest on these
estimates are estimates themselves.

15 Budgets
==========

The budgets are derived in the paragraphs below and summarized in the following
table. The 5% derate is the sign-off OCV. The macros have a typical view only, and
their arcs carry 10%.

======================================== ================ ==========================
Item                                     Budget           Source
======================================== ================ ==========================
Period                                   943 ps           SS, 0.63 V, 100 C
Flop to flop across the die              about 680 ps     15.1
Flop to macro input                      about 650 ps     15.1
Directory read to word address           about 490 ps     15.1
Request input to port register           about 405 ps     15.2
Output register to chk, tt or rsp port   about 450 ps     15.2
Port to checked request                  5 cycles         limit 6, Section 2.2
Cells                                    about 50,000     Section 2.1
Utilization                              54%              at RTL freeze
SLVT share                               at most 28%      of cells
Clock insertion delay                    at most 350 ps   Section 13
Clock skew                               at most 80 ps    Section 13
Static IR drop, each rail                2.4%             at 1x workload power
======================================== ================ ==========================

15.1 Internal paths
-------------------

A register-to-register path across the die starts from 943 ps and loses 28 ps of
setup uncertainty, 80 ps of skew, 28 ps of clock derate, 70 ps of clock to output
(SDFHx1, LVT, at SS) and 25 ps of setup. The clock derate is 5% on each of the two
unshared branches of about 280 ps. That leaves 712 ps, and the 5% data derate brings
it to about 680 ps of logic and wire. A path into a macro has the macro's setup of
50 ps, or 55 ps with its 10%, in place of the flip-flop's, which leaves about 650 ps.

The macro's clock to output is 218 ps in its Liberty view, or 240 ps with 10%. A
path from the directory read to the word address therefore has 943 less 28, 80, 28,
240 and 55 ps, which is 512 ps, or about 490 ps after the data derate, for the way
compare, the parity and the address multiplexer. It must stay within one bank
channel. The macro figures rest on a typical-only view and are estimates.

15.2 Port paths
---------------

Port budgets count from the mean clock arrival at the port registers. A request
input has 943 ps less 470 ps of input delay, 28 ps of uncertainty, 25 ps of setup
and about 15 ps for the capture register's offset from the mean and its derate,
which leaves about 405 ps. A checked-request, tag-table or response output has
943 ps less 380 ps of output delay, 28 ps of uncertainty, 70 ps of clock to output
and about 15 ps, which leaves about 450 ps. The request ready output takes the
470 ps budget of its inputs, because the front end is across the die, and keeps
about 360 ps. It is driven straight from a register at its pin.

15.3 IR drop
------------

Static drop is linear in load current. The requirement of 3% per rail at 1.25 times
the power-virus power is therefore 3 / 1.25 = 2.4% at the workload's own power.
