Protocol models
===============

The link protocol and the tracker and hold-queue pipeline are checked as two Murphi models with
rumur. ``model/run_models.sh`` builds and runs them from the repository root into ``build/model/``
with 4 threads and a limit of 300 s each. Besides the models it runs broken variants that must
fail, so that every check is seen to fail once. It prints the state count and verdict of each run
and exits non-zero on any error, deadlock, time-out or unexpected pass. The whole run takes about
eleven minutes. It needs the Debian package ``rumur`` and is not part of CI.

Results
-------

Run on 2026-12-20 with ``sh model/run_models.sh``:

===================================  =========  ======  ==============================================
Run                                  States     Time    Verdict
===================================  =========  ======  ==============================================
``link``                             8,364,143  101 s   passes, liveness included
``link_one_reset_each``              1,087,613  11 s    passes, liveness included
``link_keep_count``                  7,645,821  95 s    passes, liveness included
``link_repeat_session``              6,943,224  80 s    passes, liveness included
``pipeline``                         290,440    121 s   passes, liveness included
``link_clear_count``                 11,115     < 1 s   fails as expected (both UP in stale sessions)
``link_count_wraps``                 42,833     < 1 s   fails as expected (four resets of one end)
``link_first_handshake``             8,265      < 1 s   fails as expected
``link_three_code``                  90         < 1 s   fails as expected (restart without a reset)
``link_full_limit``                  152,482    1 s     fails as expected (receive buffer overrun)
``link_no_replay_timer``             5,341,732  68 s    fails as expected (flits do not drain)
``link_no_renew``                    6,378,573  92 s    fails as expected (an end stays in INIT)
``link_repeat_no_renew``             4,870,946  71 s    fails as expected (an end stays in INIT)
``pipeline_early_lookup``            214        < 1 s   fails as expected (R1)
``pipeline_free_ignores_pending``    40         < 1 s   fails as expected (R2)
``pipeline_ready_ignores_pending``   2,537      < 1 s   fails as expected (R3)
===================================  =========  ======  ==============================================

The state count of a failing run changes from run to run with the timing of the threads.

The link protocol of interface.rst holds with up to three core resets of either end. Its first
revision, in which a core reset cleared the session count (``CLEAR_COUNT``), failed when one end
was reset twice before the far end took the session in between (finding 4 below). The count now
starts after a core reset from the number of core resets modulo 4, which the ``cfg_clk`` domain
keeps, and the model's default follows that rule. ``KEEP_COUNT`` (a core reset advances the count
by one) passes as well. Four core resets of one end, none of whose sessions the far end takes,
repeat a session and fail (``link_count_wraps``), so the rule lowers the risk without removing it.

One of the three resets may also be a reset of both domains or a power cycle of one end. Either
returns the epoch and the base of the count to zero, so the session that follows can be one that
the far end still holds (finding 5 below). The two rules that interface.rst adds for this are the
model's default. Without the renew rule (``link_no_renew``), or without both rules
(``link_repeat_no_renew``), an end can stay in INIT for ever. With the renew rule alone
(``link_repeat_session``) the model passes too. The design also takes the next count, because a
far end that is UP then restarts while the end is still in reset, not a round trip after it.

Link model
----------

``model/link.m`` holds one link with end A as transmitter and end B as receiver. Both ends run the
INIT, READY and UP machine of interface.rst with a session number and an echo in every header. The
B-to-A data path is the mirror image and is left out, so A sends only INIT, READY and idle ACK
headers besides its flits, and B sends headers with ``ack``, the code and the credit limit.

================================  =====  ======================================================
Size                              Value  Reason
================================  =====  ======================================================
``MODULUS``                       4      sequence numbers, twice the window as in the design
``WINDOW``                        2      unacknowledged flits
``SIZE``                          1      receive buffer slots of the one VC modelled
``LIMIT_MODULUS``                 4      credit limits, twice the largest credit
``DEPTH``                         2      headers in flight each way
``COUNTS``                        4      values of the session count, as in the design
``RESETS``                        3      core resets per run, of either end
``RESETS_PER_END``                3      core resets of one end per run
``FULL_RESETS``                   1      of those, resets of both domains or power cycles
================================  =====  ======================================================

A session number is ``epoch * COUNTS + count``, with a 1-bit epoch that flips at a core reset and a
2-bit count that advances at every restart. At a core reset the count is set from a base that
advances at every core reset, as the design sets it from the count of core resets. The widths are
the design's, so every repeat of a session that the design can reach within three core resets is
explored.

Rules fire in any order. A sends a header whenever its channel has room, with a new flit (UP, no
replay pending, window and credit open), a replayed flit, or no flit. The replay timer fires at any
time while flits are unacknowledged. The head of either channel can be lost, which B in UP treats as
a gap. The fabric returns B's credits at any time, also outside UP. A core reset of either end is
one step at any time. Headers already in flight stay in the channels, so the model covers a reset
that is shorter than the time a header takes to cross the link.

