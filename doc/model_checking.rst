===============================
Tag-cache protocol model checks
===============================

1 Models
========

The tag-cache protocol is checked with two Murphi models in ``model/murphi/``,
run by the explicit-state checker rumur. The message model
(``cbc_messages.m``) covers the exchange between one bank and the scheduler,
one transfer per rule. The pipeline model (``cbc_pipeline.m``) covers one
bank's X queue, T and W stages, its miss handling and the tracker, one clock
edge per rule, at the edges at which ``cbc_bank``, ``cbc_tracker`` and
``cbc_tt_port`` act (Section 4). Both check the integrity rule: no tag is 1 in
the cache, the tag table or a CLOAD response unless the last write to that
granule was a tagged capability store.

The models contain the parts listed below.

================  ============================================================
Model             Contents
================  ============================================================
cbc_messages.m    One bank with one cache slot, its tracker entries, the
                  tag-table port (fills, posted writebacks, epoch in
                  tt_req_id), the checked-request port, the response port,
                  the scheduler with its tag table and data memory, core
                  reset and the software that rebuilds the table and reopens
                  the window
cbc_pipeline.m    One bank with its two-slot X queue, stages T and W, the
                  update registers behind T, a directory of one set and two
                  ways, word macro, dirty and LRU flip-flops, miss
                  sequencer, the fill response register of the tag-table
                  port, tracker entries, credit pool, the two-stage response
                  lookup and a tag table behind the tag-table port
================  ============================================================

In the message model the scheduler keeps read-after-write and
write-after-write order per address on both ports, and nothing else. A later
store may run before an earlier load of the same address, and a writeback may
pass an older fill of its word. A message that a state does not expect stops
the check with an error.

In the pipeline model every rule is one clock edge. Its parameters are the
inputs of that edge: a new request (CLOAD, plain STORE or tagged STORE of a
line and granule), a response ID, and either a fill response at the pins or a
parity error on the lookup decided at that edge. The two never meet, because
a lookup is decided only while no miss is served. The parity input is free at
every lookup, which covers the sticky poisoning of a set as a special case.

Each model keeps reference state beside the design, which the design never
reads: the tag of the last store to each granule, and for each CLOAD whether
a later clearing store has passed it. A CLOAD response is checked against
this reference, since the scheduler may run the load at any time between its
checked request and its response. In the pipeline model the reference of a
load is taken as held after the edge at which its response is accepted, so
every clear of a STORE that entered the output queue at or before that edge must
be in the tag, as the interface requires.

2 Checks
========

The properties below are checked in every reachable state or on every
transfer.

=========  ===================================================================
Class      Property
=========  ===================================================================
Ownership  At most one fill per bank in the current epoch, and none without
           a miss waiting for it. No writeback of a line is queued behind a
           fill of the same line. A line is held in one way only, and no
           fill is requested for a line already in the set.
Data       Every tag 1 in the cache slot, a valid way, a written tag word,
           a writeback, a fill and the tag table is justified by a tagged
           store. A CLOAD response has tag 0 when its data may come from an
           untagged store.
Order      A fill returns the word of the last writeback of that word. A
           CLOAD keeps tag 1 only if no clearing store to its granule passed
           the bank after it.
Credits    Free credits, credited CLOADs in the X queue, a credited CLOAD
           in T (entry or credit return pending) and valid entries add up
           to TRACKER_DEPTH at every edge. A response to a CLOAD that took
           an entry finds it.
Progress   No state is stuck (stuttering deadlock check), and from every
           state a state with an empty X queue can be reached (rumur
           liveness). From there the bank, the tracker and the response
           port drain at edges without requests, so the bank goes idle and
           every load is answered.
=========  ===================================================================

3 Sizes and results
===================

The sizes are the smallest at which two requests meet on one granule. The
message model has two tag words that share one cache slot, so that every miss
evicts. The pipeline model runs in two configurations. The first has three
lines of one granule in one set of two ways, so that a third line evicts a
dirty one. The second has two lines of two granules, so that two stores meet
in one tag word. One bank is enough, because only the bank that owns a
granule can send a store that clears it. The X queue has the two slots of
the RTL.

The sizes of each run are listed below.

==================  =====  ========  =====  ===============  ===================
Run                 Lines  Granules  Ways   Tracker entries  Other
==================  =====  ========  =====  ===============  ===================
messages            2      1         1      2                up to 2 resets,
                                                             queues of 2 to 3
pipeline_evict      3      1         2      2                2 response IDs,
                                                             X queue of 2
pipeline_granules   2      2         2      2                2 response IDs,
                                                             X queue of 2
==================  =====  ========  =====  ===============  ===================

The results below were taken with ``model/run_models.sh`` (rumur 2025.02.02,
``--threads 4 --pack-state off``, verifier compiled with ``cc -O2 -mcx16``).
``model/run_models.sh --no-variants`` runs the first three lines only. Every
run reported ``No error found`` and reached every cover point.

