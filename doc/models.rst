Protocol models
===============

The link protocol and the tracker and hold-queue pipeline are checked as two Murphi models with
rumur. ``model/run_models.sh`` builds and runs them from the repository root into ``build/model/``
with 4 threads and a limit of 300 s each. Besides the models it runs broken variants that must
fail, so that every check is seen to fail once. It prints the state count and verdict of each run
and exits non-zero on any error, deadlock, time-out or unexpected pass. It needs the Debian package
``rumur`` and is not part of CI.

The pipeline model follows the expiry rules of the design after rows R29 to R31 of the design
review were fixed: atomics are fenced at acceptance, an expired entry is in quarantine for two
boundaries and is then written off by the sweep. It also follows the tracker's present rule for a
new ``FENCE_TIMEOUT``. The value is taken at an edge only if the cycle before it has no entry in
quarantine and is not a boundary cycle, and then:

- a larger value, or any value while the period length is 0, at once
- a smaller value above 0 only if no entry is at risk in that cycle
- a 0 at once, except in the last cycle of a period while an entry is at risk

In the tracker this is ``period_take`` (the design review, R50 and R54). The model found three
faults on two earlier rules (pipeline findings below), and the present rule fixes all three.

Results
-------

Run model-5 is one run of ``sh model/run_models.sh``, on a machine shared with other jobs, after the
hold queue's banks were added to the pipeline model (``BANKS``, below) for the bank arbitration of
R51. It took 1,432 s in all and exited 0:

=====================================  ==========  ======  ============================================================
Run                                    States      Time    Verdict
=====================================  ==========  ======  ============================================================
``link``                               8,364,143   98 s    passes, liveness included
``link_one_reset_each``                1,087,613   12 s    passes, liveness included
``link_keep_count``                    7,645,821   94 s    passes, liveness included
``link_repeat_session``                6,943,224   83 s    passes, liveness included
``pipeline``                           311,662     142 s   passes, liveness included
``pipeline_expiry``                    1,016,512   180 s   passes, liveness included
``pipeline_expiry_reset``              237,252     44 s    passes, liveness included
``pipeline_expiry_head_wait``          573,767     129 s   passes, liveness included
``pipeline_head_wait``                 48,797      16 s    passes, liveness included
``pipeline_timeout_off``               348,308     65 s    passes, liveness included
``pipeline_timeout_lowered``           303,933     60 s    passes, liveness included
``pipeline_banks``                     46,574      1 s     passes
``link_clear_count``                   2,065       < 1 s   fails as expected (both UP in stale sessions)
``link_count_wraps``                   28,799      < 1 s   fails as expected (four resets of one end)
``link_first_handshake``               8,048       < 1 s   fails as expected
``link_three_code``                    130         < 1 s   fails as expected (restart without a reset)
``link_full_limit``                    191,378     < 1 s   fails as expected (receive buffer overrun)
``link_no_replay_timer``               5,341,732   59 s    fails as expected (flits do not drain)
``link_no_renew``                      6,378,573   78 s    fails as expected (an end stays in INIT)
``link_repeat_no_renew``               4,870,946   55 s    fails as expected (an end stays in INIT)
``pipeline_early_lookup``              221         < 1 s   fails as expected (R1)
``pipeline_free_ignores_pending``      84          < 1 s   fails as expected (R2)
``pipeline_ready_ignores_pending``     1,147       < 1 s   fails as expected (R3)
``pipeline_expired_head_released``     236,067     5 s     fails as expected (released before its write)
``pipeline_discard_released``          207,746     4 s     fails as expected (discarded and released)
``pipeline_discard_uncounted``         210,219     5 s     fails as expected (neither released nor counted)
``pipeline_free_ignores_queue``        810,690     27 s    fails as expected (freed with a fenced atomic)
``pipeline_free_ignores_age``          437,592     13 s    fails as expected (freed with a write in flight)
``pipeline_discard_not_owed``          12,438      < 1 s   fails as expected (window larger than the queue)
``pipeline_hold_ignores_window``       109,979     3 s     fails as expected (write meets an expired entry)
``pipeline_hold_ignores_head``         3,034       < 1 s   fails as expected (write while a head is overdue)
``pipeline_wait_needs_eligible``       34,901      16 s    fails as expected (the head never leaves)
``pipeline_take_ignores_risk``         1,761       < 1 s   fails as expected (finding 2, write meets an expired entry)
``pipeline_off_take_ignores_risk``     354,290     68 s    fails as expected (finding 1, liveness)
``pipeline_off_take_waits_for_risk``   45,154      1 s     fails as expected (finding 3, deadlock)
``pipeline_off_zero_at_period_end``    356,461     70 s    fails as expected (finding 1, liveness)
``pipeline_read_gives_way``            3,870       < 1 s   fails as expected (R51, the run misses a release)
=====================================  ==========  ======  ============================================================