A reset of both domains clears the end's epoch, base and count. An end that would then take the
session it held takes the next count, as the design does. A power cycle clears them too, but the
end no longer knows the session it held, so it may repeat it. Either is one step, taken only when
both ends are UP and every header in flight is an ACK or NAK of their current sessions, so the link
has been UP for a round trip. An end in INIT that receives ACK or NAK echoing its own session
advances its count.

The model checks these properties:

- A restart happens only on a header sent after a core reset of the far end that the end has not
  yet taken, so each core reset restarts the far end at most once and the ends never restart each
  other in a loop (ghost count of core resets on every header).
- When both ends are UP, each holds the other's current session as ``seen`` and has taken every
  core reset of the other. Together with the liveness check below, every core reset that finds the
  far end UP restarts it exactly once.
- B accepts only flits that A sent while it held B's current session, all from one session of A,
  each exactly once and in order (ghost session and index on every flit).
- B never accepts a flit into a full receive buffer, and A's credit in UP never exceeds ``SIZE``.
- An acknowledgment reaching A in UP lies inside the window of unacknowledged flits. interface.rst
  has such an acknowledgment ignored, but the model treats it as an error because it can only come
  from another session. A NAK from A is also an error.
- From every state, both ends UP is reachable, and so is both ends UP with every flit acknowledged
  (rumur ``liveness``, checked from every state found). No deadlock in rumur's stuttering sense.

Decisions taken in the model:

- A header that brings an end UP carries no accepted flit. Its flit is dropped without a NAK and the
  replay timer recovers it. A takes ``ack`` and the credit limit from it. B drives ``ack`` and the
  limit from its registers in every header, so a READY header that brings A UP carries a limit too.
  interface.rst should say what the limit fields of an INIT or READY header hold.
- ``seen`` is cleared by a core reset and kept at a restart. No rule reads it in INIT.
- The fabric drains B's receive buffer before B's core reset ends. At a restart caused by A, the
  flits still held lower B's starting limit as interface.rst now requires.

Findings
~~~~~~~~

The first three findings were made on the handshake without session numbers and are kept as
switches that must fail. With the invariant on sessions added, these variants now stop at that
invariant first. The restart and flit checks still fail on them further on (``--max-errors``).

#. ``FIRST_HANDSHAKE``, the INIT/READY handshake on the code alone. One core reset makes the ends
   restart each other twice, because an end cannot tell a READY or ACK sent before the far end's
   reset from one sent after it. A flit of A's old session can also be accepted after B restarts.
   The plain three-code scheme (``THREE_CODE``) fails at once, without any reset, when a second INIT
   of A restarts B after the first brought it UP.
#. ``FULL_LIMIT``, the limit at INIT starting at ``SIZE``. When B restarts because A was reset, its
   fabric can still hold flits of the old session, and A overruns the buffer. The held-flit rule of
   interface.rst passes.
#. ``NO_REPLAY_TIMER``, replay on NAK only. A flit dropped in the header that brings B UP, or lost
   with no later flit to show the gap, is never sent again, so the flits do not drain. The replay
   timer is required.
#. Two core resets of one end. The shortest trace, 12 steps with the full 2-bit count:

   a. A sends INIT in session {0,0} and is core reset to {1,0}.
   b. B takes the old INIT, goes READY and sends READY echoing {0,0}.
   c. A takes it, goes READY and sends READY in {1,0}. A is core reset again, back to {0,0}.
   d. A takes two more of B's READY headers, both echoing {0,0}, and goes UP with B's session.
   e. B takes A's READY of {1,0}, which echoes B's session, and goes UP with ``seen`` {1,0}.

   Both ends are UP, but B holds A's session of before the second reset. With the invariant on
   sessions removed, a 14-step trace of the same kind ends in the acceptance of a flit of an old
   session: B is core reset twice while A is READY, A goes UP on B's READY from before the resets,
   B goes UP on A's READY that echoes its old session {0,0}, and B then accepts the flit A sent to
   that old session. Restarts without a core reset of the far end follow in other traces. The
   design reaches this when the far end has not taken the session between the two resets by the
   time the second ends, because the resets follow within the link's round trip or because the
   headers of that session are lost.

#. Resets of both domains. With the rules of the previous revision, an end whose session was
   {0,0} takes it again after a reset of both domains. A far end that is UP in it ignores the INIT
   as old and sends only ACK, so the end waits in INIT until it is reset once more. The next-count
   rule fixes that case, but not the trace that both ``link_repeat_no_renew`` and ``link_no_renew``
   end in: A is core reset to {1,1} and B comes UP in it, A is reset in both domains to {0,0}, and A
   is core reset again before B has taken {0,0}. The base restarted from zero, so A takes {1,1}
   again, B ignores its INIT, and with the resets spent A waits in INIT for ever (a liveness
   failure). After a power cycle the end has no session to compare with at all. The renew rule ends
   both.

   Without the guard on the link being UP for a round trip, the model finds traces in which the
   two ends reach UP without the far end taking the reset, which the invariant on sessions flags.
   In one, a reset of both domains follows a restart of the end, and the far end's READY headers
   in flight still echo the session before the restart, which the cleared base gives again. In
   another, a power cycle comes during a handshake and the far end comes UP on the end's READY from
   before it. The design reaches these only when the reset of both domains follows a session
   change or a handshake within the link's round trip, like the four core resets of
   ``link_count_wraps``.

