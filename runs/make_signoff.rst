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

signoff-4 (``85f9c48``)
-----------------------

The RTL with the fixes of R36, R50 and R54, the new directed tests in both levels' sign-off
benches, the channel blockage at the top and the port nets of buffered inputs kept from repair.
The ``make signoff`` of a clean clone rebuilt both levels and passed the partition's sign-off and
the own checks in 20 minutes, but the top's sign-off step refused to start: an earlier run of the
same folder, stopped by hand, had left a sign-off process that went on writing into the top's
report folder. The folder was moved aside and the top's step (``make signoff-top
SIGNOFF_ARGS=--record``, then ``make target-checks``, which reads its power table) was run again
in the same clone, on the same layouts.

.. code-block:: text

   SIGNOFF PASS afq_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1762 s
   PASS  ir           2 of 2 items passed, 1361 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS afq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan_sim afq_link: PASS, 4 chains, 2970 flip-flops, 871 shift cycles
   scan_sim afq_top: PASS, 20 chains, 20860 flip-flops, 3011 shift cycles
   xcheck: PASS
   flat timing slow func: setup 22.7 ps, hold 32.1 ps: PASS
   flat timing fast func: setup 228.0 ps, hold 12.6 ps: PASS
   PASS core_clk clock across the levels: insertion 344.7 ps, skew 84.4 ps, partition mean -6.3 ps from the top's (at most 27)
   PASS SRAM power in build/signoff/afq_top/power/instances.tsv: 8 instances, lowest 3.090 mW (u_queue.u_hq_bank2.u_ram_hi), at least 3 mW
   check_targets: PASS
   check_withdrawn: PASS

The partition's setup slack fell from +67.5 to +42.4 ps (``u_tx.timer[1]`` to
``u_tx.tx_replay_busy``, a path the RTL change did not touch) with a new placement, and its hold
slack rose from +10.7 to +14.5 ps at FF; 21.4 mW, drop 0.89%. The top's setup slack is +32.4 ps
(``u_queue.meta_land_queue_q[2]`` to ``u_queue.head_lookup_q[6]``), hold +12.4 ps at FF, 123.0 mW
with its partitions, drop 1.29% (VDD) and 1.30% (VSS) at u_link2's supply pins; its timing audit
took 56 minutes. Global routing left 2 gcell edges over at the top and none in the partition.

Mutants. The partition caught 26 of 30 and 18 of 20, as before. After this run, ``220efb9`` added
tests that kill its survivors #9, #10, #27 and #90 applied by hand (``old_handshake_in_up``,
``large_far_limits``, ``bad_headers_after_up``, ``short_replay_timeout``); no sign-off run has
scored them yet. #20 and #102 change nothing at the ports:

- #20 (``used[2]`` stuck at 0 in the held count of atomics) makes ``tx_credit[7:4]`` one too high
  in the cycle after queue entry 2 holds an atomic. The queue fills from entry 0, so
  ``tx_replay_busy`` is high in that cycle, and the distributor reads ``tx_credit`` only through
  terms gated by it.
- #102 (no reset of ``chk_valid``) lets ``rx_out_flit`` load in the first cycle of a reset, while
  ``rx_out_valid`` is held low. The fabric's flit register loads only with ``rx_out_valid``, which
  rises only at an edge that reloads ``rx_out_flit``, so the stale value never reaches a port.

At the top, the tests written for signoff-3's survivors took 27 of 30 and 19 of 20 (signoff-3: 26 and 18). Survivor #28 (``window_two`` with its window
term stuck at 0) lives on: the test written for it applied the change to every entry, while the
sign-off changes the cell of one entry, which the test's written-off entry need not be. A new
survivor in control, #109, drops the core reset of one entry's count. Both need better tests. Two
of signoff-3's survivors at the top change nothing at the ports:

- #16 (``u_link2.u_tx.u_queue.g_entry[2].next_kind[1]`` stuck at 0 in the write of ``kind[2]``).
  The queue's ``kind`` feeds only the held-flit counts, which feed only ``tx_credit``. While entry
  2 or a later one is in use, ``busy_next`` is high, so ``tx_replay_busy`` is high in the cycle in
  which ``tx_credit`` shows the wrong kind. The distributor reads ``tx_credit`` only through
  ``usable`` and ``release_ok``, both gated by ``!tx_replay_busy``, so the wrong count never
  reaches a port.
- #27 (bit 4 of the constant in ``head_q``'s write, so that a head pointer resets to 16). A head
  pointer only advances by picks, so the mutant's pointer is always the true one plus 16 modulo
  64. The bank bits are unchanged, the rows inside the queue's own 16-row region are rotated by
  four, and every read is of a slot written since the reset, so the data read and the bank
  arbitration are the same.

