Release rate with sixteen queues releasing
==========================================

Runs of the hold-queue mend for review row R62 (``doc/design_review.rst``) and of the short
simulations behind row R63. The RTL before the mend is that of ``f03e8ae``; the mend is
``4d29806``, and run signoff-7 signed off both levels on it.

Cause
-----

``84f6730`` let a staged enqueue write take its bank after three cycles without it, and the reads
waited that cycle. A cycle without a word read leaves one queue without a head word. With sixteen
queues releasing in turn and atomics accepted in every cycle, a word is used by every release and
read at most once a cycle, so each forced cycle was a word lost for good. After some tens of them no
queue had a word, and a cycle went by with no release. ``review_queues_release_rate`` drives that
case at the ports: every queue holds 24 atomics behind one held write, the writes are acknowledged
within two cycles, and the lanes go on offering atomics to the same peers.

Holding off the force alone (the rule of release 1.1) brings back staged writes that wait a whole
rotation and more, and with it ``review_head_read_starved`` fails again (a head still waiting after
65 cycles, limit 64, in a build of ``4d29806`` with the urgent rule taken out).

Fix
---

Word reads never give way. A write that has found its bank taken three cycles in a row is urgent,
and the peer read then keeps off its bank. While the oldest write waits no bank is written, so each
queue reads its head words from successive slots, in successive banks, and the word reads of one
bank in a row come from different queues, 16 at most. The oldest write is therefore taken within 20
cycles. The assertion ``staged_write_waits_at_most_19`` checks that in every simulation; it fails
in ``review_head_read_starved`` on the hold queue of ``bd1ecc4``, whose staged writes waited for
both reads::

   [1587000] %Error: hq_bd.sv:866: Assertion failed in afq_tb.dut.u_queue.staged_write_waits_at_most_19

Tests before and after
----------------------

Verilator, seed 1, ``review_queues_release_rate`` over its 240-cycle window. The longer windows are
a copy of the test outside the repository with the window raised.

================================  =============  ==============  ==================================
Case                              ``f03e8ae``    ``bd1ecc4``     ``4d29806``
================================  =============  ==============  ==================================
Cycles without a release, 240     3 (offsets     0               0
                                  188, 191, 212)
Cycles without a release, 1,000   41             0               0
Cycles without a release, 3,000   41             0               0
Atomics accepted per cycle, 240   0.588          0.929           0.600
Atomics accepted per cycle, 3,000 0.871          0.994           0.891
Longest run of ``ready[1]`` low   3 cycles       12 cycles       16 cycles (17 over 3,000)
``review_head_read_starved``      33 cycles      fails (a head   42 cycles (limit 64)
longest head wait                                still waits
                                                 after 65), and
                                                 the assertion
                                                 fires
================================  =============  ==============  ==================================

The whole bench passes on ``4d29806`` (``make bench``: 57 passed, 0 failed), ``hold_walk``'s exact
release schedule included, and so does the four-state list (54 passed, 0 failed).

What the mend costs is intake. In this case the sixteen queues' heads stand in one bank, so the
word reads take one bank for 16 cycles and then the next. The intake also walks the queues in turn,
so sixteen staged writes in a row want one bank, and ``ready[1]`` falls while they wait. A trace of
the queue shows the peer reads taking one bank while no write is urgent (edges 539 to 554, writes
in every cycle) and, after the first urgent cycles, alternating between two (edges 523 to 532,
writes in every other cycle). Release 1.1's hold queue accepted more here because its writes had no
bound. Intake is not a target of the specification, and the interface document lets ``ready[1]``
give way.

Flits dropped by a link restart
-------------------------------

The drop count of row R63 comes from a probe test in a copy of the testbench outside the
repository, counting flits accepted and never sent in any session from the scoreboard and from
the RTL's registers. All 293 runs ended BENCH PASS, and the two counts agreed in each of the 194
runs that kept the far end quiet after its restart; in the other 99 the drain confirmed the count. Once ``u_rx.state``
leaves UP at edge *r*, the credit falls at *r* + 1 and the distributor's and release arbiter's
inputs at *r* + 2. The release path holds one register more than a lane's (the grant), hence six.