We adopted the base rule above in interface.rst, and ``CLEAR_COUNT`` keeps the failing rule as a
variant that must fail. Because the model takes a core reset as one step, we also require a core
reset of at least 8 cycles (interface.rst, Reset behaviour), and the design sends INIT headers of
the new session from the twelfth cycle of a core reset. For resets of both domains we adopted the
next-count and renew rules, and ``REPEAT_SESSION`` and ``NO_RENEW`` keep the earlier rules as
variants.

Left out of the link model:

- the B-to-A data path, NAKs sent by A, and more than one VC
- CRC errors that alter a header rather than remove it
- the replay timer's count and its restart rules (the timer may fire at any time)
- the hold of new flits in the partition's queue of four during a replay
- the INIT headers sent while a core is in reset, and reset duration (a reset is one step)
- more than three core resets per run, and more than one reset of both domains or power cycle
- a reset of both domains or a power cycle before the link has been UP for a round trip

Pipeline model
--------------

``model/pipeline.m`` fires one rule per ``core_clk`` edge. The rule takes as inputs a flit on each
lane (idle, a write or an atomic to one of two peers), one acknowledgment arriving from the
network, and whether the link has a VC1 credit for a release. A core reset is a separate rule.

=====================  =====  =============================================================
Size                   Value  Reason
=====================  =====  =============================================================
``LANES``              2      writes and atomics to two peers in one cycle
``PEERS``              2
``ENTRIES``            3      two lanes need two free entries, so two entries would never
                              let a second peer in while one is in use
``COUNT_MAX``          3      2-bit count
``DEPTH``              2      one hold queue
``NET``                4      writes awaiting acknowledgment, one more than ``COUNT_MAX``
                              so that a count could wrap
``RESETS``             1
=====================  =====  =============================================================

The pipeline in the model:

- A write is looked up in its acceptance cycle. It hits an entry in use for its peer, or takes the
  lowest free entry, and two lanes to one new peer share the entry. The entry's pending increments
  are registered and added to the count in the next cycle.
- An arriving acknowledgment is registered at the tracker input, decoded in the next cycle (dropped
  for the other epoch or a free entry) and subtracted in the add of the cycle after.
- An entry is in use while its count or pending increments are non-zero. Its peer is forgotten when
  both are zero.
- The head of the hold queue looks up its peer from the cycle after its acceptance. It becomes
  eligible when no entry in use holds its peer, and stays eligible. An eligible head is released in
  the same cycle if the link has credit, one per cycle.
- ``ready[0]`` is registered. It is low when fewer than ``LANES`` entries are free or when any
  entry's count plus pending increments plus ``LANES`` exceeds ``COUNT_MAX``. ``ready[1]`` is low
  while the queue is full. At most one lane carries an atomic in a cycle.
- A core reset clears the tracker, the queue and the registers and flips the epoch. Writes already
  sent stay in the network, and their acknowledgments arrive with the old epoch.

The model checks these properties:

- An atomic is never released while a write to its peer accepted before it, in an earlier cycle or
  on a lower lane of its cycle, is unacknowledged (R1). Writes from before a core reset are not
  ordered against later atomics.
- An entry is never taken by a new peer while its count or pending increments are non-zero (R2).
- A count never wraps and never goes below zero (R3).
- An acknowledgment never decrements an entry that holds another peer.
- No write is accepted without a free entry, and no atomic into a full queue.
- From every state, a state with no write awaiting acknowledgment and an empty queue is reachable.

All hold. Each broken variant fails with a short trace, which the bench should repeat:

=================================  =========================================================
Variant                            Trace
=================================  =========================================================
``EARLY_LOOKUP``, the head looks   Lane 0 writes peer 0 and lane 1 sends an atomic to peer 0
up in its acceptance cycle         in one cycle, with no entry for peer 0. The atomic is
                                   released in the next cycle.
``FREE_IGNORES_PENDING``, free     Lane 1 writes peer 0 in two adjacent cycles. The second
ignores pending increments         write finds its entry free (count still 0) and takes it
                                   anew.
``READY_IGNORES_PENDING``,         Both lanes write peer 0 in two adjacent cycles. The count
saturation ignores pending         reaches 4 two cycles later.
=================================  =========================================================

Left out of the pipeline model:

- more than one acknowledgment per cycle, and the two slots of an acknowledgment flit
- the 16 queues and their rotating release, the SRAM banks and the enqueue register
- rotating ``ready[1]`` among lanes (either lane may carry the atomic)
- link choice and credit of writes, which never stall
- a second core reset, so an acknowledgment two epochs old (which the 1-bit epoch would accept)
  is not explored
- the holds of ``ready[0]`` and ``ready[1]`` for ``ACK_LIFETIME`` after a core reset, which order
  writes from before the reset against later atomics (interface.rst, Reset behaviour)