==================  ==========  ===========  ========
Run                 States      Rules fired  Time (s)
==================  ==========  ===========  ========
messages            1,973,478   8,848,276    33
pipeline_evict      1,195,463   11,108,909   146
pipeline_granules   957,300     14,436,378   142
==================  ==========  ===========  ========

Most of the pipeline time is spent on the liveness property, which rumur
proves on one thread after the search has finished. The whole script,
variants included, took 7 minutes 19 seconds.

The response IDs form a scalarset, and the LRU bit is left undefined until
both ways are valid, because it is written by the fill that makes them so.
The tag-table word of a dirty line is left undefined until its writeback.
These hold the state count down without removing any behaviour.

The cover points of the two models include a stale fill dropped, a fill
queued behind a writeback of its word, a store run before an older load of
its word, a reset with a fill outstanding, two resets, a clear and a word bit
for one entry in one cycle, a request held at X behind a store, a
parity-poisoned CLOAD and a directory read again after a fill.

4 Timing of the bank and tracker
================================

The pipeline model follows the RTL edge by edge. Edges are numbered as in the
pipeline of the specification, with the request taken into the X queue at
edge 4 and into the output queue (T) at edge 5. Every tracker update lands one
edge after the edge that the specification names for it, and the response
lookup reads one edge later as well, so the port behaviour of the interface is
unchanged.

The normal flow of one request is given below.

=====  =======================================================================
Edge   Action
=====  =======================================================================
4      The request enters the X queue, which accepts whenever it has a free
       slot, so ``x_ready`` comes from the queue count alone. The directory
       macro registers the set of the head that X will hold after the edge.
       This is the arriving request when the queue is empty or the head
       leaves, and the second slot when the head leaves a full queue.
5      With a hit in the directory data, the request enters the output
       queue (T) and the word macro registers the word address.
       The update registers load the hit, the way, the CLOAD's allocation,
       the STORE's clear and a parity poison.
6      A STORE writes the merged word. The dirty bit of its way is set and
       LRU is set to the other way. A CLOAD's tracker entry is created with
       tag 1 and its word bit is registered. A STORE's clear (line address
       and the mask of granules written without a store-tag flag) is applied
       to every matching entry. A parity-poisoned CLOAD returns its credit
       and takes no entry.
7      The CLOAD's word bit is ANDed into its entry. A clear at the same
       edge applies as well, and since both can only clear the bit, the
       clear wins. After an unpoisoned STORE at edge 5, the next request of
       the bank can be loaded into T at this edge at the earliest.
=====  =======================================================================

A request leaves X only at an edge at which the word macro is free, which
holds for every request, LOADs and poisoned ones included. A decision at edge
6 takes LRU and the poisoned-set bit from the update registers, because the
flip-flops are written only at that edge. The dirty bit has no such bypass.
It is never read at edge 6, because the only request that sets it is a STORE,
which holds the word macro for that edge. The model reads the flip-flop
without a bypass, so this is checked as well. While the head waits, the directory is read again for it at
every edge except while a miss is served.

A response accepted at edge n is handled in the steps below.

=====  =======================================================================
Edge   Action
=====  =======================================================================
n      The response is accepted (``rsp_valid`` and ``rsp_ready``).
n+1    The ID is compared with the entries valid after edge n. An entry
       that matches is left out of every later compare.
n+2    The tag of the matching entry as held after edge n+1 is registered
       on ``rsp_tag``, with ``rsp_tag_valid`` and ``rsp_tag_id``, for one
       cycle. The entry is freed and its credit returned.
=====  =======================================================================

A clear of a STORE loaded into T at edge n is applied at edge n+1, so it is
included in the tag. A word bit lands at edge T+2 and a response can be
accepted at edge T+1 at the earliest, so the bit is always included too. A
response that finds no entry returns tag 0 and no credit. The ID of a
parity-poisoned CLOAD stays in use until the scheduler answers it.

A miss is handled in the steps below. It is found at edge m in place of the
load into T, under the same free-macro rule. The victim is the invalid way
(way 0 first), else the LRU way.

=========  ===================================================================
Edge       Action
=========  ===================================================================
m          Dirty victim: its word is read. Clean victim: nothing.
m+1        Dirty victim: the word is captured and the dirty bit is cleared.
           Clean victim: the fill request is taken by the tag-table port.
m+2        Dirty victim: the writeback is taken by the tag-table port.
m+3        Dirty victim: the fill request is taken.
p          The fill response is accepted at the pins into the tag-table
           port's register (p is at least one edge after the request is
           taken).
p+1        The bank takes the fill response.
p+2        Word and directory are written, the dirty bit is cleared and LRU
           is set to the other way. The directory is not read at this edge.
