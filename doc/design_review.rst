=========================
Dundeen-CBC design review
=========================

1 Review of the plan
====================

The plan was reviewed before design work began, against the requirements alone.
Each finding below is a failing case that was worked through the plan step by step,
and the plan was changed as stated. A finding is high when it breaks the integrity
rule, loses a tag or deadlocks the block, medium when it breaks a stated target or
leaves a check without effect, and low when it blocks an implementation step. The
last column names the testbench run or the check that covers the finding.

The findings on ordinary operation are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A store hit wrote only the word macro and never marked the line dirty. A
       clean line whose tag had been cleared was evicted without writeback, and a
       refill brought tag 1 back under plain data. A directory write for the dirty
       bit would have been overwritten by the next request's stale row.
     - high
     - Dirty and LRU bits are flip-flops. The directory is written only by fills
       and the walkers, and a request at X behind a fill reads it again.
     - ``test=tracker`` (clearing store to a clean line, eviction by two misses,
       writeback checked, CLOAD after refill returns 0), ``make model``
   * - O2
     - With the word read at edge 6 and the write at edge 7, the next request's
       read fell on the write edge, or a tag-setting store merged into a word read
       before an earlier clear had been written.
     - high
     - Word read at edge 5, write at edge 6, next word access at edge 7 at the
       earliest.
     - ``test=ordering`` (back-to-back clearing and tag-setting stores to one
       word), ``make model``
   * - O3
     - A CLOAD's entry took its bit only when the word read returned, after a
       clear from the bank's next store had already passed, so the load returned
       tag 1 for data that the store had written.
     - high
     - The entry is created with its bit set and clears act at once. The word bit
       is ANDed in later, so a clear wins.
     - ``test=ordering`` (CLOAD, then a clearing store on the next cycle, load
       completed after the store), ``make model``
   * - O4
     - A workload of CLOADs alone cannot reach four per cycle, since 32 credits
       and one response per cycle allow at most one. The virus reaches two stores
       per cycle, not four.
     - medium
     - The throughput phase sends one CLOAD and three LOADs per cycle to four
       banks. The virus store rate is reported with the IR result.
     - ``test=workload`` (``checked_per_cycle`` of 4.0 and the virus store rate)
   * - O5
     - A store over several granules was compared only on its first granule, so a
       CLOAD of granule 2 under a 64-byte store kept tag 1. A tag-setting store
       that also clears other granules was not treated as a clearing write.
     - medium
     - The compare uses the line address with the mask of granules written
       without a store-tag flag.
     - ``test=ordering`` (64-byte store under a CLOAD of each granule, mixed
       flags), ``test=random``

The findings on limits, errors and mode changes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A core reset dropped the dirty tag words, and a refill after it returned
       tag 1 for a granule that a store had cleared. Keeping a parity set
       poisoned only until a reset had the same gap.
     - high
     - The window closes at a core reset. CLOADs return tag 0 and tag-setting
       stores are poisoned until TT_BASE and WINDOW are written again.
     - ``test=reset`` (reset after clearing stores, CLOAD in the first cycle after
       the ports reopen returns 0)
   * - L2
     - A fill queued across a core reset answered a new fill of the same bank with
       another line's word. Responses of old CLOADs returned credits that were
       never taken, allowing 52 loads against 32 entries. A request was accepted at
       the edge at which the port register took its reset.
     - high
     - Epoch bit in the tag-table ID, with stale fills dropped. A credit returns
       only when a response finds its entry. Ready outputs fall with the reset,
       as amended by R5.
     - ``test=reset`` (reset with a fill and 20 CLOADs outstanding, stale
       responses after release, valid held through the reset), ``test=tracker``
   * - L3
     - A WINDOW write took effect with a CLOAD in flight. A plain store to that
       granule, now outside the window, did not clear the entry, and the load
       returned tag 1 with the store's data.
     - high
     - Every unpoisoned STORE runs the clearing compare, inside the window or not.
     - ``test=config`` (window moved across MBIST with a CLOAD open, late
       response)
   * - L4
     - Holding ``scan_en`` at 1 in shift mode stops the rising edge of every ASAP7
       clock gate in the timer. Shift hold was never repaired and the ``scan_en``
       net was timed in no mode.
     - medium
     - The shift constraints hold only ``test_mode``. ``scan_en`` stays free with
       its 25% budget.
     - Sign-off timing of the shift mode after hold repair,
       ``scripts/scan_shift.py``
   * - L5
     - A TAP with synchronous reset needs TCK edges, so with ``tck`` parked the
       MBIST start was unknown, or 1 from an all-ones start, and the block ran
       MBIST instead of traffic. A TAP released through a synchronizer lost the
       host's first TMS edges. A start level that survived a core reset started
       MBIST again.
     - medium
     - TAP state, instruction and MBIST control registers are reset
       asynchronously by ``trst_n`` and kept off the chains. MBIST starts only on
       a rise of the start seen after the core's own reset.
     - ``scripts/xcheck_icarus.sh`` with ``tck`` parked, ``test=mbist`` (gate level
       from all ones, JTAG from the first edge after ``trst_n``), ``test=reset``
       (core reset during MBIST)

