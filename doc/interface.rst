======================
Dundeen-CBC interface
======================

1 Ports
=======

Dundeen-CBC has four request ports, four checked-request ports, one tag-table port,
one response port, the test pins and the core clock and reset. Request port N
feeds lane N, and checked-request port N carries the output of bank N, for N from 0
to 3. Every port is listed in the following table. The budget is the input or
output delay in the func and mbist modes, counted from the mean clock arrival at
the port registers. Input delays have a minimum of 0 ps. In shift mode every port
has 25% of the 10 ns period. Every input is driven by BUFx4_ASAP7_75t_R and every
output drives 5 fF.

============== ===== ===== ========= ============= ==========================================================
Name           Dir   Width Clock     Budget        Meaning
============== ===== ===== ========= ============= ==========================================================
clk            in    1                             Core clock, 943 ps
rst_n          in    1     async     one period    Core reset, active low, synchronized inside
reqN_valid     in    1     clk       470 ps        Request offered
reqN_ready     out   1     clk       470 ps        Request port can accept
reqN_op        in    3     clk       470 ps        Opcode (Section 4.1)
reqN_addr      in    52    clk       470 ps        Physical byte address of the first byte. For CFG, bits 7:0 hold the register number.
reqN_len       in    6     clk       470 ps        Length in bytes, minus one
reqN_id        in    8     clk       470 ps        Request ID
reqN_stag      in    4     clk       470 ps        Store-tag flag of each granule of the line (bit g for addr[5:4] = g)
reqN_cap       in    128   clk       470 ps        Authorizing capability (Section 5). For CFG, bits 63:0 hold the value.
reqN_cap_tag   in    1     clk       470 ps        Validity tag of the capability
chkN_valid     out   1     clk       380 ps        Completion offered
chkN_ready     in    1     clk       425 ps        Scheduler can accept
chkN_op        out   3     clk       380 ps        Opcode of the request
chkN_addr      out   52    clk       380 ps        Address of the request
chkN_len       out   6     clk       380 ps        Length of the request, minus one
chkN_id        out   8     clk       380 ps        ID of the request
chkN_poison    out   1     clk       380 ps        The request failed a check and must not be performed
chkN_cause     out   3     clk       380 ps        Poison cause (Section 4.2), 0 when not poisoned
tt_req_valid   out   1     clk       380 ps        Tag-table request offered
tt_req_ready   in    1     clk       425 ps        Scheduler can accept
tt_req_write   out   1     clk       380 ps        1 for a writeback, 0 for a fill
tt_req_addr    out   52    clk       380 ps        Byte address of the tag word, 8-byte aligned
tt_req_id      out   3     clk       380 ps        {epoch, bank[1:0]}
tt_req_data    out   64    clk       380 ps        Tag word of a writeback
tt_rsp_valid   in    1     clk       425 ps        Fill response offered
tt_rsp_ready   out   1     clk       380 ps        Block can accept
tt_rsp_id      in    3     clk       425 ps        tt_req_id of the fill
tt_rsp_data    in    64    clk       425 ps        Tag word read from the tag table
rsp_valid      in    1     clk       425 ps        Response ID offered
rsp_ready      out   1     clk       380 ps        Block can accept
rsp_id         in    8     clk       425 ps        ID of a completed load
rsp_tag_valid  out   1     clk       380 ps        Tag result, one cycle, no handshake
rsp_tag_id     out   8     clk       380 ps        ID of the tag result
rsp_tag        out   1     clk       380 ps        Tag of the loaded capability
err_parity     out   1     clk       380 ps        Sticky directory parity error
tck            in    1                             JTAG clock, 20 ns, asynchronous to clk
tms            in    1     tck       25%           JTAG mode select
tdi            in    1     tck       25%           JTAG data in
trst_n         in    1     async     25%           JTAG reset, active low, asynchronous
tdo            out   1     tck fall  25%           JTAG data out, changes on the falling edge of tck
test_mode      in    1     static                  1 in scan (shift and capture), 0 otherwise
scan_en        in    1     clk       25%           Scan shift enable, also the test enable of the clock gates
scan_in        in    8     clk       25%           Scan chain inputs
scan_out       out   8     clk       25%           Scan chain outputs. Chain 7 ends in the tck domain behind a lockup latch.
============== ===== ===== ========= ============= ==========================================================

