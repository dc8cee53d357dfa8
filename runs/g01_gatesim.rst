=============================================
g01 Gate-level runs on the synthesized netlist
=============================================

1 Run
=====

``signoff run signoff/dundeen_cbc.toml --only gatesim`` on a clean clone of
commit 427ed10 after ``make synth``. The first attempt could not build the bench
against the netlist:

.. code-block:: text

   ERROR gatesim      0 of 2 items passed, 29 s
           error synth/build: the synth netlist lacks the RTL's ports req0_op, req0_addr,
           req0_len, req0_id, req0_stag and 48 more

2 Diagnosis and fix
===================

Synthesis ran ``splitnets -ports``, so every bus port of the netlist was written
as single escaped bits, and the bench's bus connections found no port. The
command was removed, so the netlist keeps the RTL's buses (commit 2f1bf72). The
scan stitching script, the chain check and the scan-shift bench named the split
bits and were changed with it. The synthesized cell count (68,094) and the placed
timing of run r08_ci did not change.

3 Result
========

On the netlist with bus ports, every run passes from the three random starts and
from all ones:

.. code-block:: text

   synth/test=workload        passes from seed1, seed2, seed3, ones
   synth/test=random,seed=1   passes from seed1, seed2, seed3, ones
   synth/test=mbist           passes from seed1, seed2, seed3, ones
   ...                        (all ten runs alike)
   final/build                error: no file build/flow/final/dundeen_cbc.odb

The final netlist does not exist until the design is routed, so the second half
of the check, and MBIST on the final netlist, are still open.
