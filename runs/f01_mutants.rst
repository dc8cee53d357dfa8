===================================
f01 Mutants and coverage of the RTL
===================================

1 Run
=====

``signoff run signoff/dundeen_cbc.toml --only mutants,coverage`` on the RTL of
commit 100d08c (TRACKER_DEPTH 16), with the first bench of ten runs. Coverage
passed at once. The mutant check failed in its general draw:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 425 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           note: survivor 4 (all): rtl/cbc_xbar.sv:59: 'x_valid[bank] & x_ready[bank]' inverted ...
           note: survivor 16 (all): rtl/cbc_bank.sv:223: 'lru_index == 7'(16 * group + entry)' stuck at 0 ...
           note: survivor 29 (all): rtl/cbc_lane.sv:59: 'left[i] ^ right[i]' stuck at 0 ...

2 Diagnosis
===========

The survivors fell into four groups, none of them a design fault. The bench did
not check the round-robin order between lanes, did not predict the victim way of
a miss (so a wrong LRU bit only changed which line was written back), injected
parity errors in one set only, and reached the upper bits of the bounds compare
on too few lanes.

3 Fix
=====

The bench gained a two-way tag-cache model that predicts each eviction and checks
every writeback's address and data, sweeps over all 128 sets of every bank for
victims and for parity errors, a bounds sweep over every address bit on every
lane, a tag-table sweep with two table bases, and a rotation check for lanes
that flood one bank. The design was not changed.

4 Result
========

The table gives the figures of the mutant draw before and after, on the same
draw.

=========== ========== ==========
Draw        Before     After
=========== ========== ==========
all         23 of 30   29 of 30
control     15 of 20   20 of 20
=========== ========== ==========

Coverage after the change was 98.9% of lines and 95.1% of branches. The one
survivor left (17) removes the dirty-bit clock enable of one group of sets when
no LRU or poison write shares the cycle. Every write that it loses clears the
dirty bit of a way that is already invalid, and every read of a dirty bit also
requires the way to be valid, so it cannot be seen at the ports. Gate-level
simulation was not run.

5 After the timing changes
==========================

The timing changes of commit 0eba1c4 rewrote the tag-table port's load term, and
the same draw then caught 28 of 30: a new survivor (10) held ``~tt_req_valid`` at
0, so a tag-table request loaded only while ``tt_req_ready`` was already high. The
scheduler model never raised ready in answer to valid, so the request always went
out in the end. The back-pressure run gained a phase in which every ready follows
its valid and the block must then drain, and the mutant fails it ("block did not
drain within 30000 cycles"). On commit 59cffcf, in a clean clone through
``.ci/run``, the draw catches 29 of 30 and 20 of 20, with survivor 17 as above,
and coverage stays at 98.9% of lines and 95.1% of branches.