=====================================================  =============================  ====
Case                                                   Restart                        Runs
=====================================================  =============================  ====
Release run, one atomic per cycle on link 0            6 dropped at every offset,     57
                                                       2 to 20 cycles in
Data flit on every lane in every cycle                 5 dropped                      12
Long NAK replay, lane data                             3 dropped (6 to 37 sent flits  121
                                                       go with the retransmit buffer)
Long NAK replay during a release run                   4 at most                      103
=====================================================  =============================  ====

The same probe showed row R64: ``REPLAY_TIMEOUT`` written below the timer's count during a release
run fires the timer one edge after its early warning, and the partition's assertion
``input_flit_never_dropped`` fails at the fifth flit (edge 374 of that run). It is left open.

Layout and sign-off
-------------------

Only ``afq_top`` changed. Its flow ran from synthesis on the unchanged floorplan and scripts
(``top-route-12``), in 3 minutes on 8 threads; the partition's layout and views are those of
``link-route-11``.

The flow's own figures at global route were SS setup +20.5 ps and FF hold +10.1 ps, with 2 gcell
edges over (8 in ``top-route-11``), and the router left no DRC marker; its final report read +21.3
ps and +12.5 ps. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` then ran as one command
on ``ef47100`` (signoff-7) in 1 h 45 min. It redid no stage of either layout, only the partition's
views, which came out equal, and the two equivalence proofs were up to date from earlier runs on
the same netlists and RTL; both were run again afterwards, equivalent.

.. code-block:: text

   SIGNOFF PASS afq_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  bench        16 of 16 items passed, 193 s
   PASS  slack        36 of 36 items passed, 1698 s
   PASS  ir           2 of 2 items passed, 5094 s
   SIGNOFF PASS afq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing slow func: setup 21.3 ps, hold 30.9 ps: PASS
   flat timing fast func: setup 218.4 ps, hold 11.1 ps: PASS
   11 passed, 0 failed

=================================  ==============================  ==============================
Figure of afq_top                  signoff-6 (``top-route-11``)    signoff-7 (``top-route-12``)
=================================  ==============================  ==============================
Setup slack, SS                    +43.9 ps                        +31.0 ps (``u_tracker.period_len_q[0]``
                                                                   to ``u_tracker.near_q``)
Hold slack, FF                     +12.1 ps                        +12.0 ps
Flat timing, SS setup and FF hold  +31.3 ps, +11.1 ps              +21.3 ps, +11.1 ps
Synthesized cells                  56,341                          56,610
Power on the workload (TT)         137.8 mW                        137.6 mW
Static drop                        1.58%                           1.71% (VSS; VDD 1.38%)
Mutants (all, control)             28 of 30, 20 of 20              28 of 30, 20 of 20
Bench simulation                   28.8 s                          30.4 s (target 40)
Least hold slack between clocks    33.2 ps, 41.3 ps (FF)           32.8 ps, 56.2 ps (FF)
=================================  ==============================  ==============================

The partition's figures are those of signoff-6 to the digit (+89.3 ps, +10.0 ps, 21.91 mW, 0.83%,
29 of 30 and 19 of 20). The top's two survivors are #16 and #28, the same mutants as in signoff-6,
which change nothing at the ports as argued under signoff-4 (``make_signoff.rst``, where the head
pointer's is #27). The worst setup path is in the fence tracker's period compare, which the mend
did not touch; the 13 ps it lost came with the new synthesis and placement. The hold queue's own
paths were not compared between the two runs.

Not run: ``signoff run --release``, DRC draws beyond each run's own sample, and a model of the hold
queue's banks with several releasing queues (``model/pipeline.m`` covers one).
