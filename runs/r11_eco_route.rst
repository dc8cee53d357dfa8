====================================================
Run r11_eco_route: the routed ECO in five rounds
====================================================

1 Run
=====

Each round plans its edits on a final database with the SPEF of that
database's whole sign-off run, in func, mbist and shift at SS and FF
(``flow/eco_route.tcl``, one mode for each OpenROAD run), then makes them on the same
database with its fillers removed, legalizes only the touched cells, routes
again on eight threads and refills (``flow/eco_route_apply.tcl``,
``flow/final.tcl``). Round 1 ran as ``make eco-final`` with the flow of commit
245099d on the final database of run 3 in runs/s01_signoff.rst and the SPEF of
that run; round 2 ran as ``make eco2-final`` on round 1's final database and
the SPEF of its sign-off run. Each round's final database and GDS then had a
whole ``signoff run`` of its own (runs 4 and 5 in runs/s01_signoff.rst).

The base of round 1 was built in a copy of the flow folder
(``build/flow_eco/final``, run 3's database); its files were copied unchanged
into ``build/flow/final``, where ``make results`` builds them, so that the
round's recorded base is the flow's final database.

2 Round 1
=========

The plan read the same slack as sign-off: hold -24.5 ps at FF against sign-off's
-24.8 ps, -27.0 ps in shift at SS against -27.3 ps, and setup -14.7 ps at SS. It
held 92 edits:

==================================  =====  ==============================================
Edit                                Count  Reason
==================================  =====  ==============================================
Hold buffers (BUFx2, RVT)           30     17 endpoints under 10 ps at FF or SS in func,
                                           mbist or shift: the scan inputs' first flops,
                                           out_count behind chk0_ready and chk3_ready, and
                                           the reset synchronizer's first stage in shift
Clock leaf driver moved             2      tracker leaf nets over 70 ps at SS
Next drive                          26     slew drivers and the cells of the 4 setup paths
Buffer after a flop or a cell       10     9 flops driving long nets, and _090808_ over
without a larger drive                     its capacitance limit
Split of a largest buffer           1      the BUFx24 of a scan-enable net (323 ps at FF)
==================================  =====  ==============================================

The 69 touched cells moved at most 7.7 um in legalization, and 91 nets lost
their wires. Detailed routing then ran over the whole die, not just the touched
nets, and took six passes and 52 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1187.
   [INFO DRT-0199]   Number of violations = 451.
   [INFO DRT-0199]   Number of violations = 437.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The reason is in the routed database itself. ``drt::check_drc`` on a 40 by 40 um
window of the routed database of run r10_route, read back from disk, found 62
markers (38 LEF58 end-of-line keep-out, 11 metal spacing, 7 corner spacing, 5
end-of-line spacing, 1 minimum width), and the same 62 on the Vt-repaired
database, although the router's own last pass had reported none and the deck
passes the GDS. Each ECO's routing therefore starts by repairing about a
thousand such markers across the die; in run s01_signoff the same happened to
the stopped ECO recorded there (1,037 to 434 in three passes).

A first start of this round was stopped by the machine's memory limit: a
``check_drc`` of the whole die, run beside the router, grew to 49 GB. The
window above is what was read instead.

Round 1's sign-off run (run 4) passed routing, DRC, LVS and every other check
that run 3 passed, and the electrical misses were gone; electrical failed only
on its two pending rows, under which nothing failed any more. Slack and clocks
came out OPEN:

.. code-block:: text

   fail setup/func/SS: -0.024715 ns, _122605_/QN to u_tt_port.tt_req_addr[48]_reg/D; 5 of 20152 endpoints miss
   fail hold/func/FF: -0.015116 ns, u_tracker.entry_granule[23]_reg/QN to u_bank3.alloc_id[7]_reg/SI; 6 of 20147 endpoints miss
   fail slew/func/TT: 61.24 ps (at most 60), u_bank1.walk_row[22]_reg/CLK; 4 of 9765 pins over

Every hold endpoint of the plan passed. The new hold misses start at tracker
registers of the two moved leaf nets, whose clock now arrives earlier, and end
at the next flop of their scan chain. The setup path got 10 ps worse: the
larger buffers of the chained fanout gained nothing once their nets were routed
again. The clock slew miss is a leaf net under the plan's 70 ps bar at SS,
since on it the slew at SS was only 7% above that at TT (65.4 ps against 61.2).

3 Round 2
=========

The planner gained two edits. A load after two or more buffers in series on a
failing setup path moves to the first buffer's net, which carries the same
signal (``rewire``), and a cell on such a path first takes a faster Vt of the
same footprint, which keeps its wires, before a larger drive. The clock slew
bar became 62 ps at SS for this round (``ECO_CLOCK_SLEW_PS`` in
mk/verify.mk).

Round 2 ran as ``make eco2-final`` with the flow of commit 8cf05c8. Its plan
held 20 hold buffers on 9 endpoints (the six new misses and three under the
margin), 11 rewires, 45 Vt swaps and 28 larger drives on the setup paths, and
one clock leaf move (clknet_leaf_9_clk_regs). The 90 touched cells moved at
most 1.9 um, 150 nets lost their wires, and detailed routing took seven passes
and 44 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1575.
   [INFO DRT-0199]   Number of violations = 339.
   [INFO DRT-0199]   Number of violations = 298.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Its sign-off run (run 5) found no hold miss in any mode or corner and no pin
over its slew or capacitance limit. Setup still missed at SS, by 18.4 ps in
the flow's extraction. The rewires took the load of _122605_'s chain off its
last buffer, and the worst path now starts at the neighbouring state bit
_122607_, whose own fanout runs through four buffers in series (_081700_ to
_081703_) into an OA21x2 of RVT with a 210 ps slew. That path had not failed
before, so the round's plan held no rewire for it.

4 Round 3
=========

With no time left for another routed round before this record, round 3 took only
Vt swaps of the same footprint on round 2's final database, as fillers and
wires stood: ``flow/eco.tcl`` and ``flow/eco_apply.tcl`` with round 2's final
database linked in as the routed one (``make eco3-final``). Six rounds of swaps
along the paths under 5 ps made 86 swaps and took setup from -18.4 to -11.4 ps
in the flow's extraction (TNS -52.1 to -30.8 ps); hold stayed at +1.1 ps. The
remaining paths are SLVT throughout.

.. code-block:: text

   ECO: round 1, 12 paths under 5 ps, 69 cells swapped, worst -16.6 ps
   ECO: round 2, 4 paths under 5 ps, 8 cells swapped, worst -14.4 ps
   ECO: round 3, 3 paths under 5 ps, 2 cells swapped, worst -14.3 ps
   ECO: round 4, 3 paths under 5 ps, 4 cells swapped, worst -13.9 ps
   ECO: round 5, 3 paths under 5 ps, 3 cells swapped, worst -11.4 ps
   ECO: round 6, 3 paths under 5 ps, 0 cells swapped, worst -11.4 ps

Run 6 of runs/s01_signoff.rst judged round 3: setup -11.4 ps at SS on 3
endpoints, the worst from u_bank3.flush_state[1]_reg into
u_tt_port.tt_req_addr[48]_reg, hold +2.9 ps, clock slew 58.5 ps at TT, and
every other check as in round 1. The flow's extraction and sign-off's agreed
to within 0.1 ps on the worst setup slack in all three rounds. Run 7, a whole
run on the same database with the stale pending rows removed, says SIGNOFF
OPEN: 27 checks passed and setup is the one open item.

5 Round 4
=========

Run 7's worst path started at a late register (u_bank3.flush_state[1], clocked
at 362.5 ps at SS with derates) and ended at tt_req_addr[48], clocked through
the tag-table port's gate at 269.3 ps. Two of its wires were long: a BUFx3 drove
28.9 fF into the OA21x2 _082101_ (34.3 ps of wire, 127.5 ps slew), and the last
XOR2x2 drove 17.7 fF to the flop (15.7 ps of wire, 113 ps slew, which also
raised the flop's setup time to 40.8 ps). The planner gained one edit for this
(``isolate``): on a path within ``ECO_SETUP_MARGIN`` of failing setup, a load
that its wire delays by more than ``ECO_SETUP_WIRE_PS`` at SS gets a
BUFx4f_SL of its own beside its driver. The rule is off by default, so rounds 1
and 2 plan as before.

Two clock edits were weighed in the same session, with the cells swapped in
OpenSTA on run 7's extraction, and left out:

==============================================  ==============  ================  ============
Change                                          Macro 6 clock   flush_state[1]    Worst setup
==============================================  ==============  ================  ============
none (run 7)                                    379.8 ps        362.5 ps          -11.4 ps
clkbuf_macro_6 BUFx8 to BUFx16f                 366.6 ps        364.1 ps          -12.9 ps
and clkbuf_leaf_114_clk_regs BUFx16f to BUFx24  366.6 ps        364.1 ps          -14.7 ps
==============================================  ==============  ================  ============

(Arrivals at SS with the SDC's derates.) The larger macro buffer takes 13 ps off
the latest macro, but its input loads the branch that clocks the failing
path's start, and the larger leaf driver made its own registers later (369.2
to 373.8 ps), so neither brings insertion and skew under their targets.

Round 4 ran as ``make eco4-final`` with the flow of commit c1ac533, on round 3's
final database and the SPEF of run 7, with a setup margin of 10 ps (20
endpoints) and a wire bar of 8 ps. Its plan held 11 rewires, 19 isolating
buffers, 65 Vt swaps and 34 larger drives, and no hold buffer, since no
endpoint in any mode was under the 10 ps margin apart from a macro input
(2.9 ps at u_bank3.u_dir.u_macro/addr_in[3], which the planner leaves to the
macro's own margin). The 113 touched cells moved at most 1.0 um, 190 nets lost
their wires, and detailed routing took five passes and 40 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1743.
   [INFO DRT-0199]   Number of violations = 263.
   [INFO DRT-0199]   Number of violations = 229.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.

In the flow's extraction of the final database, setup rose from -11.4 to -4.4 ps
and TNS from -30.8 to -4.4 ps. The three endpoints of run 7 passed (tt_req_addr[48]
at +4.0 ps, with the isolating buffer in front of its D pin), and the one left
was tt_req_addr[49], now from u_bank0.miss_state[5] through four RVT and LVT
cells (_081775_, _081776_, _081821_, _082035_). No whole sign-off run was made
on round 4, since round 5 plans on the flow's extraction.

6 Round 5
=========

Round 5 took Vt swaps of the same footprint on round 4's final database, as
round 3 did, over every path within 10 ps (``make eco5-final``, targets of commit
b5443eb):

.. code-block:: text

   worst slack max -4.41
   ECO: round 1, 3 paths under 10 ps, 32 cells swapped, worst -0.7 ps
   ECO: round 2, 2 paths under 10 ps, 3 cells swapped, worst 2.3 ps
   ECO: round 3, 1 paths under 10 ps, 7 cells swapped, worst 2.6 ps
   ECO: round 4, 1 paths under 10 ps, 4 cells swapped, worst 4.0 ps
   ECO: round 5, 1 paths under 10 ps, 0 cells swapped, worst 4.0 ps
   ECO: after repair, 46 swaps
   worst slack max 4.04

Hold stayed at +3.1 ps in the same extraction. Run 8 of runs/s01_signoff.rst
judged round 5's final database and GDS and says SIGNOFF PASS, with setup at
+4.0 ps at SS and hold at +3.1 ps at FF.

7 Clock targets
===============

``scripts/check_clock.py`` on each round's final database, with the flow's
extraction and without derates:

======  ==================  ==================  =========  ========
Round   Registers at SS     Every sink at SS    Skew, SS   Skew, FF
======  ==================  ==================  =========  ========
1       273.4 to 351.7 ps   271.9 to 361.7 ps   89.8 ps    69.0 ps
3       273.3 to 351.7 ps   271.9 to 361.7 ps   89.7 ps    68.9 ps
5       273.4 to 351.8 ps   272.1 to 361.7 ps   89.6 ps    68.9 ps
======  ==================  ==================  =========  ========

The ECO moved three leaf drivers and no macro tap, and round 4 changed no clock
cell (section 5), so insertion (361.7 ps at
u_bank3.u_dir.u_macro) and skew stay over their targets of 350 and 80 ps. The
eight macro buffers take 46 to 59 ps each from tap to macro pin, and their
taps, chosen on the placement estimate at the tree stage, now put the macros
at both ends of the spread (u_bank0.u_dir.u_macro 271.9 ps). A plan that moved
each macro to the tap nearest the registers' mean arrival was tried on the
database of run 3 of runs/s01_signoff.rst and dropped: with 1 ps a micron for
the wire, as at the tree stage, no other tap beat the current ones.

The registers over 350 ps at SS all hang on one leaf driver,
clkbuf_leaf_114_clk_regs (14 registers, the latest at 351.8 ps). That leaf serves two
groups of 15 sinks each, bank 2 and bank 3 registers at x = 125 to 134 um and bank 3
registers at x = 160 to 169 um, with its driver at x = 157 um, so the far group
hangs on about 30 um of wire. With placement estimates for the wires (M5's
resistance for clock nets) on round 5's database, a move of that driver to
between the two groups took 2.6 ps off the far group and put 7 ps on the near
one, and the macro's buffer at BUFx16f took 12.6 ps off the macro and put 0.7
to 1.3 ps on the rest of its branch. Together they would bring insertion to
about 350 ps, within the error of the estimate. A leaf of its own for the far
group, fed from the same branch (clkbuf_4_11_0_clk_regs), took 2.5 ps off that
group but loaded the branch, so that its other registers came later and the
macro 6 ps later. No routed clock round was made. The cause lies in the tree stage's clustering, which joined the two
groups, and the macro buffers' taps, which were chosen there too.

8 Scan
======

``make check-scan-final`` and ``make scan-shift-final`` on the final database
and netlist of round 3 (``FLOW_OUT=build/eco3``) and of round 5
(``FLOW_OUT=build/eco5``) passed: eight chains of
1,217 or 1,218 flops, each shifting its pattern with 96 positions checked and
no error, the ECO's hold buffers in front of the scan inputs included.