The passing runs of model-4 explore the same states in model-5, since ``BANKS`` switches the rest
of the model off.

The state count of a failing run changes from run to run with the timing of the threads. ``pipeline_expiry`` is the run closest to the limit. An earlier run on a busier machine reached
the limit with it.

The link protocol of the interface document holds with up to three core resets of either end. Its first
revision, in which a core reset cleared the session count (``CLEAR_COUNT``), failed when one end
was reset twice before the far end took the session in between (finding 4 below). The count now
starts after a core reset from the number of core resets modulo 4, which the ``cfg_clk`` domain
keeps, and the model's default follows that rule. ``KEEP_COUNT`` (a core reset advances the count
by one) passes as well. Four core resets of one end, none of whose sessions the far end takes,
repeat a session and fail (``link_count_wraps``), so the rule lowers the risk without removing it.

One of the three resets may also be a reset of both domains or a power cycle of one end. Either
returns the epoch and the base of the count to zero, so the session that follows can be one that
the far end still holds (finding 5 below). The two rules that the interface document adds for this are the
model's default. Without the renew rule (``link_no_renew``), or without both rules
(``link_repeat_no_renew``), an end can stay in INIT for ever. With the renew rule alone
(``link_repeat_session``) the model passes too. The design also takes the next count, because a
far end that is UP then restarts while the end is still in reset, not a round trip after it.

Link model
----------

``model/link.m`` holds one link with end A as transmitter and end B as receiver. Both ends run the
INIT, READY and UP machine of the interface document with a session number and an echo in every header. The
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
- An acknowledgment reaching A in UP lies inside the window of unacknowledged flits. the interface document
  has such an acknowledgment ignored, but the model treats it as an error because it can only come
  from another session. A NAK from A is also an error.
- From every state, both ends UP is reachable, and so is both ends UP with every flit acknowledged
  (rumur ``liveness``, checked from every state found). No deadlock in rumur's stuttering sense.

Decisions taken in the model:

- A header that brings an end UP carries no accepted flit. Its flit is dropped without a NAK and the
  replay timer recovers it. A takes ``ack`` and the credit limit from it. B drives ``ack`` and the
  limit from its registers in every header, so a READY header that brings A UP carries a limit too.
  the interface document should say what the limit fields of an INIT or READY header hold.
- ``seen`` is cleared by a core reset and kept at a restart. No rule reads it in INIT.
- The fabric drains B's receive buffer before B's core reset ends. At a restart caused by A, the
  flits still held lower B's starting limit as the interface document now requires.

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
   the interface document passes.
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

We adopted the base rule above in the interface document, and ``CLEAR_COUNT`` keeps the failing rule as a
variant that must fail. Because the model takes a core reset as one step, we also require a core
reset of at least 8 cycles (the interface document, Reset behaviour), and the design sends INIT headers of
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
network, and whether the link has a VC1 credit for a release. Separate rules stand for the events
that a cycle does not choose: a core reset, a write lost in the network, the opening of the window
before a period boundary, a head that has waited ``HEAD_WAIT`` cycles, and register writes of
``FENCE_TIMEOUT``. Both peers map to the one hold queue, as two peers with equal ``peer[3:0]`` do.

Switches select the features of a run, and ``model/run_models.sh`` sets the sizes of each run:

==============================  =====  =====  =======  ===  ======  ====================================
Run                             Lanes  Peers  Entries  Net  Resets  Features
==============================  =====  =====  =======  ===  ======  ====================================
``pipeline``                    2      2      3        4    1       none
``pipeline_expiry``             1      2      2        3    0       ``EXPIRY``
``pipeline_expiry_reset``       1      1      2        3    1       ``EXPIRY``
``pipeline_expiry_head_wait``   1      1      2        3    0       ``EXPIRY``, ``HEAD_WAIT``
``pipeline_head_wait``          2      2      3        4    0       ``HEAD_WAIT``, ``STREAM``
``pipeline_timeout_off``        1      1      2        3    0       ``EXPIRY``, ``TIMEOUT_OFF``
``pipeline_timeout_lowered``    1      1      2        3    0       ``EXPIRY``, ``TIMEOUT_LOWERED``,
                                                                     ``TIMEOUT_RAISED``
``pipeline_banks``              n/a    n/a    n/a      n/a  0       ``BANKS`` alone, ``STAGING`` 6
==============================  =====  =====  =======  ===  ======  ====================================

Every run has a 2-bit count (``COUNT_MAX`` 3), a hold queue of depth 2 and a window (``LEAD``) of
5 cycles. The sizes were chosen as follows:

- Two lanes carry writes and atomics to two peers in one cycle. Two lanes need two free entries,
  so with two entries a second peer could never get in while one is in use, and ``ENTRIES`` is 3.
  ``NET`` is one more than ``COUNT_MAX``, so that a count could wrap.
- With one lane, two entries serve two peers, and three writes in the network are enough for a
  lost write, a write still to be acknowledged and a write of the other peer. The expiry runs use
  one lane because every feature multiplies the states. In ``pipeline_expiry``, a core reset took
  the run past 4.5 million states and ``HEAD_WAIT`` past 6 million, both beyond the limit, so these
  are checked with one peer. Expiry with two lanes, three entries and two peers passed once in
  241 s (959,920 states, three writes in the network, no core reset), too close to the limit to
  be kept.
- A core reset took the head-wait run beyond the limit, and the head wait does not depend on it.

``BANKS`` replaces the rest of the pipeline with the hold queue's four SRAM banks under one queue
that releases a run. After each release the queue reads its new head from one bank and, from
another, the nearest peer ahead that it does not know yet, and both reads take their banks before
the oldest staged enqueue write. Atomics are staged into any bank at most one a cycle, as
``ready[1]`` allows, and ``ready[1]`` falls once the writes waiting and those that the readies
already shown can bring would fill the ``STAGING`` registers. The run checks that the run misses no
release, that no write is staged into a full buffer, and that the oldest write waits at most two
cycles. ``pipeline_read_gives_way`` puts back the earlier rule, under which the lookahead read gave
way to two waiting writes, with four registers, and misses a release with only two writes staged.
Reads of other queues and each queue's room are left out, so the bound on the wait holds for one
releasing queue. Where several queues release, reads of peers keep off the bank of a write that has
found it taken three times, which one releasing queue alone never brings about, and the bound of 20
cycles (interface document, Hold queue) rests on the assertion ``staged_write_waits_at_most_19`` in
every run of the testbench.

The pipeline in the model:

- A write is looked up in its acceptance cycle. It hits an entry in use for its peer, or takes the
  lowest free entry, and two lanes to one new peer share the entry. The entry's pending increments
  are registered and added to the count in the next cycle.
- An arriving acknowledgment is registered at the tracker input, decoded in the next cycle (dropped
  for the other epoch, a free entry or an expired entry) and subtracted in the add of the cycle
  after.
- An entry is in use while its count or pending increments are non-zero, and while it is expired.
  Its peer is forgotten when it is free.
- An atomic is fenced at acceptance on the entry that holds its peer and is not written off, or
  on the entry that a write to its peer on the lower lane takes in that cycle. The fence is
  cleared when that entry is freed, which stands for the design's sticky clear and for the ahead
  count that keeps a later owner of the entry from holding the atomic. A head is eligible once its
  fence is clear, from the cycle after its acceptance. An eligible head is released in the same
  cycle if the link has credit, one per cycle. The design registers the head lookup and releases a
  cycle later, and the model folds that cycle in.
- A head fenced on an expired entry (in quarantine or written off) is discarded in its release
  slot, without a credit. The discard is the pulse that ``DISCARDED_ATOMICS`` counts.