p+3        The waiting request reads the directory again.
p+4        The request hits and is loaded into T.
=========  ===================================================================

The tag-table port registers its requests, so a request taken at edge e is
offered on ``tt_req`` from edge e+1. The model takes every transfer at its
first edge.

5 Decisions
===========

The models needed the decisions below, which the specification did not fix.
Each is to be written into the specification.

1.  A request leaves X only at an edge at which the word macro is neither
    written by a store nor by a fill. This holds for every request, LOADs
    and poisoned requests included.
2.  The directory is read again at every edge while a request waits at X,
    except while a miss is served. The edge that writes the directory for a
    fill is therefore never a read, and the request leaves X four edges
    after the fill response is accepted at the pins.
3.  The word of a dirty victim is captured one edge after the miss, its
    writeback is taken one edge later and the fill request one edge after
    that. The dirty bit is cleared when the word is captured. The victim
    stays valid in the directory until the fill overwrites it.
4.  Dirty, LRU and poisoned-set bits change one edge after the request is
    loaded into T, and a decision at that edge takes LRU and poison from the
    update registers. A fill clears the dirty bit of its way and moves LRU
    to the other way at the edge at which it writes.
5.  A tracker entry is created with tag 1 one edge after T and ANDed with
    the word bit one edge later. A clear is applied one edge after the T of
    its STORE. A clear and a word bit at one edge both apply.
6.  The response lookup compares the ID one edge after acceptance and reads
    the tag as held after that edge. The matched entry is left out of every
    later compare, and is freed with its credit two edges after acceptance.
7.  A fill response is accepted in every state out of reset. The request
    that missed is replayed only when the checked-request output has room,
    so tt_rsp_ready never depends on chk_ready.
8.  A core reset ends any miss in progress. The bank forgets the fill and
    its waiting request, and drops the response by its epoch.
9.  A fill response of the current epoch that arrives with no fill
    outstanding is a fault of the scheduler. The testbench treats it as an
    error.
10. The scheduler must answer a fill before the second core reset after it
    was requested. The epoch is one bit wide, so a fill held across two
    resets would be taken as current.
11. After a core reset, software must not rebuild the tag table or write
    WINDOW until the scheduler has run every writeback and every store that
    the block sent before the reset. A writeback that lands after the
    rebuild restores the tag of a store made while the window was closed.

Decisions 10 and 11 were found as counterexamples against the specification
as written (variants late fill and early rebuild in Section 7). They belong
in the integration notes as requirements on the scheduler and on software.

The RTL timing of Section 4 gave no counterexample. The message model has no
clock and was not changed. A fill response that a core reset clears from the
tag-table port's register is the same, for the bank, as a response to a miss
that the reset has ended, and ``rsp_ready`` and ``tt_rsp_ready`` rising two
edges after the last bank has cleared its directory only lengthen the reset.

6 Left out
==========

The models leave out the parts below. None of them holds tag state beyond
what is modelled, but each is a place where the RTL can still go wrong.

*   Plain LOADs and configuration packets, including the CFG ordering rule
    and the WINDOW change with a CLOAD in flight. The message model closes
    the window only by a reset.
*   The lanes, the crossbar and more than one bank. A lane's stage C is
    merged with X, so a CLOAD takes its credit when it enters the X queue.
    The tracker's choice of a free entry for several banks in one cycle is
    not modelled, and entries are indexed by response ID.
*   More than one set, so the bypass of LRU and poison is always taken and
    the case of an update to another set is not exercised.
*   Back-pressure on chk_ready and tt_req_ready in the pipeline model. Every
    transfer there is accepted at its first edge, so the output queue of the
    bank never fills.
*   The sticky poisoned set and err_parity, which are covered by a free
    parity input at every lookup, and directory parity encoding itself.
*   FLUSH, the init walker, MBIST and the TAP.
*   Core reset in the pipeline model. It is covered by the message model,
    which has no clock, so the port opening two edges after the directory
    clear is not checked by either model.
*   Stores that write several granules. The pipeline model writes one
    granule per store, and the message model has one granule per word.
*   Tracker depths above two, IDs above two, and tag words of more than
    two granules.
*   Responses other than the one answer to each CLOAD. Neither model sends
    a response for an ID that is not in flight, so a response one edge behind
    the answer with the same ID, which must find no entry, is not checked.

7 Broken variants
=================

Each check was seen to fail on a broken variant. A variant is selected by
setting one of the BUG constants at the head of a model to true. The script
does this in a copy under ``build/model/`` and requires the run to stop with
the listed error, so a check that stops firing fails the script. The results
are listed below.

====  =========================  ============  ==============================================
No.   Variant (constant)         Class         First error reported
====  =========================  ============  ==============================================
V1    BUG_STALE_FILL             Ownership     fill response with no fill outstanding
V2    BUG_NO_RAW                 Order         fill returned a word older than its last
                                               writeback
