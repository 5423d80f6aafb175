Replay timer warning
====================

Runs of the transmitter mend for review row R64 (``doc/design_review.rst``). The RTL before the mend
is that of ``a4990ad``; the mend is ``c3031e8``, and run signoff-8 signed off both levels on it.

Cause
-----

The replay timer's warning ``timer_near`` (count + 2 at or above the limit) raises
``tx_replay_busy`` at the next edge, and the hit ``timeout_hit`` (count + 1 at or above the limit)
is registered at the same edge. In normal counting the warning turns true one cycle before the hit's
condition, so ``tx_replay_busy`` rises an edge ahead of the hit, and the queue of four inside the
partition holds the flits still in flight. Both compare against ``timeout_q``, which follows
``REPLAY_TIMEOUT`` in every cycle. A value written at or below the count, or at one above it, makes
both conditions true in one cycle, so ``tx_replay_busy`` rose together with the hit. The release
path (grant, release register, link slice, partition input) then delivered a fifth flit after the
rise, and the queue had no place for it. The ``>=`` compare of the R60 mend (``d217493``) brought
this about; before it the hit waited for the count to wrap and so always followed the warning.

``review_timeout_release_run`` drives the case at the ports: sixty atomics to one peer on link 0
behind a write, far end 0 stops moving its ``ack`` field once the write is in, the write's
acknowledgment lets the run go at one atomic per cycle, and ``REPLAY_TIMEOUT`` goes from 2000 to 13
about 19 cycles into the run. A watcher on ``link0_tx`` checks that every atomic of the run is sent
new exactly once, in acceptance order with consecutive ``seq``.

Fix
---

A register ``timer_warned`` holds the warning of the previous cycle, and the hit needs it. In
normal counting that changes nothing, since the warning is always a cycle ahead. A value written
below the count now fires the timer one cycle later than before, so the first replayed flit comes
13 cycles after the handshake of the write (8 after the register changes), where it came 12 after.

Tests before and after
----------------------

Verilator; seeds 1 to 4 alike.

================================  =========================================  ==============================
Test                              ``a4990ad``                                ``c3031e8``
================================  =========================================  ==============================
``review_timeout_release_run``    assertion ``input_flit_never_dropped``     PASS, all 60 atomics sent as
                                  at 191 ns; the test's own check: atomic    ``seq`` 1 to 60, replay 13
                                  33 of 60 never sent, atomic 34 went as     cycles after the handshake
                                  ``seq`` 33 at edge 249
``review_timeout_below_count``    PASS, replay 12 cycles after each write    PASS, 13 cycles
``latency``                       NAK to replay 7, acknowledgment to         the same
                                  release 12
================================  =========================================  ==============================

With assertions compiled in, the simulator stops at the partition's assertion before the test's own
check is reached; the test's message above comes from a run with the assertion's stop lifted
(``+verilator+error+limit+100``), and the four-state simulator reports both. ``make bench`` passed
on ``c3031e8`` (58 passed, 0 failed), and so did the four-state list (55 passed, 0 failed), both
before the test of R65 below was added.

Layout and sign-off
-------------------

Both levels were laid out again from synthesis on the unchanged floorplans and scripts, the
partition in under a minute and the top in 3 minutes, on 8 threads.

.. image:: afq_link_route_12.png
   :width: 240

The partition (``link-route-12``) synthesized to 10,153 cells (10,159 before). The flow's own
figures at global route were SS setup +30.9 ps and FF hold +10.2 ps, with no gcell edge over, and
the router left no marker. Its worst path at routing lay in the receiver's limit arithmetic
(``u_rx.rx_out_flit[0]`` to ``u_rx.local_limit[11]``), which the mend did not touch; the mapping of
that adder chain came out slower than in ``link-route-11``.

