=========================
Dundeen-CBC release notes
=========================

1 Version
=========

Version 1.0 is the first commit at which a clean ``make signoff`` and
``signoff run --release`` both pass and ``make handoff`` has built the views
below. It is not cut yet. The final database of run r15_tracker passed the
whole sign-off run (run 11 of the sign-off runs) and the run with the release
bars (run 12, every figure within the record), but it was built by several
runs of the routed ECO stage on one build folder, not by one ``make signoff``
from an empty one. That run, at commit 2cb298b, was started into a build
folder of its own and had not ended when these notes were written.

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

The figures of the present database, the final database of run r15_tracker,
are given in the following table with the run that measured each.

================================  ==========================  ====================
Figure                            Value                       Run
================================  ==========================  ====================
Setup, worst (SS)                 +7.1 ps                     s01_signoff run 11
Hold, worst (FF)                  +10.6 ps                    s01_signoff run 11
Clock insertion and skew (SS)     317.0 ps and 35.8 ps        check-clock,
                                                              s01_signoff run 11
Clock slew at the sinks (TT)      45.3 ps, limit 60 ps        s01_signoff run 11
Port skew                         18.9 ps (shift), 16.2 ps    s01_signoff run 11
                                  (func)
IR drop, worst rail               1.71% (11.9 mV)             s01_signoff run 11
Power in the virus window         40.0 mW                     s01_signoff run 11
Virus store rate                  1.985 per cycle             s01_signoff run 11
Placed cells, utilization         77,297, 57.1%               s01_signoff run 11
Timing models against flat        within 0.002 ps             check-timing-model,
port slacks                                                   run r15_tracker
================================  ==========================  ====================

4 Open items
============

- The clean ``make signoff`` that version 1.0 needs (section 1).
- The setup margin at SS is 7.1 ps, on the tag-table port's address registers
  (finding C9 of the design review).
- The router's read-back markers and DRT-1231 are not understood (findings C5
  and C8 of the design review). No routed round of run r15_tracker met the
  error; no small case shows it.