V3    BUG_NO_DIRTY (messages)    Data          invariant table tag set only by a tagged store
V4    BUG_NO_CLEAR               Order         CLOAD kept tag 1 after a later clearing store
V5    BUG_NO_MISS_STALL          Ownership     invariant one fill outstanding per bank
V6    BUG_RESET_KEEPS_WINDOW     Data          invariant table tag set only by a tagged store
V7    BUG_LATE_STALE_FILL        Ownership     invariant one fill outstanding per bank
V8    BUG_EARLY_REBUILD          Data          invariant table tag set only by a tagged store
V9    BUG_RESET_KEEPS_MISS       Progress      deadlock
V10   BUG_LATE_BIT_WINS          Data          CLOAD response with tag 1 for data that a later
                                               store wrote
V11   BUG_NO_STORE_HOLD          Data          CLOAD response with tag 1 for data that a later
                                               store wrote
V12   BUG_NO_STORE_HOLD, two     Data          tag word written with a tag that no tagged
      granules                                 store set
V13   BUG_NO_DIRTY (pipeline)    Data          invariant table tag set only by a tagged store
V14   BUG_POISON_KEEPS_CREDIT    Credits       invariant credits conserved
V15   BUG_OLD_DIR_DATA           Ownership     fill requested for a line already in the set
V16   BUG_NO_REREAD              Progress      deadlock
V17   BUG_EARLY_TAG_READ         Order         CLOAD response with tag 1 for data that a later
                                               store wrote
====  =========================  ============  ==============================================

V17 reads the tag at the ID compare, one edge early, so a clear of a STORE
loaded into T at the accepting edge is lost. In V10 the bit of a CLOAD at edge
5 arrives at edge 7 together with the clear of a STORE loaded at edge 6, and
is let win.

Each variant failed within two seconds, with traces of 2 to 24 steps. The
traces are in ``build/model/NAME.log``. The traces come from a search on four
threads and are not always the shortest.

8 Testbench scenarios
=====================

Each counterexample is a scenario that the testbench must replay against the
RTL. The scenarios and their expected outcomes are listed below.

====  ==========================================================  ===============================================
No.   Scenario                                                    Expected outcome
====  ==========================================================  ===============================================
1     CLOAD misses, core reset while its fill is outstanding,     Response dropped, no macro write, bank takes
      fill response of the old epoch after the release (V1, V9)   new requests after the directory clear
2     Clearing store to a dirty word, eviction by a miss, miss    Fill returns the written-back word, CLOAD tag 0
      on that word again while the writeback is queued (V2)
3     Clearing store to a clean line, eviction by two misses to   Writeback of 0 is sent, refill and CLOAD return
      the set, CLOAD of the granule (V3, V13)                     tag 0
4     CLOAD of a tagged granule, clearing store to it, scheduler  Tag 0 in both orders
      completes the load after the store, and again before (V4)
5     Two misses to one bank on consecutive cycles (V5)           One fill on tt_req at a time, second request
                                                                  waits at X
6     Tagged store written back, refilled, cleared by a store,    Every CLOAD until WINDOW and TT_BASE are
      core reset, CLOAD in the first cycle after the ports        written returns tag 0
      reopen (V6)
7     Fill outstanding, two core resets before the scheduler      Outside the contract (decision 10). The
      answers (V7)                                                testbench scheduler must not do this
8     Tagged store evicted with a writeback still queued, core    Outside the contract (decision 11). The
      reset, plain store outside the window, rebuild and window   testbench must hold the rebuild until the
      write (V8)                                                  writeback has run
9     CLOAD hit at edge 5, clearing store to the same granule     Tag 0 on the response
      loaded into T at edge 6, response accepted at edge 7 and
      again later (V10)
10    Clearing store at edge 5 followed by a CLOAD of the same    CLOAD loaded into T at edge 7 and reads the
      granule waiting at X (V11)                                  cleared word, tag 0
11    Clearing store to granule 1 and a store to granule 0 of     Store to granule 0 loaded at edge 7, granule 1
      the same tag word on consecutive cycles (V12)               stays 0 in the word
12    Parity error on TRACKER_DEPTH CLOADs, then more CLOADs      Each poisoned CLOAD returns its credit one edge
      (V14)                                                       after it leaves X, no lane stalls, responses
                                                                  return tag 0
13    Miss with a clean and with a dirty victim (V15, V16)        Exactly one fill per miss, the writeback ahead
                                                                  of the fill, the request loaded into T four
                                                                  edges after the fill response is accepted at
                                                                  the pins
14    CLOAD of a tagged granule, clearing store to the granule    Tag 0 on the response
      whose completion is offered on chk in the cycle after the
      CLOAD's response is accepted (V17)
====  ==========================================================  ===============================================