The RTL ties ``scan_out`` to 0, and the chains are stitched after placement. In
the final netlist each ``scan_out`` carries the last flip-flop of its chain in
every mode, so a bench on that netlist compares it only in scan. The chains and
their polarity are given in *Dundeen-CBC integration notes*, Section 9.3. The
budgets of ``rst_n`` and ``trst_n`` are bounds on an asynchronous input. The
request ready output takes the 470 ps of its inputs, because the front end is
across the die.

2 Handshake rules
=================

A transfer takes place at a rising edge of its clock at which valid and ready are
both 1. These rules hold on every valid/ready port:

* A sender that has raised valid keeps it high, and keeps the payload unchanged,
  until the transfer. The block obeys this on the checked-request and tag-table
  request ports, and expects it on the request, fill response and response
  ports. A core reset is the only exception, as given in Section 11.
* The ready outputs of the block come from flip-flops, gated only by the
  synchronized reset, and depend on no input of the same cycle. A ready output
  may fall without a transfer.
* The scheduler may make ``chkN_ready`` and ``tt_req_ready`` depend on the valid
  of the same cycle.
* No ready output is 1 in a cycle that ends at an edge at which the logic behind it
  is in reset, and none rises until the directories have been cleared after a
  reset.
* ``rsp_ready`` and ``tt_rsp_ready`` are 1 at every other time, MBIST included.
  ``reqN_ready`` falls when its skid buffer is full, while a CFG waits for earlier
  requests to leave, and during MBIST.
* ``rsp_tag_valid`` has no ready. It is 1 for exactly one cycle for each accepted
  response.

The valid inputs must be 0 or 1 from the first edge at which a ready output can be
1.

3 Latency and throughput
========================

A request accepted at edge k that meets no stall is offered on its checked-request
port after edge k + 4, so its completion can transfer at edge k + 5 at the
earliest. The latency is 5 cycles and the limit is 6. The following can stall a
request: a lane ahead of it in arbitration for the same bank, an in-window STORE
ahead of it in its bank, which holds the word macro for two cycles, a lack of
tracker credits, a miss with its writeback and fill, back-pressure on ``chkN_ready``,
a CFG in progress and MBIST. The testbench prints ``FIGURE latency_cycles N``, the
largest latency of a request that met no stall.

A response accepted at edge n gives ``rsp_tag_valid`` = 1 in the cycle after edge
n + 2, exactly two cycles later, with ``rsp_tag_id`` equal to the accepted
``rsp_id``.

Four requests per cycle are sustained when the four lanes address four different
banks with LOADs and at most one CLOAD per cycle, with ``chkN_ready`` held at 1 and
no miss. The testbench measures this mix and prints ``FIGURE checked_per_cycle X``,
which must be at least 4.0. In-window STOREs sustain one every two cycles in each
bank. CLOADs are limited to one per cycle by the response port, and to TRACKER_DEPTH
in flight.

4 Encodings
===========

4.1 Opcodes
-----------

The opcodes of ``reqN_op`` and ``chkN_op`` are given in the following table.

====== ======== ==================================================================
Code   Name     Meaning
====== ======== ==================================================================
0      LOAD     Data load. Never accesses the tag macros.
1      CLOAD    Capability load, 16 bytes, aligned. Returns a tag on the response port.
2      STORE    Data or capability store
3      CFG      Configuration packet, accepted on port 0 only
4 to 7          Reserved, poisoned FORMAT
====== ======== ==================================================================

4.2 Poison causes
-----------------

The causes of ``chkN_cause`` are given in the following table. When several apply,
the first in the order FORMAT, TAG, SEAL, PERM, BOUNDS, TAGS, PARITY is reported.
Note that FORMAT therefore ranks first although its code is 5.

====== ======== ===================================================================
Code   Name     Condition
====== ======== ===================================================================
0      NONE     Not poisoned
1      TAG      ``reqN_cap_tag`` is 0
2      SEAL     The capability is sealed (otype is not all ones)
3      PERM     LOAD without PERM_LOAD, CLOAD without PERM_LOAD or PERM_LOAD_CAP,
                or STORE without PERM_STORE
4      BOUNDS   A byte of [addr, addr + len] lies outside [base, top)
5      FORMAT   Reserved opcode, CFG on ports 1 to 3, CFG to an unknown register,
                a second write of TT_BASE or WINDOW (Section 9), an access that
                crosses a 64-byte line (addr[5:0] + len > 63), or a CLOAD with
                len not 15 or addr[3:0] not 0
6      TAGS     A store-tag flag that is not allowed (Section 6.2), or a LOAD, CLOAD
                or STORE that touches the tag table while the window is open
