Whole sign-off from a clean clone
=================================

Each run is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone, with ``build/`` a new link to
an empty folder, 8 threads for the flow and for sign-off. It rebuilds both levels from the RTL to
GDS, signs off the partition and then the top, and runs the project's own checks. ``lock`` reads
N/A in signoff-1 and signoff-2, because those clones had no locked limits beside them; from
signoff-3 on they have, and ``lock`` passes.

signoff-1 (``e773e37``)
-----------------------

Runs ``link-route-6`` and ``top-route-4``, on the frozen RTL with the new grid (``runs/top_ir.rst``)
and before the new hold-queue tests. 2 h 8 min in all, 1 h 38 min of it the top's sign-off.

.. code-block:: text

   SIGNOFF PASS afq_link: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 2428 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)
   OPEN  ir           1 of 2 items passed, 5359 s
           fail drop/VDD: 2.0101 % (at most 2), 14.1 mV at clkbuf_leaf_0__009837_ (163.134, 215.19)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN afq_top (not signed off): 26 passed; open: mutants, ir
   scan_sim afq_top: PASS, 20 chains, 20467 flip-flops, 2888 shift cycles
   XCHECK PASS: control outputs known from core cycle 24 to 120
   flat timing slow func: setup 17.5 ps, hold 10.7 ps: PASS
   flat timing fast func: setup 226.2 ps, hold 2.1 ps: PASS
   PASS core_clk clock across the levels: insertion 336.2 ps, skew 86.1 ps, partition mean -10.2 ps from the top's (at most 27)
   check_targets: PASS
   9 passed, 0 failed

The top's setup slack was +41.4 ps and hold +2.7 ps at sign-off, power 133.1 mW with the partitions
at 21.4 mW each. ``levels`` passed, since the partition's run came from the same RTL and bench in
the same command. The mutation score was that of the bench before ``hold_walk``, ``reset_fill``
and ``held_flits``, which took it to 28 of 30 in run ``top-mut-2`` on the same RTL.

signoff-2 (``ae0d901``)
-----------------------

Runs ``link-route-7`` and ``top-route-5``, on the RTL with the fixes of review rows R29 to R34 and
the full bench. 2 h 9 min in all.

.. code-block:: text

   SIGNOFF PASS afq_link: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   ERROR clocks       0 of 1 items passed, 5484 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
           see .../signoff/afq_top/timing/func/SS/audit.log
   (sdc, constrained and exceptions the same)
   FAIL  ir           2 of 3 items passed, 5497 s
           fail pending/*: nothing fails under the pending row afq_top:ir: remove the row
   PASS  mutants      2 of 2 items passed, 2278 s
   SIGNOFF FAIL afq_top (not signed off): 23 passed; failed: ir, clocks, sdc, constrained, exceptions
   scan_sim afq_top: FAIL, cannot check: afq_top: after 2878 flip-flops the chain reaches 0 scan
           inputs or ports from net5856
   XCHECK PASS: control outputs known from core cycle 24 to 120
   flat timing slow func: setup 35.9 ps, hold 32.2 ps: PASS
   flat timing fast func: setup 243.3 ps, hold 12.9 ps: PASS
   PASS core_clk clock across the levels: insertion 347.0 ps, skew 94.0 ps, partition mean -7.0 ps from the top's (at most 27)
   check_targets: PASS
   7 passed, 2 failed

Both of the top's failures lie outside the design:

- The functional-mode timing audit at SS checks every one of the 3,111 ports' budgets. It took
  55 minutes in signoff-1 at 67,000 routed cells and did not finish within the command's 60 minutes
  at 78,000. ``signoff/afq_top.toml`` now sets ``patience = 5`` (100 minutes). The slack item of the
  same mode passed (+46.6 ps setup, +12.3 ps hold at FF).
- The static drop met its limit, 1.29% (VDD) and 1.30% (VSS), worst at u_link2's supply pins. The
  hot spot of signoff-1 at the hold queue's memories was gone with the new placement. The stale row
  in ``signoff/pending`` turned the pass into a failure, and it is removed.

The scan shift simulation's chain tracer did not follow ``rebuffer31862``, a ``CKINVDCx20`` that
repair had put on chain 16 after ``u_dist.g_lane[0].flit_q[5]``. The tracer now follows
``CKINVDC`` cells as inverters. On the same netlists it gives::

   scan_sim afq_top: PASS, 20 chains, 20847 flip-flops, 3007 shift cycles

The partition's power is 21.4 mW, the top's 122.8 mW with its partitions, both at TT on the
workload; the SRAMs are 3.09 mW each (estimates, the SRAM having a typical view only). The top grew
from 47,968 to 55,791 synthesized cells with the fixes, within the planned 96,000.

signoff-3 (``be865b4``)
-----------------------

The RTL, bench and layout scripts of signoff-2, with the top's ``patience = 5``, the stale pending
row gone and the scan tracer that follows ``CKINVDC`` cells. 2 h 20 min in all; the top's SS
functional timing audit took 68 minutes of its 100.

.. code-block:: text

   SIGNOFF PASS afq_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 2626 s
   PASS  ir           2 of 2 items passed, 6382 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS afq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan_sim afq_link: PASS, 4 chains, 2970 flip-flops, 871 shift cycles
   scan_sim afq_top: PASS, 20 chains, 20847 flip-flops, 3007 shift cycles
   xcheck: PASS
   flat timing slow func: setup 35.9 ps, hold 32.2 ps: PASS
   flat timing fast func: setup 243.3 ps, hold 12.9 ps: PASS
   PASS core_clk clock across the levels: insertion 347.0 ps, skew 94.0 ps, partition mean -7.0 ps from the top's (at most 27)
   check_targets: PASS
   check_withdrawn: PASS
   9 passed, 0 failed

Both levels gave SIGNOFF PASS, and every own check passed. The layouts came out the same as in
signoff-2, to the figure: afq_link setup +67.5 ps, hold +10.7 ps (FF), 21.4 mW, drop 0.83%;
afq_top setup +46.6 ps, hold +12.3 ps (FF), 122.8 mW, drop 1.29% (VDD) and 1.30% (VSS) at
u_link2's supply pins. Mutants: 26 of 30 and 18 of 20 at each level.