- ``ready[0]`` is registered. It is low when fewer than ``LANES`` entries are free, when any entry's
  count plus pending increments plus ``LANES`` exceeds ``COUNT_MAX``, and while the distributor's
  hold register is set. ``ready[1]`` is low while the queue is full. At most one lane carries an
  atomic in a cycle.
- A core reset clears the tracker, the queue and the registers and flips the epoch. Writes already
  sent stay in the network, and their acknowledgments arrive with the old epoch.

With ``EXPIRY``, periods are not counted. The window before a boundary may open in any cycle. If an
entry is at risk (in use, not expired, and a boundary passed without an acknowledgment), the
boundary comes ``LEAD`` cycles after the window opens. Otherwise it comes at once, because no entry
can come at risk inside a window. The rest follows the design's registers:

- At a boundary, an entry at risk expires unless an acknowledgment naming it is decoded in that
  cycle, and its count goes to zero. Other entries in use come at risk. A decoded acknowledgment
  takes its entry out of risk in any cycle.
- The expiry hold is set by any entry in quarantine, and by the window while an entry is at risk.
  It sets the distributor's hold in the next cycle, which lowers ``ready[0]`` in the cycle after.
- An expired entry is in quarantine until two boundaries have passed, and the sweep writes it off
  in the next cycle. Lanes pass over an entry written off in or before their cycle, and a write to
  its peer takes a new entry.
- Each entry keeps the atomics its queue held when it was taken (ahead), and a written-off entry
  counts the atomics held at the write-off (its window). Both drop at every grant of the queue. The
  entry is marked for release once the window is no larger than ahead, one cycle after the
  write-off at the earliest, and it is freed at the next edge.
- A write may be lost at any time, which stands for a far end's core reset or a flit lost in
  flight. ``FENCE_TIMEOUT`` is longer than the longest acknowledgment time, so a write still
  unacknowledged at the second boundary after it left is lost.

``LEAD`` of 5 is the least with which the model's hold stops the lookups before the boundary and the
last pending increment reaches its count. In the design the hold stops the lookups four cycles after
the window opens, and the last increment reaches its count two cycles later, so the lead of 8 leaves
two cycles to spare.

With ``HEAD_WAIT``, a separate rule marks the head as having waited ``HEAD_WAIT`` cycles, in any
cycle while it is held, which stands for every value above 0. From the next cycle the head is
overdue. The overdue register sets the distributor's hold, which lowers ``ready[0]``. The wait
starts again in the cycle after a new head takes over, so the overdue state lasts one cycle past the
head that left, as in the design. With ``STREAM``, every lane carries a write to the head's peer in
every cycle in which an atomic is held and ``ready[0]`` is high, as far as the network has room.
This is the stream of R23, and under it the liveness check below shows that the head leaves.

A rule that changes ``FENCE_TIMEOUT`` stands for the edge at which the tracker takes a value
written earlier. The cycle before that edge sets two registers as the tracker judges it: ``take``
when no entry is in quarantine and it is not a boundary cycle, and ``risk`` when an entry is at
risk. The boundary of the next cycle is registered at that edge from the old length, so the window
is at ``LEAD`` after the edge exactly when the cycle before was the last of its period. A rule fires
only while ``take`` is set and clears it, so at most one value is taken per edge. The checker may
also leave a value untaken, which covers a write that comes later or a value that waits.

- ``TIMEOUT_OFF`` takes 0 and a value above 0 in turn. A 0 waits for ``risk`` to clear only while
  the window is at ``LEAD``. A value above 0 taken while the length is 0 needs only ``take``. The
  boundary and window of the next cycle are already registered, so a 0 ends them only after that
  cycle.
- ``TIMEOUT_LOWERED`` takes a lower value while ``risk`` is clear. It moves the boundary to a later
  cycle of the window, or ends the period without a boundary.
- ``TIMEOUT_RAISED`` takes a higher value whenever ``take`` is set. It moves the boundary to an
  earlier cycle of the window, or out of it, and the window then opens again later.

No value moves a boundary that is already registered (window at ``LEAD``). The model applies a lower
or higher value to the cycle after the edge, a cycle earlier than the tracker, which only adds
traces: the tracker's own timing is the same rule fired one edge later, where ``take`` is still set
and ``risk`` is no higher unless that cycle was a boundary, and after a boundary the new period is
one that the window rule already covers.