The findings on budgets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The fakeram Liberty files give each macro 2.85 mW of placeholder clock-pin
       power, and the required estimates were added on top, so the IR check would
       have carried 35.6 mW of macro power instead of 12.8 mW.
     - high
     - Sign-off reads run-time Liberty copies without internal power, made by a
       committed script, and adds the estimates.
     - Sign-off IR run on ``test=workload``, macro power of 12.8 mW in the virus
       window
   * - B2
     - The logic budget of 790 ps left out skew, clock derate and the macro setup.
       A lane-to-bank path across the die has about 680 ps, and a path into a macro
       about 650 ps.
     - medium
     - Budgets derived again, as in Section 15 of the specification.
     - ``signoff run --early`` on the placed design, sign-off timing at SS with
       scan flip-flops and clock gates
   * - B3
     - The clock trunk from the corner was planned on M7, which is vertical in
       ASAP7, so its westward leg could not use it, and M6 was taken by straps over
       banks 2 and 3.
     - low
     - Trunk north on M7 in an east strip, then west on M6 in a channel where the
       straps are cut.
     - ``scripts/check_clock.py`` (insertion at most 350 ps, skew at most 80 ps,
       every sink). The trunk runs north on M7 and west on M6 since run
       r13_clock. The M6 straps leave about 4.7 um between them, where the trunk
       fits with its rule, so no strap is cut (finding C2)
   * - B4
     - With the first bump at (25, 25) um, the east column at x = 175 um overhung
       a 180 um outline by 3 um.
     - low
     - Bump grid centred on the block, feed points only over the die.
     - ``scripts/check_floorplan.py`` (power sources against the bump map)

2 Second review
===============

The amended plan was reviewed again in the same way. The cases found and the fixes
adopted are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A CLOAD poisoned at its bank kept the credit that it took at stage C, and a
       poisoned CLOAD that took an entry could return a set tag. Credits leaked
       until the lanes stalled.
     - high
     - A poisoned CLOAD takes no entry. A credit taken at stage C returns when the
       poisoned CLOAD enters its bank's output queue. Poisoned STOREs stay out of the clearing
       compare. A response that finds no entry returns tag 0 and no credit.
     - ``test=tracker`` (credit count after parity-poisoned CLOADs),
       ``test=errors``
   * - R2
     - Moving WINDOW to another region and back revived the tags of granules that
       had been overwritten, without clearing, while they lay outside it.
     - high
     - TT_BASE and WINDOW are accepted once per core reset or MBIST end. A later
       write is poisoned FORMAT.
     - ``test=config`` (second writes refused, window unchanged)
   * - R3
     - An ordinary STORE to the tag table in memory could write a word with tags
       set, and a later fill brought them into the cache.
     - high
     - Every LOAD, CLOAD or STORE that touches [TT_BASE, TT_BASE + 2^41) while the
       window is open is poisoned TAGS.
     - ``test=errors`` (requests at both ends of the table)
   * - R4
     - A flush after a directory parity error wrote the set's tag word back to an
       address formed from the corrupt tag, overwriting another block's tags.
     - high
     - The flush walker checks parity and neither writes back nor invalidates a
       set with an error. MBIST always ends in the core-reset configuration state
       with the window closed.
     - ``test=errors`` (corrupted directory, then FLUSH), ``test=mbist``
   * - R5
     - The asynchronous assertion of ``rst_n`` reached synchronous-reset
       flip-flops without synchronization, so some could enter reset a cycle
       before others, and a port could accept a transfer in a cycle in which the
       logic behind it was in reset.
     - medium
     - Both edges of ``rst_n`` are synchronized. Every ready output drops with the
       synchronized reset, in the cycle in which the logic behind it is reset. This
       replaces the earlier rule that every ready falls in the cycle in which
       ``rst_n`` is asserted.
     - ``test=reset`` (valid held through the reset, access in the first cycle
       after), ``scripts/xcheck_icarus.sh``
   * - R6
     - An access that crossed a 64-byte line, or a misaligned CLOAD, touched two
       tag words, and only the first was updated or read, so a written granule in
       the second line kept its tag.
     - high
     - The lane poisons with FORMAT every access that crosses a 64-byte line and
       every CLOAD that is not 16 bytes and aligned.
     - ``test=errors`` (line-crossing LOAD, CLOAD and STORE, misaligned CLOAD)

