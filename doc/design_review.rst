Design review
=============

The plan was reviewed before any design work by reviewers with no part in it, who had only the
requirements and the plan. Each finding below was worked as a concrete case, and the plan was fixed
as stated. Rows R13 onwards are faults that we found later, in the protocol models, in the RTL or in
reading the plan again. Rows R22 to R27 came from a second review of the plan, each worked as a
directed test on the design as it stood. Rows R28 to R47 came from a third review, of the
specification and the interface document after the head-wait bound, entry expiry, the kept
registers, the ``ACK_LIFETIME`` hold and the held-flit queue were added. Each serious row was
worked as a directed test at the ports of the design as it stood, and rows R29 to R34 were then
fixed in the RTL. A test that fails stays in ``tests/run_bench.sh`` and marks its row as open. The last column names the testbench run (``+test=NAME`` of ``afq_tb``), the
assertion or the flow check that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write and an atomic to one new peer in one cycle on two lanes: the atomic reaches the head
       of its empty queue while the write's increment is still in the tracker pipeline, sees no entry
       and leaves before the write is acknowledged.
     - high
     - A write is looked up, tagged and counted in the cycle after its lane accepts it. A head looks
       its peer up no earlier than the cycle after the atomic was accepted.
     - ``same_peer``; the bench's ordering check in every run; ``model/pipeline.m``
   * - R2
     - An acknowledgment brings an entry to zero while a new write to the same peer hits it; the
       entry is freed with the write pending and its acknowledgment later hits another peer.
     - high
     - Each entry counts the increments between lookup and add, and is free only when the count and
       those increments are both zero.
     - ``same_peer``; ``model/pipeline.m``
   * - R3
     - A count at 4094 and two writes to its peer in one cycle both pass the saturation test, so the
       count wraps to zero.
     - high
     - Saturation is judged on count, pending increments and one cycle of issues, and ``ready[0]``
       falls on every lane.
     - ``saturate``; the tracker's assertion that no count wraps
   * - R4
     - The allocator grants one remaining credit on several cycles before the partition's count
       falls, and four flits overrun the peer's buffer.
     - high
     - The allocator subtracts its own grants in flight from the partitions' counts, and the
       release is a requester of the same allocator.
     - ``credit_one``; the far-end model's receive-buffer overflow assertion
   * - R5
     - Two endpoints with full trackers and stalled writes at the head of every lane; their
       acknowledgments wait behind the writes and nothing frees.
     - high
     - A ready per virtual channel on each lane, acknowledgments on VC3, and a lane flit accepted
       only when it can leave without waiting.
     - ``full``
   * - R6
     - A run of atomics to one peer releases at most one every two cycles, because enqueue and
       release share a bank and the next head is only in the SRAM.
     - medium
     - Slots spread over the four banks, and each queue's head held in a register refilled by
       reading ahead.
     - ``release_burst`` (``FIGURE release_per_cycle``, goal 1.0)
   * - R7
     - A core reset alone restarts the sequence at zero while the peer expects 700; the peer NAKs
       forever, and stale acknowledgments hit entries of other peers.
     - high
     - INIT exchange after any reset, a reset epoch in every write tag kept in the ``cfg_clk``
       domain, and loss counters there.
     - ``core_reset``; ``model/link.m``
   * - R8
     - Credit settings in the core domain are cleared by the core reset they should survive.
     - medium
     - Credit is advertised as a cumulative limit from buffer sizes held in ``cfg_clk`` registers.
     - ``core_reset`` with non-default ``RX_SIZE_VC<v>``
   * - R9
     - Partition signal pins on M6 can only sit on the east and west edges, facing 12 um channels.
     - high
     - Signal pins on M5 on the north and south edges; M6 for supply pins only.
     - ``scripts/check_floorplan.py`` in CI (pin sides and layers); run ``top-route-3``
   * - R10
     - Four partition macros at one side edge need 168 um against a 130 um core.
     - medium
     - One retransmit bank on each of the east and west edges, mirrored with pins inward.
     - ``scripts/check_floorplan.py`` in CI (orientation, pin edge); the layout pictures of runs
       ``link-route-3`` and ``top-route-3``
   * - R11
     - The partition core had no room for the growth from taps, hold buffers and repair.
     - medium
     - Utilization of 53% is defined at the floorplan; the routed figure is reported beside it.
     - ``scripts/check_floorplan.py`` in CI (utilization); ``make target-checks`` (53.0% at the
       floorplan, 56.3% routed, run ``link-route-3``)
   * - R12
     - In shift mode a generated ``cfg_clk`` would run at 50 MHz.
     - medium
     - Each clock is its own 10 ns clock at its port in shift mode.
     - sign-off timing of ``afq_top`` in the ``shift`` mode at SS and FF (run ``top-route-3``);
       ``make flat-timing`` in both modes
   * - R13
     - Link start-up on the code alone (INIT, READY, ACK): an end cannot tell a READY or ACK sent
       before the far end's core reset from one sent after it, so one reset restarts the ends twice
       and a flit of the old session can be accepted in the new one. Without READY, a second INIT in
       flight restarts an end that the first brought up.
     - high
     - A session number and an echo in every header. An end goes up only on a header that echoes
       its own session, and restarts only on a header of a session other than the one it took.
     - ``model/link.m`` (variants ``FIRST_HANDSHAKE``, ``THREE_CODE`` must fail); ``core_reset``
   * - R20
     - With the session count cleared by every core reset, two core resets of one end within the
       link's round trip bring back the session of before the first, and the far end can come up
       in a stale session.
     - high
     - After a core reset the count starts from the number of core resets modulo 4, kept in the
       ``cfg_clk`` domain; core resets last at least 8 cycles. Four resets of one end, none taken
       by the far end, still repeat a session.
     - ``model/link.m`` (``CLEAR_COUNT`` and ``link_count_wraps`` must fail)
   * - R21
     - A far end restarted by this end's core reset can still hold flits in its fabric; its
       advertised limit would start at the full buffer size and this end would overrun it.
     - medium
     - The advertised limit starts at the size less the flits still held by the fabric.
     - ``model/link.m`` (``FULL_LIMIT`` must fail); the far-end model's overflow assertion
   * - R14
     - A register reset alone clears the epoch and the buffer sizes while the core runs, so the
       acknowledgments of writes in flight are dropped and the advertised limit falls.
     - high
     - The core takes the epoch when its own reset ends and holds it; a link takes the buffer sizes
       when it enters INIT.
     - ``cfg_reset``
   * - R15
     - The register domain could sample the occupancies for the loss counters after the core's
       reset has cleared them.
     - medium
     - The core's reset pipeline is longer than the register domain's view of the raw reset.
     - ``core_reset`` (loss counters checked against the bench's count)
   * - R16
     - The release and a lane flit can both be granted one link slice in the same cycle, because
       the lanes' reservation is made one cycle ahead of the lane register.
     - high
     - Release arbitration is decided in the same cycle as the lanes' reservation, and the lanes
       are kept off the release's link.
     - ``release_burst``; ``latency``
   * - R17
     - A head holds its peer's entry index while the entry is freed and given to another peer, so
       the atomic waits on unrelated writes.
     - low
     - Eligibility is sticky once the head has seen its entry at zero.
     - ``same_peer``; ``model/pipeline.m``
   * - R18
     - A core reset of the link's far end alone loses the writes it had received; their counts
       here never return to zero and atomics to those peers wait until this core is reset too.
     - medium
     - First left to the chip's error handling; now the entries expire (R25).
     - ``lost_acks``
   * - R19
     - A one-bit epoch repeats after two core resets, and a register reset followed by a core reset
       can repeat it after one; a very late acknowledgment could then hit a new entry.
     - low
     - First judged unlikely on a drained link; now fixed by R26 and R27.
     - ``cfg_reset_epoch``; ``double_reset``
   * - R22
     - All lanes stream when a NAK arrives. Flits already granted stand in the lane register, the
       link slice and the partition's input when the replay starts, and each needs a retransmit
       place and a transmit slot that the replay is using. With credit limits above 512 and slow
       acknowledgments, unacknowledged flits could also overrun the retransmit buffer.
     - high
     - Already in the design: the partition raises its replay-busy flag from the NAK's header before
       qualifying it, holds late flits in a queue of four, and bounds its exported credits by the
       free retransmit places less the flits held.
     - ``replay_stream``; the partition's assertion that no input flit is dropped
   * - R23
     - A steady stream of writes to a peer keeps its count above zero, so an atomic to that peer,
       which may wait for later writes, is never released; the atomics behind it fill its queue and
       ``ready[1]`` falls on every lane.
     - high
     - A head that has waited ``HEAD_WAIT`` cycles holds ``ready[0]`` low on every lane until it
       leaves, so the count drains.
     - ``write_stream``
   * - R24
     - The far end alone restarts with its buffers still full. If this end advertised the whole
       buffer again, the far end could send into places that the fabric still holds.
     - high
     - Already in the design (R21): the advertised limit restarts at the size less the flits still
       held, and their later returns bring it to the size exactly.
     - ``far_held``; the fabric model's buffer assertion
   * - R25
     - A far end's core reset discards the acknowledgments in its retransmit buffer, so this end's
       count for that peer never returns to zero and its atomics wait for ever (this was R18).
     - high
     - An entry without an acknowledgment for ``FENCE_TIMEOUT`` to twice that expires. The atomics
       fenced on it are discarded and counted at the head, and writes are held for its quarantine.
       The entry is then written off and freed as R30 states.
     - ``lost_acks``
   * - R26
     - A register reset alone returned the epoch and the buffer sizes to their reset values while
       the core ran, so the next core reset could repeat the epoch in use and a link restart could
       take sizes that the fabric had not set.
     - high
     - ``EPOCH``, ``CORE_RESETS``, ``RX_SIZE_VC<v>`` and ``ACK_LIFETIME`` are cleared by a register
       reset only while the core is in reset too.
     - ``cfg_reset_epoch``
   * - R27
     - Two core resets close together bring the one-bit epoch back, and an acknowledgment of a write
       from before the first can hit the same entry index of a new write (this was R19).
     - high
     - After a core reset that follows the previous one within ``ACK_LIFETIME``, ``ready[0]`` stays
       low until ``ACK_LIFETIME`` has passed since it began.
     - ``double_reset``
   * - R28
     - 44 of 48 tracker entries in use, and four lanes present writes to new peers in every cycle
       in which ``ready[0]`` is high. If ``ready[0]`` counted only the tracker's own state, the
       writes still in the lane registers would find no free entry.
     - high
     - Already in the design: the room test keeps four entries for each of the two cycles between
       ``ready`` and allocation. At most four new peers are accepted and ``STATUS[14:8]`` peaks
       at 48.
     - ``review_ack_pool`` (passes)
   * - R29
     - An atomic accepted before any write to its peer, third or deeper in its queue, is looked up
       only when it moves up, so a write accepted after it is counted against it. When that
       write's acknowledgment is lost and the entry expires, the atomic is discarded although it had
       nothing to wait for.
     - high
     - Fixed. An atomic records at acceptance whether its peer had an entry (fenced) and which one.
       An atomic fenced on no entry never waits and is never discarded, and a later entry of its
       peer never holds a fenced one.
     - ``review_late_write``
   * - R30
     - One link's far end stays in reset. An expired entry is freed only once its queue has let go
       of what it held, including atomics of other peers that wait for the dead link's credit, and
       the expiry hold keeps ``ready[0]`` low on every lane meanwhile. The head-wait count also runs
       while a head waits only for credit. Writes on the other three links stop until the link
       returns.
     - high
     - Fixed. An expired entry holds writes only for its quarantine of two periods and is then
       written off by a sweep, one queue a cycle. It is freed once the atomics that its queue
       accepted while it was in use have left. ``HEAD_WAIT`` counts only cycles in which the head is
       present and not eligible.
     - ``review_dead_link``
   * - R31
     - ``FENCE_TIMEOUT`` is written to 0 (or lowered) while an entry is expired. The entry is freed
       at once, a new peer takes it, and a late acknowledgment of the old owner releases the new
       owner's atomic early.
     - high
     - Fixed. A value written to ``FENCE_TIMEOUT`` takes effect only in a cycle in which no entry is
       in quarantine. The protocol model then found R54 in this fix, fixed with R50.
     - ``review_timeout_change``
   * - R32
     - A first core reset alone, with an acknowledgment of an earlier write to the same peer still
       held at the far end. The tracker is cleared, and an atomic to that peer accepted after the
       reset leaves at once.
     - high
     - Fixed. After a core reset that finds tracker entries in use, ``ready[1]`` stays low on every
       lane until ``ACK_LIFETIME`` has passed since the reset began (``EPOCH[4]``).
     - ``review_reset_fence``
   * - R33
     - A register reset that overlaps a core reset, or both from one edge, returns ``EPOCH`` and the
       session count to their reset values. A far end that stayed UP sees INIT of the session it
       already took, ignores it as old, and the link never comes back UP. The same holds when this
       chip alone is powered up again.
     - high
     - Fixed. A link never leaves a core reset in the session it held when the reset began, and a
       link in INIT that receives its own session echoed advances its count. The registers that
       carry this across a reset of both domains have no reset, so after power-on software writes
       ``ACK_LIFETIME`` before traffic.
     - ``review_both_resets``; ``model/link.m``
   * - R34
     - The same reset of both domains returns an even epoch to 0 with no ``ACK_LIFETIME`` hold, so
       an acknowledgment of a write from before it can hit a new write's entry of the same index.
     - high
     - Fixed. A register reset that overlaps the core's counts as a close core reset, so
       ``ready[0]`` waits out ``ACK_LIFETIME`` too.
     - ``review_both_epoch``
   * - R35
     - A replay of 300 flits while acknowledgments make eight atomics eligible on the same link.
       Unless releases wait for the replay, they would overrun the held-flit queue of four.
     - high
     - Already in the design: a release needs ``tx_replay_busy`` low. The eight leave after the
       replay, once each and in order.
     - ``review_replay_release`` (passes)
   * - R36
     - A core reset in the cycles after an atomic has left its queue and before the partition has
       written it into its retransmit buffer. The atomic is lost and counted in neither
       ``LOST_ATOMICS`` nor ``LOST_FLITS``.
     - medium
     - Fixed. ``LOST_ATOMICS`` samples a registered sum of the hold queue's count and the atomics in
       the lane registers, the release grant, the release register and the link slices. Each
       partition adds its input register and queue to the unacknowledged count that ``LOST_FLITS``
       samples. Both are registered, so they describe the same core cycle.
     - ``review_reset_inflight`` (failed before, 10 of 22 reset cycles uncounted; passes, with a
       reset at every cycle of the path at both ``cfg_clk`` phases and a check against counting
       twice)
   * - R37
     - A NAK header that fails its CRC, and NAKs whose ack field lies outside the window.
     - medium
     - Already in the design: none starts a replay, and new flits resume within 5 cycles.
     - ``review_nak_edges`` (passes)
   * - R38
     - Ten or more entries expiring at one boundary, and eight held acknowledgments arriving in one
       cycle.
     - low
     - Already in the design: ``EXPIRED_ENTRIES`` and ``DROPPED_ACKS`` count each exactly.
     - ``review_expire_many`` (passes)
   * - R39
     - ``HEAD_WAIT`` and ``FENCE_TIMEOUT`` reprogrammed while their counts run, and
       ``FENCE_TIMEOUT`` values below the eight-cycle lead of the expiry hold, are not defined.
     - low
     - Stated in the interface document, Fence tracker and Hold queue. A new ``HEAD_WAIT`` acts on
       the running count from the cycle after the write. A new ``FENCE_TIMEOUT`` is taken by the rules
       that fix R50 and R54, and must be 0 or at least 9.
     - reading of ``rtl/afq_fence_tracker.sv`` (periods, expiry hold), ``rtl/afq_hold_queue.sv`` (head
       wait) and ``rtl/afq_distributor.sv`` (write hold to ``ready``); ``review_timeout_change``
   * - R40
     - ``ACK_LIFETIME`` counts ``cfg_clk`` cycles and ``FENCE_TIMEOUT`` core cycles. Both defaults
       come to 16,384 core cycles, while the rule asks for ``FENCE_TIMEOUT`` to be the longer, and
       ``ACK_LIFETIME`` of 0 is not defined.
     - low
     - Stated in the interface document, Registers. For a longest acknowledgment time of *T* core
       cycles, ``FENCE_TIMEOUT`` must be at least *T* + 4 and ``ACK_LIFETIME`` at least *T* / 2
       ``cfg_clk`` cycles, so the reset values suit *T* up to 16,380, and ``ACK_LIFETIME`` at 0 turns
       the holds after a core reset off.
     - reading of ``rtl/afq_fence_tracker.sv`` (expiry) and ``rtl/afq_cfg_regs.sv`` (holds after a core
       reset); ``lost_acks`` (expiry 1,827 cycles after the last acknowledgment, ``FENCE_TIMEOUT``
       1,024)
   * - R41
     - A core reset returns ``HEAD_WAIT``, ``FENCE_TIMEOUT`` and ``REPLAY_TIMEOUT`` to their
       defaults while ``ACK_LIFETIME`` is kept; software must write them again.
     - low
     - Stated in the interface document, Registers and Reset behaviour. Software writes
       ``REPLAY_TIMEOUT``, ``HEAD_WAIT`` and ``FENCE_TIMEOUT`` again after every core reset, once a
       ``core_clk`` access completes with OKAY. A smaller ``FENCE_TIMEOUT`` is taken once no entry
       is at risk (R50), so it is safe whenever it is written.
     - reading of ``rtl/afq_core_regs.sv`` (register reset values) and ``rtl/afq_fence_tracker.sv``
       (the first period starts with the core)
   * - R42
     - Whether expired entries count in ``LOST_ENTRIES`` and ``STATUS[14:8]`` is not stated.
     - low
     - Stated in the interface document, Reset behaviour and Registers. ``LOST_ENTRIES`` adds every
       entry in use when a core reset begins, as ``STATUS[14:8]`` counts them, so expired entries
       not yet freed are included.
     - reading of ``rtl/afq_cfg_regs.sv`` (core reset monitor) and ``rtl/afq_fence_tracker.sv``
       (used count)
   * - R43
     - An acknowledgment tag naming an entry from 48 to 127 has no stated outcome.
     - low
     - Stated in the interface document, Fence tracker. An acknowledgment whose ``tag[6:0]`` is 48 or
       more names no entry, is dropped and counted in ``DROPPED_ACKS``, and changes no count.
     - reading of ``rtl/afq_fence_tracker.sv`` (acknowledgment decode)
   * - R44
     - A register reset alone: whether the ``ACK_LIFETIME`` count runs and an abandoned AXI write
       to a core register takes effect is not stated.
     - low
     - Stated in the interface document, Reset behaviour. The ``ACK_LIFETIME`` count runs on through
       a register reset alone, and a write whose handshake completed is lost only when the reset
       takes the slave at that edge, or at the next one for a ``core_clk`` register.
     - reading of ``rtl/afq_cfg_regs.sv`` and ``rtl/afq_core_regs.sv`` (bridge)
   * - R45
     - The specification releases an atomic once no write accepted before it is outstanding, while
       the interface document lets it wait for later writes to its peer.
     - low
     - Stated in the specification, Data flow. The head waits for the count of the entry it was
       fenced on, which may include later writes to its peer, as the interface document's Ordering
       section says.
     - ``write_stream`` (an atomic fenced behind a stream of later writes leaves only at the
       head-wait bound)
   * - R46
     - ``CORE_RESETS`` saturates at 0xFFFF; the epoch and session base must keep advancing on
       their own.
     - low
     - Stated in the interface document, Registers and Reset behaviour. ``EPOCH[0]`` flips and
       ``EPOCH[2:1]`` advances at every core reset, also after ``CORE_RESETS`` has stopped at
       0xFFFF.
     - reading of ``rtl/afq_cfg_regs.sv`` (epoch and reset count)
   * - R47
     - A discarded atomic gives the fabric no signal of its own; only ``DISCARDED_ATOMICS`` counts
       it.
     - low
     - Stated in the integration notes, Known weaknesses. A discarded atomic is never sent and its
       requester gets no response, so the chip's error handling reads ``DISCARDED_ATOMICS`` and
       ``EXPIRED_ENTRIES`` after any reset of a far end and times out the requests itself.
     - ``lost_acks`` (``DISCARDED_ATOMICS`` against the bench's count); reading of
       ``rtl/afq_hold_queue.sv`` (discard)
   * - R48
     - The ``ACK_LIFETIME`` hold counts from "the previous core reset", which can be read as the
       start or the end of either reset, and writes are still accepted for a few cycles after
       ``core_rst_n`` falls.
     - low
     - Stated in the interface document: every hold counts from the start of the core reset.
     - ``review_reset_late_request`` (every request taken up to the first edge that sees
       ``core_rst_n`` low is counted, R53 and R55)
   * - R49
     - The interface document says a head leaves within the longest acknowledgment time. With an
       acknowledgment lost, the head leaves only at expiry, up to twice ``FENCE_TIMEOUT`` later, with
       every lane's writes held meanwhile.
     - low
     - Stated in the interface document, Hold queue. With an acknowledgment lost, the head leaves only
       when its entry expires, up to twice ``FENCE_TIMEOUT`` after the entry's last acknowledgment,
       and the quarantine then holds writes on every lane for two more periods.
     - ``lost_acks`` (expiry 1,827 cycles after the last acknowledgment, then ``ready[0]`` low for
       2,060 cycles, ``FENCE_TIMEOUT`` 1,024); reading of ``rtl/afq_hold_queue.sv`` (head wait,
       discard)
   * - R50
     - ``FENCE_TIMEOUT`` lowered in mid-period to just above the running count ends the period in
       fewer cycles than the hold before a boundary needs to stop the lanes, so a write can meet an
       entry as it expires and go uncounted (pipeline model, ``pipeline_timeout_lowered``, on the
       rules before R31).
     - medium
     - Fixed. A smaller ``FENCE_TIMEOUT`` is taken only while no entry is at risk and not in a
       boundary cycle, so the next boundary at which an entry can expire is a whole period of the new
       length away. The model's counterexample was confirmed on the design first.
     - ``review_timeout_lowered`` (failed before, lookups met the expiring entry in cycles 628 and
       629; passes); ``timeout_lowered_ports``, its port-level form in the sign-off bench (failed
       before, the hold came 181 cycles early; passes); ``pipeline_timeout_lowered``
   * - R51
     - Three or more atomics enter one queue while it releases a run of eligible atomics. The
       lookahead read gives way once two enqueue writes wait in its bank, and the run misses one
       cycle, while the interface document promises one release a cycle.
     - low
     - Fixed. The lookahead read no longer gives way to waiting enqueue writes, so both reads of a
       releasing queue take their banks first. The writes wait in the staging registers, now six
       instead of four. During a run of one queue a staged write waits at most two cycles at the
       front (pipeline model), so atomics entering the releasing queue one per cycle in an unbroken
       run leave at most three waiting, and with the three that ``ready[1]`` may still bring, six
       keep ``ready[1]`` high for them. The staging cannot overflow. A ``ready[1]`` registered at an
       edge brings at most one atomic, at the third edge after it, and it is registered high only
       when the writes waiting after that edge, the two readies still on their way and the new one
       fit in six. The model's shortest trace on the old rule needs only two staged writes, the
       older one in the bank of the run's new head. The 12 cycles from acknowledgment to release and
       the 1.000 flits per cycle of ``workload`` are unchanged.
     - ``review_release_rate`` (failed before: queue 6 released no atomic at edges 202 to 204, 25
       to 27 cycles after the acknowledgment, and at 24 later edges, so its 44 atomics took 71
       edges; passes, 44 edges from 189 to 232); ``pipeline_banks``; ``pipeline_read_gives_way``,
       the old rule with four registers (fails, the run misses a release); assertion
       ``staging_never_overflows``
   * - R52
     - The interface document says the hold before a boundary ends at the boundary when an
       acknowledgment saved the entry; the design ends it two cycles after that acknowledgment.
     - low
     - Stated in the interface document, Fence tracker. The hold ends two cycles after the tracker
       takes the acknowledgment that saves the last entry at risk, and ``ready[0]`` rises 7 cycles
       after it arrives at ``link<j>_rx``, which can be before the boundary.
     - reading of ``rtl/afq_fence_tracker.sv`` (expiry hold) and ``rtl/afq_distributor.sv``;
       ``model/pipeline.m`` follows the design
   * - R53
     - The lanes keep ``ready`` high until the core reset reaches the distributor, four cycles after
       the core sees ``core_rst_n`` low, while the loss counts describe the first or second of those
       cycles. A flit of any kind taken in the later cycles is lost and counted nowhere.
     - low
     - Fixed. ``ready`` now falls with the output of the core reset synchroniser, three cycles
       ahead of the distributor's reset, so the lanes take a request at the first edge that sees
       ``core_rst_n`` low and at no later one. The loss counts describe that edge's cycle or the
       next, and with R55 they hold every request taken. The rule that the fabric present no
       request once it asserts ``core_rst_n`` is withdrawn from the interface document, Reset
       behaviour. That synchroniser flops ``core_rst_n`` directly on assertion, so the new path to
       ``ready`` has one cycle, not two, for a metastable sample to settle.
     - ``review_reset_late_request`` (failed before: requests were taken at the first five edges
       that see ``core_rst_n`` low, and 37 of the 40 taken there were counted nowhere, with 36 of
       82 uncounted when lanes presented through the fall; passes, with requests taken at the
       first of those edges only, 8 of 8 counted one at a time and 53 of 53 through the fall, none
       twice)
   * - R54
     - ``FENCE_TIMEOUT`` written to 0 and taken in the last cycle of a period in which an entry
       expires. The boundary is already set, the entry expires, and no later boundary ends its
       quarantine, so ``ready[0]`` stays low on every lane until a core reset (pipeline model,
       ``pipeline_timeout_off``, on the R31 fix).
     - high
     - Fixed. No value is taken in a boundary cycle, and a 0 is not taken in the last cycle of a
       period. A 0 taken elsewhere stops the periods before any entry can expire.
     - ``review_timeout_off_boundary`` (failed before, writes still held 1,089 cycles after the
       expiry; passes); ``timeout_off_boundary_ports``, its port-level form in the sign-off bench
       (failed before, writes still held 625 cycles after the expiry; passes);
       ``pipeline_timeout_off``
   * - R55
     - A write taken at the last ``core_clk`` edge before ``core_rst_n`` falls, when the fall lands
       at a ``cfg_clk`` edge. The loss counts sample while it is in the distributor's link slice,
       and it reaches the partition only after the reset has cleared the slice, so it is lost and
       counted nowhere, although the fabric kept the integration rule. Writes in the lane registers
       and link slices are outside ``LOST_FLITS``, which counts from the partition's input register.
     - low
     - Fixed. The distributor keeps a registered count of the writes, data and acknowledgment
       flits in its lane registers and link slices, and ``LOST_FLITS`` samples it with the
       partitions' counts, so it describes the same core cycle. A released atomic in a slice stays
       in ``LOST_ATOMICS``.
     - ``review_reset_late_request`` (failed before, 3 of 4 writes taken one edge before the fall
       counted nowhere; passes, the 3 writes and 1 atomic taken there raise ``LOST_FLITS`` by 3
       and ``LOST_ATOMICS`` by 1 at both ``cfg_clk`` phases)
   * - R56
     - Since the R53 fix, ``fab_req<i>_ready`` falls with the core reset synchroniser's output, whose
       flip-flop samples ``core_rst_n`` directly on assertion. A sample that goes metastable at edge 0
       has the rest of that cycle to settle before ``ready`` and the lane registers use it, where
       the distributor's reset had three more flip-flops behind it.
     - low
     - Open. The assertion of ``core_rst_n`` is asynchronous at the port, so a metastable first stage
       cannot be ruled out. ``ready`` leaves through one AND gate after that flip-flop, and the
       sign-off timing covers the path within the cycle. A second flip-flop would move the last
       edge that takes a request to edge 1, which the loss counts would then have to cover.
     - reading of ``rtl/afq_reset_sync.sv`` and ``rtl/afq_distributor.sv``; sign-off ``crossings``
       (the reset scheme of both ports)
   * - R57
     - The loss counts at a core reset are checked for writes and atomics only. Data and
       acknowledgment flits in the lane registers and link slices, and ``LOST_ENTRIES`` for a write
       taken at edge 0, are counted by the same logic but no test checks them.
     - low
     - Open, a gap in the tests.
     - reading of ``rtl/afq_distributor.sv`` (``unsent_flits``); ``review_reset_late_request`` prints
       ``LOST_ENTRIES`` without checking it
   * - R58
     - A far end that restarts while its link is UP, with data flits streaming. The first INIT
       header the link sends carries the old ``seq``, and, when the restart meets a NAK replay,
       ``valid`` with the next replayed flit. Header stage 1 took the transmitter's UP state, which
       is cleared one edge after ``link_up`` falls.
     - medium
     - Fixed. Header stage 1 takes ``valid``, the flit and ``seq`` only in UP, so every INIT and
       READY header carries ``seq`` 0 and no flit.
     - ``review_init_header`` (failed before, ``INIT seq 102`` and ``INIT seq 34`` with a flit;
       passes), and the far-end model's check of every INIT and READY header in every test
   * - R59
     - A good flit captured at the last edge of a core reset of the partition. ``pin_valid`` was
       cleared by the reset while the header, flit and CRC took the pins, so the cycle was checked
       with ``valid`` 0 and ``LINK<i>_CRC`` counted an error that never happened.
     - low
     - Fixed. ``pin_valid`` has no reset. The link state keeps the flit from being accepted.
     - ``review_crc_after_reset`` (failed before at two values of *k* for each phase of
       ``cfg_clk``; passes)
   * - R60
     - ``REPLAY_TIMEOUT`` written below the replay timer's running count. The timer fired only on
       equality, so the replay waited for the 12-bit count to wrap, about 4,000 cycles, while
       ``tx_replay_busy`` held new flits back.
     - medium
     - Fixed. The timer fires once its count reaches or passes the limit, 13 cycles after the write
       (with the warning of R64).
     - ``review_timeout_below_count`` (failed before, no replay 41 cycles after the write; passes)
   * - R61
     - Fifteen queues releasing one atomic per cycle in turn. A head whose word read was not
       carried with its grant lost the bank port to every grant, and a staged enqueue write lost its
       bank to the reads for a whole rotation each time, so an eligible head waited without bound
       in the first case and up to 84 cycles in the second.
     - high
     - Fixed. A read whose head could leave goes ahead of the grant's read, a read that loses the
       port once goes first in the next cycle, and reads take turns. Staged writes are bounded as
       in R62.
     - ``review_head_read_starved`` (failed before, waits of 90 to 248 cycles, and 84 with the
       first part of the fix alone; passes, longest wait 42 cycles against a limit of 64);
       ``hold_walk``, whose exact release schedule still holds
   * - R62
     - Sixteen queues releasing in turn while atomics are accepted into them. A staged write that
       had found its bank taken three times took the bank port from every read in the next cycle,
       so a head word was not read. Each such cycle left one queue fewer with a word to release,
       and after some tens of cycles no queue had one: 1 to 11 cycles in 240 without a release.
     - high
     - Fixed. Word reads never give way. After three cycles without its bank, reads of peers keep
       off the write's bank. No bank changes while the write waits, so each queue reads its heads
       from successive banks, and the write is taken within 20 cycles. ``ready[1]`` gives way
       while the staging registers could fill.
     - ``review_queues_release_rate`` (failed before, no release at offsets 188, 191 and 212;
       passes, none missed in 240 cycles); assertion ``staged_write_waits_at_most_19`` in every
       run, which fails in ``review_head_read_starved`` on the hold queue of ``bd1ecc4``
   * - R63
     - A link restart from UP during a run of released atomics. The interface document gave five
       as the most flits one restart drops, but the release arbiter still picks for the link in the
       two cycles after it leaves UP, and the release path holds one register more than a lane's,
       so six are dropped.
     - low
     - The interface document (Link protocol) gives six, five without released atomics, and names
       every place.
     - Short simulations outside the bench: six at every restart 2 to 20 cycles into a release run,
       five with data on every lane, three or four during a replay
   * - R64
     - ``REPLAY_TIMEOUT`` written below the timer's running count while atomics are released one
       per cycle to the link. The timer then fires one edge after its early warning, not two, so a
       fifth flit reaches the partition behind the replay and is pushed into a full queue of four.
     - high
     - Fixed. The timer fires only after its warning has been out for a cycle, so
       ``tx_replay_busy`` rises an edge ahead of the hit whatever value is written, and at most
       four flits follow it.
     - ``review_timeout_release_run`` (failed before, the 33rd atomic of the run never sent;
       passes, all 60 sent once and in order); assertion ``input_flit_never_dropped`` in every
       run
   * - R65
     - ``REPLAY_TIMEOUT`` at 1, and an advancing acknowledgment that arrives in the cycle of a timer
       hit. The hit is dropped and the timer restarts, but the next hit must wait for the warning,
       which is low while a hit is set, so the next timeout replay comes one cycle later than
       ``REPLAY_TIMEOUT`` + 8 cycles after that acknowledgment.
     - low
     - Open. Letting the hit count as a warning, since it keeps ``tx_replay_busy`` high itself,
       passes the test; that RTL is not yet laid out and signed off.
     - ``review_timeout_ack_at_hit`` in the bench script (fails, replay at edge 279 where the rule
       gives 278); not in the sign-off bench