Each write in the network carries ghost fields: the queue slots of the atomics it is older than,
whether it was lost, whether it was given up (its entry expired while it was outstanding), and
whether a boundary has passed since it left.

The model checks these properties:

- An atomic is never released while a write to its peer accepted before it, in an earlier cycle or
  on a lower lane of its cycle, is unacknowledged or lost (R1). A write whose entry expired before
  the atomic was accepted is exempt, and writes from before a core reset are not ordered against
  later atomics.
- An atomic leaves its queue once, either released or discarded and counted, never both and never
  neither.
- An expired entry is freed only when no atomic fenced on it is still queued, and no write tagged
  with it can still be acknowledged (quarantine and window). The window waits for every atomic
  the queue accepted while the entry was in use, which is stricter.
- A written-off entry never counts more atomics than its queue holds. Its window is the atomics at
  the front of the queue that were held at the write-off, and every atomic that leaves, released
  or discarded, takes one off it.
- No write meets an expired entry. No lookup hits an entry that is expired or expires in that cycle,
  and no increment is pending when its entry expires, so every accepted write is counted.
- From the fourth cycle in which a head is overdue (has waited ``HEAD_WAIT`` cycles) until the hold
  ends, no write is accepted. The three cycles before are those of the overdue register, the
  distributor's hold and the ready register.
- An entry is never taken by a new peer while its count or pending increments are non-zero (R2).
- A count never wraps and never goes below zero (R3).
- An acknowledgment never decrements an entry that holds another peer.
- No write is accepted without a free entry, and no atomic into a full queue.
- From every state, a state with no write awaiting acknowledgment, an empty queue and every entry
  free is reachable, and there is no deadlock in rumur's stuttering sense. Lost writes leave the
  network once they are given up and no atomic waits for them, so with ``EXPIRY`` the check also
  covers the end of every expiry and quarantine. With ``STREAM`` it is the head-wait bound.

All hold in the runs that must pass. Each broken variant fails with a short trace, which the bench should repeat:

===========================  ======================================================================
Variant                      What is broken, and the trace
===========================  ======================================================================
``EARLY_LOOKUP``             The fence misses a write to its peer on the lower lane. Lane 0 writes
                             peer 0 and lane 1 sends an atomic to peer 0 in one cycle, with no entry
                             for peer 0. The atomic is released in the next cycle.
``FREE_IGNORES_PENDING``     Free ignores pending increments. One lane writes peer 0 in two
                             adjacent cycles. The second write finds its entry free (count still 0)
                             and takes it anew.
``READY_IGNORES_PENDING``    Saturation ignores pending increments. Both lanes write peer 0 in two
                             adjacent cycles. The count reaches 4 two cycles later.
``EXPIRED_HEAD_RELEASED``    A head waiting on an expired entry is released. A write to peer 1 is
                             lost behind an eligible atomic to peer 0. An atomic to peer 1 is
                             accepted in the cycle in which the write's entry expires, and it is
                             released in the next cycle.
``DISCARD_RELEASES``         A discarded head is sent as well. A write to peer 1 is not
                             acknowledged in time, and atomics to peers 1 and 0 are accepted in the
                             window before its entry expires. In the next cycle the head is
                             discarded and sent.
``DISCARD_UNCOUNTED``        A discard is not counted. The same, and the head leaves with no count.
``FREE_IGNORES_QUEUE``       A written-off entry is freed without waiting for its window. It is
                             freed with an atomic fenced on it still queued behind a head that
                             waits for credit.
``FREE_IGNORES_AGE``         The sweep writes an entry off without its quarantine. A write to its
                             peer accepted in the window is still in flight when the entry is freed.
``DISCARD_NOT_OWED``         Only releases shrink the window. An atomic fenced on the entry is
                             discarded in the cycle of the write-off and stays in the window, which
                             then counts one atomic with the queue empty. The liveness check alone
                             missed it, because the next release of any atomic empties the window
                             and it asks only that such a release can come. The invariant on the
                             window catches it.
``HOLD_IGNORES_WINDOW``      Writes are held only from the expiry. A write to the peer of an entry
                             at risk is accepted in the boundary cycle and meets the entry as it
                             expires.
