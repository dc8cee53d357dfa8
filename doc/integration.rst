=============================
Dundeen-CBC integration notes
=============================

1 Scheduler contract
====================

Dundeen-CBC sits between the front end of one DDR5 channel and that channel's
scheduler. Its own ordering is safe only if the scheduler and the front end keep
the rules below. The ports and the outcome of each collision are specified in the
interface document (*Dundeen-CBC interface*).

1.1 Order
---------

The scheduler keeps read-after-write order for each address on each checked-request
port and on the tag-table port. A read that is received after a write to the same
address returns the written data. It need not keep write-after-read order, and may
complete a load after a later write to the same address. The tracker exists for
that case. No order is assumed between different checked-request ports, nor
between a checked-request port and the tag-table port.

A completion with ``chkN_poison`` set must not be performed. It is returned to the
requester as an error with its cause.

1.2 IDs and responses
---------------------

Request IDs are unique among the requests in flight on all four request ports. An
ID may be used again once its completion has been performed and, for a CLOAD, its
response has been sent. The scheduler sends the ID of every unpoisoned CLOAD on the
response port exactly once, after the CLOAD's completion has transferred on its
checked-request port. A CLOAD whose ID is never returned keeps its tracker credit
until the next core reset, and the lanes stall once all credits are held. IDs of
other requests may be sent too, and they return tag 0. The tag result on
``rsp_tag_valid`` has no ready and must be taken in the cycle in which it appears.

1.3 Tag-table port
------------------

Every fill is answered once on ``tt_rsp`` with its own ``tt_req_id``. Writebacks are
posted. A bank whose fill is not answered, or whose writeback is not accepted,
stalls, and so does a FLUSH or MBIST that waits for it. The scheduler may hold
``chkN_ready`` and ``tt_req_ready`` low for as long as it needs.

1.4 Reset of the block alone
----------------------------

A core reset of Dundeen-CBC alone does not reset the scheduler or the front end.
Completions that the scheduler took before the reset are valid and are performed.
Offers that it had not taken are withdrawn without a transfer and must be
forgotten. Fills that were outstanding may still be answered, and the block drops
them by their epoch bit. The epoch is one bit, so a fill must be answered before
the second core reset after it was requested; a fill held across two resets would
be taken as current. Responses for CLOADs issued before the reset return tag 0.
Requests that the block had accepted but not completed are lost, and the front end
must treat them as failed. A TAP reset changes nothing on these ports.

2 Rebuilding the tag table
==========================

A core reset loses the dirty tag words of the cache, so the tag table in memory may
still hold a tag for a granule that has since been overwritten. The block therefore
comes out of reset with the tagged window closed. While it is closed, every CLOAD
returns tag 0, every STORE with a store-tag flag is poisoned, and the tag table is
ordinary memory that ordinary requests may read and write.

System software reopens the window in these steps:

1. Wait for ``reqN_ready`` to rise after the reset, and for the scheduler to have
   performed every writeback and store that the block sent before the reset. A
   writeback that lands after the rebuild would restore the tag of a granule that
   a store cleared while the window was closed.
2. Rebuild the tag table with ordinary STOREs, so that no granule holds a tag that
   software cannot vouch for.
3. Make sure that those writes have reached memory. The block orders a CFG only
   against requests leaving the block, and the scheduler keeps no order between a
   checked-request port and the tag-table port, so a fill could otherwise read a
   word before its rebuild.
4. Write TT_BASE and WINDOW once each, in either order. The window opens when both
   have been written.

Each of the two registers is accepted once until the next core reset or the end of
MBIST, and a further write is poisoned FORMAT. Moving the window therefore takes a
core reset or an MBIST run followed by a rebuild.

MBIST ends in the same state with the window closed. Its flush writes back every
dirty word except those of sets with a parity error, so if ``err_parity`` was 0 the
table is complete and software only needs steps 3 and 4. If a parity error was
seen, the lost words cannot be located, and the table is rebuilt as after a core
reset.

3 Pin plan
==========

The pins are placed by data flow. The request ports face the front end across the
die, the scheduler is adjacent to the south edge, and the clock arrives at the end
of the controller's clock spine. The groups are given in the following table, with
x measured from the west edge of the block.

=========== ================================ ====== ==========================================
Edge        Group                            Pins   Position
=========== ================================ ====== ==========================================
North       req0 with req0_ready             204    First quarter from the west, x 0 to 45 um
North       req1 with req1_ready             204    Second quarter, x 45 to 90 um
North       req2 with req2_ready             204    Third quarter, x 90 to 135 um
North       req3 with req3_ready             204    Fourth quarter, x 135 to 180 um
South       chk0 to chk3, 75 pins each       300    Each under the column of its bank
South       tt_req and tt_rsp                191    Centre, between banks 1 and 2
South       rsp, rsp_tag and err_parity      21     Centre, beside the tag-table group
South       clk, rst_n                       2      Within 10 um of the southeast corner
East        tck, tms, tdi, trst_n, tdo       5      Northern part, near the TAP
East        test_mode, scan_en, scan_in,     18     Along the rest of the edge
            scan_out
=========== ================================ ====== ==========================================

The north and south pins are placed on M5 and the east pins on M4. A quarter of the
north edge is 45 um wide and holds about 937 M5 tracks at the 48 nm pitch, which
gives a request port one pin every four or five tracks. The south edge holds 514
pins on the same 3,750 tracks. Each bank's 75 pins need 3.6 um at the minimum pitch
and are spread under its 16.72 um column.

4 Bump map
==========

The block uses the bumps of the chip's bump map that lie over it. The rule and its
derivation are given in the specification (*Dundeen-CBC specification*, Section
14.2). The outline from the trial synthesis is a die of 209.57 x 124.20 um, with
its centre at (104.79, 62.10) um, and the bumps over it are those of the following
table, each a 16 um square pad, with the pad extent given in um. Rows 75 um above
and below the centre and columns 125 um either side of it fall outside the die.

====== ======== ======== ====== ================ ================
Bump   x (um)   y (um)   Net    Pad x            Pad y
====== ======== ======== ====== ================ ================
1      29.79    37.10    VSS    21.79 to 37.79   29.10 to 45.10
2      79.79    37.10    VDD    71.79 to 87.79   29.10 to 45.10
3      129.79   37.10    VSS    121.79 to 137.79 29.10 to 45.10
4      179.79   37.10    VDD    171.79 to 187.79 29.10 to 45.10
5      29.79    87.10    VDD    21.79 to 37.79   79.10 to 95.10
6      79.79    87.10    VSS    71.79 to 87.79   79.10 to 95.10
7      129.79   87.10    VDD    121.79 to 137.79 79.10 to 95.10
8      179.79   87.10    VSS    171.79 to 187.79 79.10 to 95.10
====== ======== ======== ====== ================ ================

Each bump feeds the M9 straps of its net under the part of its pad over the die.
The feed points are listed by ``make power-sources`` (``scripts/bump_sources.py``)
from the power grid and stand in the sign-off configuration. The outline follows
synthesis until the RTL is frozen, and the table and the feed points are then made
again by the same rule.