3 Review of the implementation
==============================

The design as signed off by run 8 of the sign-off runs (round 5 of the routed
ECO) was read against the requirement, the plan and the run records. The
findings, their fixes and the runs that show the fixes are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Clock insertion and skew missed their targets after routing (361.7 ps and
       89.6 ps at SS on round 5), although the tree stage's own estimate had met
       them (345.6 ps and 53.6 ps). Routing added 16 ps of insertion and 36 ps of
       skew, because the tree was judged on placement parasitics alone with no
       margin for routing.
     - medium
     - The global routing stage writes its parasitics to a SPEF, and
       ``scripts/check_clock.py`` judges the tree there as well as at the tree
       stage. The tree of Section 13 of the specification met 327.8 ps and
       35.3 ps at global routing, and 327.9 ps and 47.3 ps after detailed
       routing with the flow's extraction.
     - Run r13_clock, ``check_clock.py`` on build/flow2/grt and build/flow2/route
   * - C2
     - The clock structure of the plan was not built. The trunk followed the
       global router on M4 and M5, the tree was the tree builder's clustering,
       the macro clock pins were hung on the finished tree by a cost heuristic
       (272.1 ps to 361.7 ps), and one leaf served two groups 30 um apart.
     - medium
     - ``flow/cts.tcl`` builds the tree from the floorplan: a trunk of two
       BUFx24 on M7 and M6 with twice the width and spacing, two roots, quadrant
       buffers, register taps, leaves of at most 32 registers within 24 um that
       never cross a macro column, and the macro clock pins as sinks balanced
       with every other branch entry. The M6 straps leave room for the trunk, so
       none is cut.
     - Run r13_clock (macros 296.9 ps to 315.6 ps at SS after routing, trunk
       guides on M7 and M6), ``make clock-picture``
   * - C3
     - ``make signoff`` from a clean checkout judged build/flow/final, the routed
       database with Vt swaps alone, which fails (run 1: setup -64.1 ps, hold
       -24.7 ps at FF, 193 slew pins). The database that passed was round 5 of
       ECO rounds run one at a time with make -o, each planned on a sign-off
       run's SPEF, and make results took more than eight hours.
     - high
     - The routed ECO is the stage eco_route of the default chain. Each round
       extracts the database, times every mode at SS and FF, stops when setup at
       SS and hold at both corners are at least 2 ps with no slew or capacitance
       miss, and otherwise plans, edits and routes again. It fails when nothing
       is left to plan or after five rounds of edits. make signoff builds the
       chain, judges its final database and runs the own checks.
     - Run r12_flow, sections 5 and 6
   * - C4
     - The flow read -4.2 ps of setup and +12.7 ps of hold after the tree, and
       -35.6 ps and +15.0 ps at global routing, in func with both corners in one
       session and the SDC read before the parasitics. Sign-off read -64.1 ps and
       -24.7 ps at FF on the routed database, and its hold miss (scan_in[0] to
       u_bank3.out_slot[1][9]_reg/SI) showed in no flow report.
     - medium
     - Every mode is timed at one corner a session, with the parasitics read
       before the SDC, after the tree, after global routing, in each ECO round
       and on the final database. Routed databases are extracted as sign-off
       extracts them (OpenRCX, the kit's rules, sign-off's via resistances), and
       the ECO plans on that extraction.
     - Run r12_flow, section 3: every figure of round 5's final database within
       0.01 ps of sign-off run 8
   * - C5
     - Every routed ECO round rerouted the whole die, 40 to 52 minutes. The
       router's first pass visits every part of the die, and its second does so
       again while a marker is left. Read back, its own database gives 441
       metal-spacing markers on M1 and M2 of an unchanged layout that neither its
       last pass nor sign-off's checker reports, and no small case shows them.
       Vt swaps lost their nets' wires in the incremental global route, and each
       round rerouted every earlier round's buffers.
     - medium
     - Vt swaps are made after the incremental global route and keep their
       wires. A round of Vt swaps alone is not routed, and only the round's own
       new and resized cells are routed again. The cause of the read-back
       markers is not found, so a rerouting round still costs two passes over
       the die. A router crash met while holding untouched nets as special wires
       is kept as a test case. Commit af4f52f routed every net again in each
       round (finding C8), 67 to 81 minutes of the router on this machine,
       and the rounds did not settle; the default is now to route the edited
       nets alone and every net only after DRT-1231. The route stage's
       database, read back and routed again with no edit, stops the router
       with DRT-1231 at the same pin, with or without the access points that it
       keeps; the pins named are all SE or SI pins of SDFHx1, which have an M2
       shape, but a random case of 20,000 cells with such pins routes again
       cleanly. The smallest case that shows it is the chain's own route
       database (tests/cases/router_readback.tcl). This item is open.
     - Run r12_flow, section 4; tests/cases/router_special_nets.tcl,
       router_readback.tcl and router_readback_small.tcl; run r14_clean,
       sections 6 and 10
   * - C6
     - Stages restarted by file dates and a settings file. A checkout or a
       touch of a script redid its stage and all after it, and a database copied
       in with an old date went unnoticed.
     - low
     - Each stage's key file holds its settings, the thread count and the hashes
       of its scripts and input files. It is rewritten only when they differ and
       is the stage's one prerequisite. make -n names the keys that would change.
     - Run r12_flow, section 2
   * - C7
     - The margins at sign-off were +4.0 ps of setup at SS and +3.1 ps of hold
       at FF, so any rerun that moved slack reopened them, and the routed ECO
       stopped on targets that left out sign-off's clock slew bar at TT (run 10
       failed it on one leaf, 62.3 ps against 60 ps).
     - medium
     - Hold is repaired with a 15 ps margin before routing and the routed ECO
       holds 2 ps at both corners on the sign-off's own extraction. The ECO's
       targets include every clock pin over ECO_CLOCK_SLEW_PS at SS, and the
       global routing stage splits every leaf over 50 ps at SS on its own
       routes. On the final database of run r15_tracker sign-off read setup
       +7.14 ps at SS, hold +10.6 ps at FF and a clock slew of 45.25 ps at TT,
       equal to the flow's last round within 0.01 ps. The setup margin is
       still only a few ps above the ECO's 2 ps target.
     - Run 11 of s01_signoff, run r15_tracker section 6, run r13_clock
       sections 6 and 7
   * - C8
     - The first clean ``make signoff`` (commit e4abd29) stopped in round 1 of
       the routed ECO: the detailed router gave ``DRT-1231 Pin
       u_port1.port_data[83]_reg/SE does not have access point`` at 20% of its
       first pass, on a register that the round had not edited and whose access
       points are unchanged by the edits.
     - high
     - The cause inside the router is not known and no small case was made.
       Vt swaps after routing, more access points and ``-no_pin_access`` did
       not help; taking the wire of the named pin's net routed past it, and the
       next such pin was again a scan-enable pin. Each routed round now routes
       every scan-enable net again from its guides and retries the router on
       any pin that it still names (commit b55fd60). Continued on the clean
       build, round 1 passed those pins and stopped once more, in the router's
       third pass, on a scan-in pin; the retry restarted the router from its
       first pass, and the round ended with 403 violations, 76 of whose 184
       nets are scan-enable nets. The scan-enable reroute is taken out again,
       the retry on the named net alone is kept, and a routed round whose
       router leaves a violation now fails. Since commit af4f52f every net's
       wire is taken in a round that routes (ECO_REROUTE = all), and the router
       routes the whole die from the global routes, as the route stage does:
       rounds 1 and 2 of the clean chain routed so with no DRT-1231 and no
       violation left, 79 to 91 minutes a round, and round 2 met setup and hold
       (+7.16 ps at SS, +10.10 ps at FF). Each round then moves the wires of
       nets that it did not edit: 18 scan-enable pins of one net went over
       their slew limit at FF in round 2, and 15 others at SS in round 3, so
       the rounds did not settle. The stopped stage now resumes from its last
       timed round (commit 836feee). The next commit plans edits on every pin
       over 290 ps (ECO_SLEW_PLAN_PS) and routes only the edited nets again,
       falling back to every net when the router meets DRT-1231. On round 3's
       database the edited nets alone routed with no error; on the route
       stage's database the error came again and the fallback began. At
       commit 1392f5f round 2 met the error on round 1's database, which the
       router had routed whole, and its fallback stopped at 230 violations
       that no later pass mended, so the stage failed. Every pin named so far
       is an SE or SI pin of SDFHx1, whose D, SE and SI pins have an M2 shape;
       with the wires of all nets on those pins taken besides the edited
       ones, round 2's edits routed with no error and no violation in a trial.
       Commit bd19f7c makes that the rule of every touched round
       (ECO_REROUTE_PINS), and rounds 1 and 2 of the chain at that commit
       routed so with no error, 49 to 50 minutes each; round 2 met setup
       (+5.12 ps at SS), hold (+6.00 ps at FF) and every slew and capacitance
       limit. In run r15_tracker, rebuilt from synthesis after an RTL change,
       every routed round of four ECO stage runs routed with no DRT-1231 and no
       violation, and sign-off passed the final database (run 11 of
       s01_signoff). The router's cause remains open under finding C5.
     - Run r14_clean, sections 3, 6, 7, 8, 9 and 11; run r15_tracker
   * - C9
     - Rebuilt from synthesis after an RTL change, the routed ECO did not
       settle: a rewire edit stopped the stage on a bus register's name, buffers
       were stacked beside a single-load driver in front of a long wire, and
       the plan reached one branch of a wide cone a round (the tracker's line
       compare), so setup at SS went from -42.6 ps to -29.9 ps and back to
       -53.3 ps or -42.9 ps.
     - high
     - Rewire edits find pins through the timing graph, a load is isolated only
       from a driver with other loads, and every cell whose output has less
       than ECO_SETUP_MARGIN of setup slack takes SLVT in the same round as the
       three worst paths of each endpoint. The stage then met its targets in
       round 2 (+7.14 ps at SS, +10.60 ps at FF). A repeater halfway along the
       90 um wires to the tag-table port's address registers was tried and
       cost more than it saved.
     - Run r15_tracker, sections 3 to 6
   * - V1
     - The power virus of ``test=workload`` reached 1.553 clearing stores per
       cycle (run 8), because every store of lane 0 missed and bank 0 waited for
       its fills, against two per cycle that four lanes reach when each clearing
       write holds its bank for two cycles. The IR drop was judged at 36.62 mW,
       below the heaviest load that the virus description allows.
     - medium
     - The virus keeps two lines resident in each bank so that the stores hit,
       and every 256th store of lane 0 misses with a dirty victim, so a fill and
       a writeback still run. It reaches 1.985 stores per cycle and 40.39 mW, and
       the run fails if the window holds no fill or no writeback. The steady
       state of the workload (42.22 mW) lies within the factor of 1.25 of the new
       virus power.
     - Run p01_virus (six loads on round 5's database, IR 1.49% on VDD and 1.60%
       on VSS), ``test=workload``
   * - H1
     - The constraints take every port budget from ``at_mean_arrival``, which
       they source from the sign-off tool's installation. The chip has no such
       file, and with the block's timing model in a wrapper the SDC took the
       model's clock pin as the reference register (17.8 ps instead of about
       303 ps at SS), so ``req0_valid`` showed 407.4 ps of setup slack instead of
       79.8 ps.
     - medium
     - ``make handoff`` writes a self-contained SDC for each mode, with the early
       and late arrivals of the reference register at SS, TT and FF as numbers
       and no driving cell on the clock ports. The constraints stay as sign-off
       reads them.
     - Run h01_handoff (flat port slacks under the hand-off SDC equal the
       reference-register form to 0.001 ps at SS and FF), ``rebuilt``
   * - H2
     - No make target built a hand-off view: no abstract, no timing model and no
       stand-alone SDC, so the chip could not place, time or constrain the block.
     - medium
     - ``make handoff`` builds the GDS, the LEF abstract (M1 to M7 obstructed,
       M8 and M9 supply straps as pins), timing models of func at SS, TT and FF,
       both netlists, SPEF at each corner and the SDC of each mode. The abstract,
       models and SDC are committed in handoff/ and listed under ``[[rebuilt]]``.
     - Run h01_handoff, ``rebuilt`` (7 of 7), ``make check-timing-model``