``HOLD_IGNORES_HEAD``        An overdue head does not hold writes. A write and an atomic to peer 0
                             are accepted together, the head becomes overdue, and both lanes write
                             peer 0 four cycles later.
``WAIT_NEEDS_ELIGIBLE``      The wait counts only while the head is eligible. Under the stream the
                             head's peer never drains, so the head is never eligible, never overdue
                             and never leaves (liveness).
``TAKE_IGNORES_RISK``        The first rule, a new ``FENCE_TIMEOUT`` taken in any cycle without a
                             quarantine. With a lowered value (``pipeline_take_ignores_risk``) a
                             write meets its entry as it expires (finding 2). With 0
                             (``pipeline_off_take_ignores_risk``) a quarantine is left without a
                             later boundary (finding 1, liveness).
``TAKE_WAITS_FOR_RISK``      The second rule, under which every new value waits for a cycle with no
                             entry at risk, a value taken while the length is 0 included
                             (``pipeline_off_take_waits_for_risk``). A 0 taken in a period's last
                             cycle lets the boundary come, an entry comes at risk there, and no
                             value above 0 is taken after it (finding 3, deadlock).
``ZERO_AT_PERIOD_END``       The present rule without its guard on a period's last cycle, so a 0 is
                             taken there while an entry is at risk
                             (``pipeline_off_zero_at_period_end``). The registered boundary expires
                             the entry, and its quarantine never ends (finding 1, liveness).
===========================  ======================================================================

Pipeline findings
~~~~~~~~~~~~~~~~~

Each fault below needs a register write of ``FENCE_TIMEOUT`` while the core runs, which the
interface document allows (Fence tracker). The first two were found on the first rule, which took
a new value in any cycle without a quarantine. The third was found in run model-3 on the second
rule, which took a new value only after a cycle with no entry at risk, no entry in quarantine and no
boundary. The present rule fixes all three, and ``pipeline_timeout_off`` and
``pipeline_timeout_lowered`` pass on it in run model-4.

#. ``FENCE_TIMEOUT`` of 0 taken at an expiry (R54, fixed). In the boundary cycle of an expiry no
   entry is in quarantine yet, and that boundary was registered from the old length a cycle earlier.
   A 0 that reached the tracker in the cycle before the boundary, or in the boundary cycle, was
   taken, and the entry still expired. No boundary came after it, so the quarantine never ended and
   ``ready[0]`` stayed low on every lane until a core reset. The present rule takes no value in a
   boundary cycle, and no 0 in the last cycle of a period while an entry is at risk. A boundary
   that expires an entry therefore keeps a length above 0, and the quarantine keeps that length
   until its two boundaries have passed. ``pipeline_off_take_ignores_risk`` keeps the first rule,
   and ``pipeline_off_zero_at_period_end`` drops only the guard on the last cycle. Both fail the
   liveness check.

#. ``FENCE_TIMEOUT`` lowered to just above the running period count (R50, fixed). A lower value
   taken while an entry was at risk could end the period in fewer cycles than the hold needs to stop
   the lanes, so a write was looked up on the entry in the cycle in which it expired. The present
   rule takes a smaller value only after a cycle with no entry at risk, and entries come at risk only
   at a boundary, so the next boundary that can expire an entry is a whole period of the new length
   away. A larger value is taken at once, which only moves the boundary later and leaves a whole
   window before it. The bench repeats the trace as ``review_timeout_lowered`` (the tracker's
   assertion ``no_write_meets_expired_entry``), and ``pipeline_take_ignores_risk`` keeps the first
   rule and fails as a write meets an expired entry.

