=========================================================
Run r03_headrtl: flat synthesis with the committed RTL
=========================================================

1 Run
=====

This run separates the two parts of the change made after r01_base. It takes
the committed RTL, copied from the repository into the run folder, through the
flow of r02_flat: flat synthesis at 600 ps with LVT and RVT, placement,
``repair_design`` and the timing step. The run folder is
``build/timing/r03_headrtl``, and its sources are in
``build/timing/r03_src``.

2 Result
========

The table compares the three runs at SS with ideal clocks. Failing counts
endpoints below 0 ps, and the place rows of this run were read in func only.

==========================  =======  =========  ==========  =========
Run and step                Mode     WNS (ps)   TNS (ps)    Failing
==========================  =======  =========  ==========  =========
r01_base place              func     -725.9     -1,719,938  5,523
r03_headrtl place           func     -304.3     -736,808    5,680
r02_flat place              func     -457.0     -72,189     1,593
r03_headrtl timing          func     -19.3      -1,808      328
r03_headrtl timing          mbist    -19.3      -1,782      319
r02_flat timing             func     +20.3      0           0
r02_flat timing             mbist    +20.3      0           0
==========================  =======  =========  ==========  =========

Setup repair of this run took 183 s, resized 2,217 cells and left 2.4% SLVT.
Repair of r02_flat took 163 s, resized 1,275 cells and left 1.5% SLVT.

3 Diagnosis
===========

Flat synthesis alone took the worst slack from -726 to -304 ps, since ABC
now maps whole register paths with gates sized for a load. The endpoints
that the RTL changes address still failed in about the same numbers.

=====================================  ==================  ==================
Endpoints (count, worst ps)            r03_headrtl         r02_flat
=====================================  ==================  ==================
u_bankN dirty, LRU, poisoned sets      2,049    -304       1,078    -122
u_portN skid_data                      1,408    -270       0
u_laneN stage D registers              963      -225       66       -121
u_tt_port tt_req_addr                  47       -295       48       -298
u_mbist fail                           1        -47        0
=====================================  ==================  ==================

The earlier dirty clear halves the failing bank sets, and the rest fail by at
most 122 ps, which setup repair clears. The skid buffer and the MBIST compare
fail only without the RTL changes. The tag-table request register fails alike
in both runs, on its data path through the grant and the adder, and is left to
repair. The worst endpoint of r02_flat at the place step is the reset path to
``rsp_ready``, which repair also clears.

4 Conclusion
============

Both parts are kept. Flat synthesis gives most of the worst-slack gain. The
RTL changes remove the wide late enables, cut TNS by a factor of ten at the
place step and leave repair with 0 failing endpoints instead of 328.