The top (``top-route-13``) synthesized to 56,784 cells (56,610 before) against the new partition views. Global
routing left 2 gcell edges over (10 after the repairs' incremental routing, all with free tracks),
and the router left no marker; the flow's own figures were SS setup +14.9 ps and FF hold +10.1 ps
at global route, +18.5 ps and +12.3 ps in its final report.

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` then ran as one command on ``44433ec``
(signoff-8) in 88 minutes. It redid no stage of either layout, only the partition's views. The two
equivalence proofs had been run on the same netlists just before, equivalent.

.. code-block:: text

   SIGNOFF PASS afq_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 1198 s
   PASS  routing      6 of 6 items passed, 4571 s
   SIGNOFF PASS afq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing slow func: setup 18.5 ps, hold 31.3 ps: PASS
   flat timing fast func: setup 219.3 ps, hold 8.1 ps: PASS
   11 passed, 0 failed

=================================  ==============================  ==============================
Figure                             signoff-7                       signoff-8
=================================  ==============================  ==============================
afq_link setup slack, SS           +89.3 ps                        +51.3 ps (``u_tx.oldest[1]`` to
                                                                   ``u_tx.h1_part[138]``)
afq_link hold slack, FF            +10.0 ps                        +12.4 ps
afq_link power, static drop        21.91 mW, 0.83%                 21.85 mW, 0.94% (VDD)
afq_link synthesized cells         10,159                          10,153
afq_top setup slack, SS            +31.0 ps                        +28.1 ps (``u_queue.head_q[11][1]``
                                                                   to ``u_queue.next_lookup_q[7]``)
afq_top hold slack, FF             +12.0 ps                        +9.9 ps
Flat timing, SS setup and FF hold  +21.3 ps, +11.1 ps              +18.5 ps, +8.1 ps
afq_top synthesized cells          56,610                          56,784
Power on the workload (TT)         137.6 mW                        138.3 mW
Static drop at the top             1.71% (VSS)                     1.58% (VSS; VDD 1.48%)
Mutants, afq_link (all, control)   29 of 30, 19 of 20              29 of 30, 19 of 20
Mutants, afq_top (all, control)    28 of 30, 20 of 20              28 of 30, 19 of 20
Bench simulation of the top        30.4 s                          27.9 s (target 40)
Least hold slack between clocks    32.8 ps, 56.2 ps (FF)           31.0 ps, 31.8 ps (FF)
=================================  ==============================  ==============================

The partition's drop of 0.94% stands 0.06 points under its limit of 1%, at a repair buffer near
the north edge. The survivors in "all" are the same as in signoff-7 at both levels (``used[2]`` of
the partition's queue, and #16 and #28 at the top, argued in ``make_signoff.rst``); the partition's
control survivor is ``u_rx.chk_valid`` as before.

A new control survivor at the top
---------------------------------

Survivor #99 of the top holds ``!timeout_hit`` at 1 in ``timer_near`` of ``u_link3``. Reading it
shows a fault of the mend, not a gap of the tests. While the hit is set, ``timer_near`` is 0, so
``timer_warned`` is 0 in the next cycle. With ``REPLAY_TIMEOUT`` at 1, a hit that meets an
advancing acknowledgment is dropped and the timer restarts, and the next hit then comes a cycle
later than the interface document's ``REPLAY_TIMEOUT`` + 8 cycles after that acknowledgment. The
mutant behaves as the document says, so no test can kill it while the fault stands. This is row
R65 (``doc/design_review.rst``).

``review_timeout_ack_at_hit`` shows it at the ports. It sweeps the edge at which link 1's far end
lets its ack field move over a whole replay period, at ``REPLAY_TIMEOUT`` 1 to 3, and checks every
timeout replay at its exact edge. On ``c3031e8`` it fails::

   BENCH FAIL 279: review_timeout_ack_at_hit: REPLAY_TIMEOUT 1, 3 atomics from seq 6, one ack at
   offset 2: timeout replay from seq 8 at link1_tx at edge 279, expected at 278

A hit keeps ``tx_replay_busy`` high by itself, so ``timer_warned`` may take it too without losing
the lead. With that term the test passes (50 cases, 163 replays, 7 acknowledgments in the cycle of
a hit), and so does ``review_timeout_release_run``. The term was laid out as a trial: the
partition came out at +45.0 ps in the flow's own figures, but the top's global route on the new
synthesis left 29 gcell edges over, against the flow's stop at 10, so it was neither routed nor
signed off. The tree keeps the signed-off RTL, and the test runs in the bench script as a known
failure, outside the sign-off bench.

Not run: ``signoff run --release``, DRC draws beyond each run's own sample, a layout of the R65
term that passes global route, and its sign-off.
