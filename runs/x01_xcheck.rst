====================================
x01 Four-state reset check of the RTL
====================================

1 Run
=====

``scripts/xcheck_icarus.sh`` on the RTL of commit 5f6e9e0. Icarus 13 could not
elaborate the crossbar's arrays of packed structs (an internal assertion in
``elab_expr.cc``), so the script simulates the RTL as Yosys elaborates it, with
processes turned into multiplexers and flip-flops and no further optimization.
The TAP was reset by ``trst_n`` alone, with ``tck`` parked, and every data input
was left unknown.

.. code-block:: text

   XCHECK FAIL after reset at 0 ns: req_ready 0000 chk_valid 0000 chk_poison xxxx tt_req 0x ...
   XCHECK FAIL after directory clear at 0 ns: req_ready 1111 chk_valid 0000 chk_poison xxxx tt_req 0x ...
   XCHECK FAIL 301 errors

2 Diagnosis and fix
===================

Every valid and ready output was known after reset, and MBIST did not start.
``chkN_poison`` and ``tt_req_write`` stayed unknown until the first request loaded
their registers, since only the data registers behind them held them. Both
qualifiers now have a synchronous reset.

3 Result
========

After the change the run prints ``XCHECK PASS`` over 300 cycles after reset, with
the request ports ready once the directories are cleared. The tag-table epoch
flip-flop has no reset by design, so ``tt_req_id`` is unknown in this run; it is
data, not a control output, and the check does not count it.