7      PARITY   Directory parity error in the request's set, found now or earlier
                since the last core reset or MBIST end
====== ======== ===================================================================

A CFG on port 0 is checked only for FORMAT. The line rule applies to LOAD, CLOAD and
STORE, and the length of a CFG is ignored.

5 Capability format
===================

The capability is the 128-bit compressed format of *Capability Hardware Enhanced
RISC Instructions: CHERI Instruction-Set Architecture (Version 9)*, with a 14-bit
mantissa. Its fields are given in the following table. Permission bits other than
the four listed are ignored.

========== ========= ==========================================================
Bits       Field     Use
========== ========= ==========================================================
127:112    perms     Bit 114 PERM_LOAD, 115 PERM_STORE, 116 PERM_LOAD_CAP,
                     117 PERM_STORE_CAP (permission bits 2, 3, 4 and 5)
111:110    reserved  Ignored
109        flags     Ignored
108:91     otype     Unsealed when all ones (18'h3FFFF), sealed otherwise
90         IE        Internal exponent
89:78      T         Top bits T[11:0]
77:64      B         Base bits B[13:0]
63:0       a         Address (cursor), used for the decode
========== ========= ==========================================================

The bounds are decoded from the capability alone, following the getCapBounds
function of the Sail definition of that document. The request address is not used
for the decode.

1. If IE is 0, then E = 0, Tbits[11:0] = T[11:0], Bbits[13:0] = B[13:0] and
   Lmsb = 0.
2. If IE is 1, then E = {T[2:0], B[2:0]} (capability bits 80:78 and 66:64),
   Tbits[11:0] = {T[11:3], 3'b000}, Bbits[13:0] = {B[13:3], 3'b000} and Lmsb = 1.
   E is limited to 52.
3. Tbits[13:12] = Bbits[13:12] + Lcarry + Lmsb (mod 4), where Lcarry is 1 when
   Tbits[11:0] < Bbits[11:0].
4. a3 = a[E+13:E+11], with bits above 63 read as 0, B3 = Bbits[13:11],
   T3 = Tbits[13:11] and R = B3 - 1 (mod 8).
5. ct = (T3 < R) - (a3 < R) and cb = (B3 < R) - (a3 < R), unsigned compares, each
   -1, 0 or +1.
6. With a_top = a >> (E + 14), base65 = ((a_top + cb) << (E + 14)) | (Bbits << E)
   and top65 = ((a_top + ct) << (E + 14)) | (Tbits << E), each cut to 65 bits.
7. If E < 51 and (top65[64:63] - {0, base65[63]}) mod 4 is greater than 1, top65[64]
   is inverted.
8. base = base65[63:0] and top = top65, which may be 2^64.

The request passes the bounds check when base <= addr and addr + len + 1 <= top, in
65 bits, with addr the 52-bit request address extended with zeros. The reference
model in model/ implements the same decode and decides any case that this text
leaves in doubt.

6 Request rules
===============

6.1 Window and tag table
------------------------

The tagged window is open when both TT_BASE and WINDOW have been written since the
last core reset or MBIST end. A request is in the window when the window is open and
addr[51:48] equals the WINDOW region. The tag table is the range
[TT_BASE, TT_BASE + 2^41). While the window is open, a LOAD, CLOAD or STORE whose
line overlaps the tag table is poisoned TAGS, whatever its region. The compare uses
address bits 51:12. Software must place the table so that TT_BASE + 2^41 does not
exceed 2^52.

6.2 Store-tag flags
-------------------

The flag ``reqN_stag[g]`` is allowed only for a STORE that writes granule g of its
line whole (addr <= line + 16g and addr + len >= line + 16g + 15), lies in the
window, and has a capability with PERM_STORE_CAP. Any flag that is set but not
allowed poisons the request with TAGS. The flags of a LOAD, CLOAD or CFG are
ignored.

6.3 Outcome by opcode
---------------------

The effect of an unpoisoned request is given in the following table. A poisoned
request touches no tag and no tracker entry. Every completion, poisoned or not,
leaves on checked-request port addr[11:10] with the request's op, addr, len and id.

=========== ============== ==================================================================
Opcode      Window         Effect
=========== ============== ==================================================================
LOAD        any            No macro access. Passes to the checked-request port.
CLOAD       in             Directory lookup, word read, tracker entry. The tag comes on the
                           response port.
CLOAD       out or closed  No lookup, no credit, no entry. Its response returns tag 0.
STORE       in             Lookup and read-modify-write of the tag word. A written granule
                           takes the value of its store-tag flag, and the other granules
                           keep their bits. A granule counts as written when any of its
                           bytes is written.
STORE       out or closed  No macro access
STORE       any            Clears the tracker entries of every granule that it writes
                           without a store-tag flag
CFG         port 0         Section 9
=========== ============== ==================================================================

A parity error found by the lookup of an in-window CLOAD or STORE poisons it with
PARITY, sets ``err_parity``, and poisons its set, after which every in-window CLOAD
or STORE to that bank and set is poisoned PARITY without a lookup. LOADs and
requests outside the window are not affected.

7 Tracker and response port
===========================

Each bank's output queue holds two completions, the one offered on ``chkN`` and the
next. A credited CLOAD's entry is created when the CLOAD enters this queue, with the
tag bit set, and the bit read from the tag word is ANDed into it one cycle later. An
unpoisoned STORE clears the bit of every entry whose line address (addr[51:6])
matches its own and whose granule it writes without a store-tag flag. It clears at
the edge at which it enters its bank's output queue, which may be before it is
offered while the completion ahead of it is stalled. A clear wins over a word bit
that arrives in the same or a later cycle.

For a response accepted at edge n, ``rsp_tag`` is the bit of the entry with that ID.
It includes every clear made at or before edge n. A clear at edge n + 1 or n + 2 may
or may not be included. The entry is freed and its credit returned, and no response
accepted after edge n finds it. A response that finds no entry gives tag 0 and
returns no credit. The scheduler sends the response of a CLOAD only after its
completion has transferred, so the word bit is always in the entry when the response
arrives.

The credit pool holds TRACKER_DEPTH credits. An in-window, unpoisoned CLOAD takes a
credit at stage C, lower lanes first when several want the last credits, and a lane
with no credit stalls there. A CLOAD that is poisoned at its lane takes no credit.
A credited CLOAD that is poisoned PARITY at its bank takes no entry, and its credit
returns when it enters its bank's output queue.

8 Tag-table port
================

The tag word of a request lies at byte address
TT_BASE[51:12] x 4096 + addr[47:10] x 8, a 52-bit sum. Bit i of the word is the tag
of granule i (addr[9:4] = i) of its 1 KiB block. A writeback (``tt_req_write`` = 1)
carries the word on ``tt_req_data`` and has no response. A fill (``tt_req_write`` = 0)
is answered on ``tt_rsp`` with ``tt_rsp_id`` equal to its ``tt_req_id``. Each bank
has at most one fill outstanding, and fills of different banks may be answered in
any order. A dirty victim is written back before the fill that replaces it is
requested. The epoch bit inverts at each release of the core reset and is kept
across MBIST. A fill response whose epoch bit differs from the current epoch is
accepted and dropped.

9 Configuration registers
=========================

A CFG on port 0 writes the register numbered by ``req0_addr[7:0]`` with the value in
``req0_cap[63:0]``. The registers are write-only and are given in the following
table. The reset column holds the state after a core reset or the end of MBIST.

======== =========== =========== =============== ===============================================
Number   Name        Value bits  Reset           Write
======== =========== =========== =============== ===============================================
0x00     TT_BASE     51:12       unwritten       Tag-table base, 4 KiB aligned. Accepted once,
                                                 after a flush. A later write is poisoned FORMAT.
0x01     WINDOW      3:0         unwritten       Tagged region, address bits 51:48. Accepted
                                                 once, after a flush. A later write is
                                                 poisoned FORMAT.
0x02     FLUSH       none                        Write back every dirty word and invalidate
                                                 every line, except in sets with a parity error
0x03     ERR_CLEAR   none                        Clear ``err_parity``. Poisoned sets stay.
other                                            Poisoned FORMAT, no effect
======== =========== =========== =============== ===============================================

A CFG takes effect after every request accepted before it, on any port, has left on
a checked-request port, and before any request accepted after it is checked.
Requests accepted in the same cycle on ports 1 to 3 count as after it. A flush is
complete when its last writeback has been handed to the tag-table port, where it may
still wait for ``tt_req_ready``. The CFG leaves as a completion on checked-request
port addr[11:10] with op CFG, poisoned only when refused. The output ``err_parity``
is 0 after a core reset.

10 JTAG registers
=================

The TAP follows IEEE 1149.1. The instruction register is 4 bits wide, captures
4'b0001, and holds IDCODE after ``trst_n`` or Test-Logic-Reset. The data registers
are given in the following table.

========== ============== ====== ====================== =============================================
IR code    Register       Bits   Reset or capture       Meaning
========== ============== ====== ====================== =============================================
0x1        IDCODE         32     captures 32'h0CBC0001  Device identification
0x8        MBIST_CTRL     1      0 after reset          Bit 0 is the MBIST start level. Update writes
                                                        it and capture reads it back.
0x9        MBIST_STATUS   9      capture only           Bit 0 done, bits 8:1 fail[7:0]
0xF        BYPASS         1      captures 0             Also selected by every unused code
========== ============== ====== ====================== =============================================

Fail bits 3:0 belong to the word macros of banks 0 to 3 and fail bits 7:4 to their
directory macros. The fail bits read 0 while done reads 0. Done is set at the end of
a run and held until the start level falls, for one core cycle when the level
is low at the end of the run. MBIST starts on a rise of the start level that the core sees
after its own reset. A rise during a run is ignored, and a rise after the core has
set done starts a new run. MBIST_CTRL is cleared by ``trst_n`` and in the
Test-Logic-Reset state, however that state is reached. ``tdo`` is 0 outside the
Shift-IR and Shift-DR states.

11 Reset timing
===============

``rst_n`` must be held low for at least four cycles of a running ``clk``. Let edge s
be the first edge at which the core's flip-flops take their reset values. It is the
third or fourth rising edge of ``clk`` after ``rst_n`` falls. ``reqN_ready``,
``rsp_ready`` and ``tt_rsp_ready`` are 0 in the cycle that ends at edge s. A
request accepted at an earlier edge is lost if it has not left by edge s. A
completion, tag-table request or tag result that the block offers before edge s
transfers normally if it is taken at or before edge s, and is withdrawn at edge s
otherwise. After edge s, ``chkN_valid``, ``tt_req_valid``, ``rsp_tag_valid`` and
``err_parity`` are 0. The ready outputs stay 0 for at least 128 cycles after
``rst_n`` rises, while the directories are cleared, and rise within 200 cycles of
it.

``trst_n`` acts at once, without ``tck``. It must be released within the 25% budget
of the test pins, and the TAP follows ``tms`` from the first rising edge of ``tck``
after the release.

While ``test_mode`` is 1, the reset synchronizer is bypassed and ``rst_n`` drives
the core's synchronous reset directly, without the delay of the two synchronizer
stages. The TAP is held in reset, so ``tdo`` is 0 and ``trst_n``, ``tms`` and
``tdi`` have no effect.

12 Collisions and resets
========================

The following table gives the outcome, or states that the order is free, for every
case in which requests meet on one address or resource. "Bank order" is the order
in which requests leave the checked-request port of their bank.

.. list-table::
   :header-rows: 1
   :widths: 5 35 60

   * - No.
     - Case
     - Outcome
   * - 1
     - Two lanes offer requests to the same granule, or to one tag word, in the
       same cycle.
     - Both go to the same bank, which takes them one at a time. The order is free
       and is the bank order. The tag word and every tracker entry end as if the
       requests had been performed in that order. A waiting lane is served before
       any other lane is served twice.
   * - 2
     - Two requests from one request port to the same bank
     - They leave in the order in which they were accepted.
   * - 3
     - Requests from one request port to different banks
     - The order between checked-request ports is free.
   * - 4
     - A STORE and then a CLOAD to the same granule, in bank order
     - The CLOAD reads the word after the STORE has written it and returns the
       STORE's bit, unless a later STORE clears it.
   * - 5
     - A CLOAD and then a STORE to the same granule, in bank order, with the
       response for the CLOAD accepted after the STORE has left
     - If the STORE writes the granule without a store-tag flag, ``rsp_tag`` is 0.
       If it writes it with the flag, ``rsp_tag`` is the bit that the CLOAD read.
       A STORE outside the window or with the window closed clears in the same
       way.
   * - 6
     - A STORE of several granules under CLOADs of each granule of the line, with
       mixed store-tag flags
     - Only entries of granules written without a flag are cleared. Granules that
       the STORE does not write keep their entries and their word bits.
   * - 7
     - Two STOREs back to back to one tag word in one bank
     - The second reads the word after the first has written it, so both take
       effect in bank order. Each in-window STORE holds the bank's word macro for
       two cycles.
   * - 8
     - A STORE to the same line in the same cycle as a response lookup
     - Section 7. Clears at or before the accepting edge n are included, clears at
       n + 1 and n + 2 may or may not be.
   * - 9
     - A response whose ID matches no entry, including a CLOAD outside the window,
       a CLOAD poisoned at any stage, a CLOAD whose response has already been
       accepted, or a CLOAD issued before a core reset
     - ``rsp_tag`` is 0, no credit returns, and no entry changes.
   * - 10
     - All credits taken and several lanes want a credit
     - Lanes without a credit stall at stage C. Freed credits go to the lowest
       lane first. Other lanes go on.
   * - 11
     - A credited CLOAD poisoned PARITY at its bank
     - No entry is made and the credit returns when the CLOAD enters its bank's
       output queue.
   * - 12
     - CFG on port 0 and requests on ports 1 to 3 in the same cycle
     - The requests on ports 1 to 3 count as later and are checked under the new
       value.
   * - 13
     - CFG on port 0 with earlier requests in flight on any port
     - The earlier requests are checked under the old values and leave before the
       CFG takes effect. Later requests wait and are checked under the new values.
       Every writeback of a flush (FLUSH, TT_BASE, WINDOW or MBIST) is issued
       before any tag-table request of a later request.
   * - 14
     - CFG on ports 1 to 3, a CFG to an unknown register, or a second write of
       TT_BASE or WINDOW
     - Poisoned FORMAT with no effect and no flush. Its order against other
       completions is free.
   * - 15
     - A CLOAD entry still open when the window moves, which can happen only
       across MBIST because MBIST keeps the tracker, then a plain STORE to its
       granule outside the new window
     - The STORE clears the entry, because every unpoisoned STORE runs the
       clearing compare.
   * - 16
     - ERR_CLEAR and parity errors of other requests
     - Errors of requests accepted before the ERR_CLEAR are cleared. An error of a
       later request sets ``err_parity`` again.
   * - 17
     - FLUSH with a set whose directory has a parity error
     - That set is neither written back nor invalidated and stays poisoned. Every
       other dirty word is written back and every other line invalidated.
   * - 18
     - A writeback and a fill of one tag word
     - The writeback is issued first. The scheduler keeps read-after-write order on
       the tag-table port, so the fill returns the written word.
   * - 19
     - Fills of different banks outstanding at once
     - Requests and responses may be in any order between banks.
   * - 20
     - A request to a bank waiting for its fill
     - It waits. A request at stage X behind a fill reads the directory again
       after the fill has written it.
   * - 21
     - A LOAD, CLOAD or STORE to the tag table while the window is open
     - Poisoned TAGS. With the window closed it is an ordinary request.
   * - 22
     - An access that crosses a 64-byte line, or a CLOAD that is not 16 bytes and
       aligned
     - Poisoned FORMAT
   * - 23
     - MBIST started during traffic
     - ``reqN_ready`` falls. Every request already accepted completes normally,
       and the cache is flushed, skipping sets with a parity error. March C-
       runs, the directories are cleared, done and the fail bits are set, and the
       block returns to traffic with the window closed, TT_BASE unwritten and no
       poisoned set. ``rsp_ready`` and ``tt_rsp_ready`` stay 1, and the tracker
       keeps its entries and credits.
   * - 24
     - A core reset during traffic
     - Section 11. Requests in flight are lost without a completion, and the
       tracker, directories, configuration, poisoned sets and ``err_parity`` are
       reset.
   * - 25
     - A request accepted in the first cycle after the ready outputs rise again
       after a core reset
     - It is checked with the window closed. A LOAD passes, a CLOAD returns tag 0
       with no credit, a STORE without a store-tag flag passes, a STORE with one
       is poisoned TAGS, and a CFG to TT_BASE or WINDOW is accepted.
   * - 26
     - A fill response that was outstanding across a core reset
     - Accepted and dropped, by its epoch bit
   * - 27
     - A core reset during MBIST
     - MBIST is aborted. Done reads 0. A start level still held at 1 does not start
       MBIST again until it falls and rises.
   * - 28
     - A TAP reset during traffic
     - No port of the core changes. The TAP enters Test-Logic-Reset and the IR
       holds IDCODE.
   * - 29
     - A TAP reset during MBIST
     - If the core has already seen the start, the run completes and the block
       returns to traffic, but done is not held and the result is lost. If not,
       MBIST does not start.
   * - 30
     - A JTAG access from the first ``tck`` edge after ``trst_n`` is released
     - It is followed from that edge. A data-register scan without an
       instruction scan reads the IDCODE.