release-1 (``d3c3a24``), release 1.0
------------------------------------

The commit adds, since signoff-4, bench tests, records and documents only (the partition's tests for its survivors, the
tests that reach every tracker entry, the port-level ``FENCE_TIMEOUT`` tests and
``review_reset_late_request``, which is not in the sign-off bench) and the figures that they move.
The RTL, constraints and layout scripts are those of ``85f9c48``, so the clone of signoff-4 was
brought forward to ``d3c3a24`` and its layouts kept: ``make signoff-link`` and ``make
signoff-top`` rebuilt nothing but the partition's SS view, which came out the same to the byte. A
clean clone of ``d3c3a24`` (the CI rehearsal, then ``make handoff``) rebuilt both levels'
synthesized netlists, final netlists and DEF identical to the byte to those signed off here.

The new bench moved two recorded figures at each level, so ahead of the release runs the figures
were written again with ``--record``: a whole run of afq_link, and the top's ``bench`` and
``power`` checks. The first top power run read 37.4 mW, because the partition's run beside it had
emptied the report that gives each partition's power; the power check alone, after the partition's
run had ended, read 117.9 mW, and that is the recorded figure.

Then ``make signoff-link SIGNOFF_ARGS=--release``, ``make signoff-top SIGNOFF_ARGS=--release``
and the own checks, one after another in the same clone, 8 threads:

.. code-block:: text

   SIGNOFF PASS afq_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 598 s
   PASS  record       35 of 35 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2069 s
   PASS  ir           2 of 2 items passed, 4825 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS afq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_sim afq_link: PASS, 4 chains, 2970 flip-flops, 871 shift cycles
   scan_sim afq_top: PASS, 20 chains, 20860 flip-flops, 3011 shift cycles
   xcheck: PASS
   flat timing slow func: setup 22.7 ps, hold 32.1 ps: PASS
   flat timing fast func: setup 228.0 ps, hold 12.6 ps: PASS
   PASS core_clk clock across the levels: insertion 344.7 ps, skew 84.4 ps, partition mean -6.3 ps from the top's (at most 27)
   PASS SRAM power in build/signoff/afq_top/power/instances.tsv: 8 instances, lowest 3.090 mW (u_queue.u_hq_bank2.u_ram_hi), at least 3 mW
   check_targets: PASS
   check_withdrawn: PASS

Both levels gave SIGNOFF PASS with the release bars, and ``report.json`` of each holds
``"release": true``. The partition's run took 10 minutes and the top's 90; the top's timing audit
ended 81 minutes into its run. Timing, routing and DRC are those of signoff-4, since the layouts
are the same: afq_link setup +42.4 ps, hold +14.5 ps (FF); afq_top setup +32.4 ps, hold +12.4 ps
(FF). The drop is 0.61% (VDD) and 0.52% (VSS) in the partition and 1.21% and 1.22% at the top, at
u_link2's supply pins, lower than signoff-4's because the first bench run, whose activity the
power check reads, now also holds ``large_far_limits``.

Mutants. The partition caught 29 of 30 and 19 of 20: the tests added after signoff-4 kill #9,
#10, #27 and #90, and #20 and #102 survive as argued under signoff-4. The top caught 28 of 30
and 19 of 20. ``written_off_every_entry`` kills #28, and #16 and #27 survive as argued under
signoff-4. #109 survives. Read in the mutated netlist, it inverts the reset term of
``count_q[7]`` alone, and that term comes ahead of the running update in the same process, which
overrides it whenever the reset is off. So the mutant changes nothing while the core runs, and in
a core reset ``count_q[7]`` keeps its old value instead of clearing:

- every reader of ``count_q`` is gated by ``valid_q`` (freeing, the near level) or by
  ``written_off_q`` (the window terms), and both are cleared by the same reset;
- in the first cycle after the reset ``counting_q`` is still 0, so ``count_next`` is 0 and the
  stale count is overwritten before any entry can be valid again.

``count_every_entry`` was written for the form of #109 that clears one entry's count while the
core runs, and kills it at any of the 48 entries; the form that the sign-off drew is not visible
at the ports.

The CI rehearsal on a clean clone of ``d3c3a24`` passed (18 passed, 0 failed, 15 minutes), and in
the same clone ``make handoff`` (3 minutes) and ``make handoff-check`` passed, and ``make
bench-four-state`` passed all 36 tests of the sign-off bench. The synthesized netlists, final
netlists and DEF of both levels in that clone equal those signed off here, byte for byte.