#. ``FENCE_TIMEOUT`` of 0 taken one cycle before a boundary (deadlock on the second rule, fixed).
   The rule checks the cycle before the edge at which the value is taken, but the boundary register
   of the cycle after that edge is loaded at the same edge from the old length. A 0 taken at the
   edge that registers a boundary is therefore followed by that boundary, and every entry in use
   without an acknowledgment since the last boundary comes at risk there. No later boundary comes,
   so such an entry stays at risk until an acknowledgment names it. If its writes are lost, none
   does, no later ``FENCE_TIMEOUT`` is taken, the entry never expires, and the atomics fenced on it
   never leave their queue until a core reset. A trace of our runs (12 steps):

   a. Lane 0 writes peer 0, which takes entry 0. The write is lost.
   b. The edge after that cycle registers a boundary for the next cycle and takes 0, because in the
      cycle before it no entry was at risk or in quarantine and it was no boundary cycle.
   c. In the boundary cycle lane 0 writes peer 0 again, and entry 0 comes at risk. From then on no
      boundary comes.
   d. That write and one more to peer 0 are lost, and the count of entry 0 reaches 3.
   e. Two atomics to peer 0 are accepted, fenced on entry 0, and fill the queue. No rule can change
      the state any more.

   The present rule still takes the 0 of step b, since no entry is at risk there. What removes the
   deadlock is that any value is taken while the period length is 0, so the entries at risk after
   that boundary no longer keep the length at 0, and the next period ends their risk or expires
   them. In the tracker this needs no term of its own, because every value is at least a length of
   0. The present rule also takes a 0 at once while an entry is at risk, and its guard on a
   period's last cycle keeps that from bringing back finding 1. ``pipeline_off_take_waits_for_risk``
   keeps the second rule and stops in the same deadlock.

Two more observations, which need no change:

- On the rules before R29 to R31, ``pipeline_expiry`` also passed when an expired entry was released
  after one boundary instead of two (754,064 states, 162 s, run once outside the script). A write sent before the expiry is
  acknowledged or lost by the next boundary, so the second boundary is margin on the
  acknowledgment time.
- The hold for an entry at risk ends two cycles after an acknowledgment takes the entry out of risk,
  and not at the boundary as the interface document says (Fence tracker). This is safe, because that
  entry cannot expire at the coming boundary, and the model follows the design.

Left out of the pipeline model:

- more than one acknowledgment per cycle, and the two slots of an acknowledgment flit
- the 16 queues with their rotating release and lookups, so a lookup is never delayed, and the
  design's registered lookup is folded into the release cycle. The SRAM banks and the staging of
  enqueue writes are checked apart, by ``pipeline_banks`` (below), for one releasing queue only.
- rotating ``ready[1]`` among lanes (either lane may carry the atomic)
- link choice and credit of writes, which never stall
- a second core reset, so an acknowledgment two epochs old (which the 1-bit epoch would accept)
  is not explored, and the hold after two close core resets (R27)
- the period count. Boundaries are events and only the window is counted, in the model's cycles.
  Values of ``FENCE_TIMEOUT`` above 0 are told apart only as lower or higher than the one in use,
  a write of the same value is not modelled, and an acknowledgment later than the second boundary
  after its write is not explored.
- a bound on how long a written ``FENCE_TIMEOUT`` waits. The checker may leave a value untaken, so
  the runs catch a take that is put off for ever only where that stops the pipeline from draining
  (finding 3). A smaller value waits for a cycle with no entry at risk. Every entry in use comes at
  risk at a boundary and leaves it at its next acknowledgment, so under steady traffic with slow
  acknowledgments a smaller value can wait for long. The model does not bound that wait, nor the
  two periods for which a quarantine holds back every value.
- 0 and a lower or higher value in one run. ``pipeline_timeout_off`` switches between 0 and one value
  above 0, and ``pipeline_timeout_lowered`` never writes 0.
- the sweep's rotation. A sweep in a cycle chosen by the checker took ``pipeline_expiry`` past the
  limit, and a later write-off only lengthens the hold.
- values of ``HEAD_WAIT``, since the wait may end in any cycle
- ``DROPPED_ACKS`` and ``EXPIRED_ENTRIES``, and ``DISCARDED_ATOMICS`` beyond its count pulse
- expiry with two lanes, and with two peers together with a core reset or ``HEAD_WAIT``, which ran
  past the limit or too close to it
- the head wait with a core reset, which ran past the limit
- ``FENCE_TIMEOUT`` writes with two peers, ``HEAD_WAIT`` or a core reset, which we did not try
- fairness. The liveness check is reachability, so the head-wait bound is shown under the stream
  with acknowledgments and credit chosen by the checker, not for every schedule of them.
- the holds of ``ready[0]`` and ``ready[1]`` for ``ACK_LIFETIME`` after a core reset, which order
  writes from before the reset against later atomics (the interface document, Reset behaviour)
