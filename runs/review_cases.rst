Directed tests for the second review of the plan
================================================

Six cases from a second review of the plan (rows R22 to R27 of the design review) were each written
as a directed test and run on the design as it stood (the RTL of ``e12b454``), before any change. ``make bench`` (Verilator, seed 1; seeds 2 and 3 agree):

======================  ========  ==============================================================
Test                    Before    Failing line or figure
======================  ========  ==============================================================
``replay_stream``       pass      64 of 64 NAKs met all lanes streaming; at most 501 flits
                                  unacknowledged with far-end limits of 1020 and acks frozen
``write_stream``        fail      ready[0] never fell on every lane in 876 cycles; atomic not
                                  released 876 cycles after it was accepted
``far_held``            pass      fabric buffer peak 64 of 64; far-end credit 64 after the 40
                                  held credits returned
``lost_acks``           fail      no entry expired 2113 cycles after the last acknowledgment
``cfg_reset_epoch``     fail      EPOCH reads 0 (expected 3), RX_SIZE_VC<v> read 64; the next
                                  core reset repeats the session in use
``double_reset``        fail      atomic 00000007 to peer 9 released with 1 earlier write
                                  unacknowledged (a stale acknowledgment met the new tag)
======================  ========  ==============================================================

Before the fix, ``replay_stream`` also failed on two broken copies of the transmit logic (input
queue not filled, retransmit-space limit removed), so it sees the case it is written for.

Fix and result
--------------

Commit ``7b050c2`` adds the head-wait bound, entry expiry with discards, the register-reset rule for
``EPOCH``, ``CORE_RESETS``, ``RX_SIZE_VC<v>`` and ``ACK_LIFETIME``, and the hold after a close core
reset (the interface document, Fence tracker, Hold queue and Reset behaviour). All 17 tests pass:

.. code-block:: text

   PASS replay_stream   FIGURE naks_with_lanes_streaming 64 FIGURE peak_unacked_flits 501
   PASS write_stream    FIGURE head_wait_to_write_hold_cycles 516 FIGURE release_wait_cycles 800
                        FIGURE write_hold_cycles 281
   PASS far_held        FIGURE far_held_peak_occupancy 64 FIGURE far_credit_after_return 64
   PASS lost_acks       FIGURE expiry_after_last_ack_cycles 1830 FIGURE expired_hold_cycles 2058
                        FIGURE new_ack_to_release_cycles 12
   PASS cfg_reset_epoch FIGURE restart_credit_vc0 96 ... vc3 100
   PASS double_reset    FIGURE write_hold_cycles 4105
   17 passed, 0 failed

Both fixed latencies stay at 7 and 12 cycles and the release rate at one per cycle. Synthesis of the
top grew from 42,087 to 47,980 cells (8,607 flops); the 16 head-wait counters take about 2,200 of
them. The estimate of the slack at synthesis stayed at about +2 to +5 ps.

The sign-off runs the bench at most twelve times, so the 17 tests run there as twelve runs, some
holding several tests that each start from a power-on (``designs/afq_top.json``).

Not done: the Murphi models were not extended to the new rules; the expiry and the head-wait bound
are covered by the directed tests and the RTL's assertions only.