signoff-5 (``622d899``), release 1.1 candidate
----------------------------------------------

The RTL of release 1.1 (R51, R53, R55), the named power workload, the far-end model that follows a
core reset, and ``make signoff`` proving the routed netlists (``eq-link-final``,
``eq-top-final``). One ``make signoff SIGNOFF_ARGS=--record`` in a clean clone, ``build/`` a new
link to an empty folder, 8 threads for the flow and for sign-off. The clone's layouts are runs
``link-route-10`` and ``top-route-8``. It took 3 h 46 min, 3 h 8 min of it the top's sign-off,
whose functional and shift timing audits at SS ran from 51 minutes into the run to 177; the
command's time-out for them (patience 5) was not reached. Spare cores ran further DRC draws beside
it (``release_1_1.rst``).

.. code-block:: text

   SIGNOFF PASS afq_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 2036 s
   PASS  power        4 of 4 items passed, 2807 s
   PASS  ir           2 of 2 items passed, 3477 s
   PASS  drc          3 of 3 items passed, 3785 s
   PASS  sdc          21 of 21 items passed, 10619 s
   PASS  routing      6 of 6 items passed, 11297 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS afq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   == eq-link-final
   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 4
   == eq-top-final
   Verdict: EQUIVALENT (exit 0) ... control_rule: off ... boxes, compared at their pins alone: 12
   scan_sim afq_link: PASS, 4 chains, 2970 flip-flops, 871 shift cycles
   scan_sim afq_top: PASS, 20 chains, 21146 flip-flops, 3105 shift cycles
   XCHECK PASS: control outputs known from core cycle 24 to 120
   flat timing slow func: setup 29.9 ps, hold 28.5 ps: PASS
   flat timing fast func: setup 218.9 ps, hold 7.0 ps: PASS
   PASS core_clk clock across the levels: insertion 361.0 ps, skew 88.0 ps, partition mean -17.1 ps from the top's (at most 27)
   PASS SRAM power in build/signoff/afq_top/power/instances.tsv: 8 instances, lowest 3.088 mW (u_queue.u_hq_bank0.u_ram_hi), at least 3 mW
   check_targets: PASS
   check_withdrawn: PASS
   11 passed, 0 failed

afq_link: setup +42.4 ps, hold +14.5 ps (FF), as in 1.0 on the same layout; 21.87 mW and a drop
of 0.96% (VDD) and 0.52% (VSS) on the workload window, against 20.1 mW and 0.61% over 1.0's whole
first bench run. Mutants 29 of 30 and 19 of 20; #20 and #102 survive as argued under signoff-4.

afq_top: setup +37.9 ps (``u_tracker.freed_q[24]`` to ``u_tracker.freed_count_q[4]``), hold
+9.4 ps at FF (``fab_req2_flit[80]`` to ``u_dist.g_lane[2].flit_q[80]``), 138.5 mW with its
partitions, drop 1.68% (VDD, at ``hold31394`` by the north edge) and 1.57% (VSS). Mutants 28 of 30
and 20 of 20 (one proved equivalent, one set aside); #16 and #27 survive as argued under signoff-4,
and R51 left the hold queue's addressing, on which the argument for #27 rests (bank from
``head_q[1:0]``, row from ``head_q[5:2]``), as it was. Flat timing's FF hold fell from +12.6 ps
(1.0) to +7.0 ps; it reads a partition's hold 4 to 6 ps worse than the partition alone, and stays
met.

The timing audit is slow on this machine for 1.0's layout too: the same check on the 1.0 top,
rebuilt from ``release-1.0``, had passed 1,165 of the 3,105 ports of its first sweep after 28
minutes, when it was stopped. 1.1's audit took about two hours; in its last hour it judged about
34 ports a minute among the lanes' flit ports and about 80 among the links' ports.

release-2 and release-3 (``81791bb``), release 1.1
--------------------------------------------------

The clone of signoff-5 at ``81791bb`` (its record committed), its layouts kept:
``signoff run signoff/afq_link.toml -j 8 --release`` (release-2, 16 minutes), then ``signoff run
signoff/afq_top.toml -j 8 --release`` (release-3, 2 h 53 min; the timing audit from 57 to 157
minutes into the run). The top's run came after the partition's, since its ``power`` and
``levels`` checks read the partition's run folder.

.. code-block:: text

   SIGNOFF PASS afq_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS afq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       38 of 38 items passed, 0 s

Both ``report.json`` hold ``"release": true`` and the figures of signoff-5. Details and the
inputs that each run read are in ``release_1_1.rst``.
