=========================
Dundeen-CBC release notes
=========================

1 Version
=========

Version 1.0 is the first commit at which a clean ``make signoff`` and
``signoff run --release`` both pass and ``make handoff`` has built the views
below. It is not cut yet. The database of the last sign-off run (run 10 of the
sign-off runs, build/flow2) failed one check, clock slew at TT on one leaf. The
first chain from an empty build folder (run r14_clean, commit e4abd29, continued
at af4f52f, 9beddf3, 1392f5f and bd19f7c) has not yet reached a final database.

2 Hand-off views
================

``make handoff`` builds the following views from the final database into
FLOW_OUT/handoff. The abstract, the timing models and the SDC are committed in
handoff/ and compared with fresh ones by the sign-off's ``rebuilt`` group.

=============================  ================================================
View                           Contents
=============================  ================================================
dundeen_cbc.gds                filled layout
dundeen_cbc.lef                outline, pins with their layers, M1 to M7
                               obstructed, M8 and M9 supply straps as pins
dundeen_cbc_SS.lib, _TT, _FF   timing model of func, to be timed without derate
dundeen_cbc_func.sdc, _mbist,  constraints of each mode, self-contained, port
_shift                         budgets as numbers
dundeen_cbc.v,                 netlist without and with physical cells
dundeen_cbc_physical.v
dundeen_cbc_SS.spef, _TT, _FF  OpenRCX extraction with the kit's rules
=============================  ================================================

3 Figures
=========

The figures of the present database are given in the following table, with the
run that measured each.

================================  ==========================  ====================
Figure                            Value                       Run
================================  ==========================  ====================
Setup, worst (SS)                 +3.4 ps                     s01_signoff run 10
Hold, worst (FF)                  +10.1 ps                    s01_signoff run 10
Clock insertion and skew (SS)     328.2 ps and 47.0 ps        check_clock,
                                                              build/flow2
Clock slew at the sinks (TT)      62.3 ps on 6 pins, limit    s01_signoff run 10
                                  60 ps
Port skew                         22.2 ps                     s01_signoff run 10
IR drop, worst rail               1.63% (11.39 mV)            s01_signoff run 10
Power in the virus window         40.3 mW                     s01_signoff run 10
Virus store rate                  1.985 per cycle             s01_signoff run 10
Placed cells, utilization         77,878, 57.2%               s01_signoff run 10
Timing models against flat        within 0.003 ps             check-timing-model,
port slacks                                                   build/flow2
================================  ==========================  ====================

4 Open items
============

- Clock slew at TT on one leaf of 32 registers, 62.3 ps against 60 ps. The
  global routing stage now splits every leaf over 50 ps at SS, and after
  detailed routing of the clean chain the slowest leaf is 47.2 ps at SS with
  the flow's extraction; sign-off has not judged such a database yet.
- No clean ``make signoff`` has run to its end. The routed ECO's router stops
  with ``DRT-1231`` on scan pins of SDFHx1 registers that a round did not edit
  (finding C8 of the design review); rounds that routed every net again did
  not settle, each putting other pins over the slew limit, and once left 230
  violations that no pass mended. Since commit bd19f7c every round routes the
  nets of SDFH D, SE and SI pins again; at that commit the routed ECO met
  its targets in round 2 (setup +5.12 ps at SS, hold +6.00 ps at FF, no slew
  or capacitance miss), but sign-off has not judged that database yet. No
  ``--release`` run has been made on a database of the present clock tree.
- The router's read-back markers and DRT-1231 are not understood (findings C5
  and C8 of the design review). DRT-1231 comes on the route stage's database
  with no edit; no small case shows it.
