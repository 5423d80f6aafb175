Jointer-AFQ interface
=====================

This document gives everything that can be seen at the ports of ``afq_top`` and of its partition
``afq_link``: the ports, the flit, header and acknowledgment layouts, the link protocol, the
registers, the reset behaviour of each clock domain, and the outcome wherever two requests meet on
one address or resource. The testbench and the reference model are written from it.

Conventions
-----------

- ``core_clk`` runs at 909 ps. ``cfg_clk`` is ``core_clk`` divided by two outside the block, with
  rising edges aligned. Every port is sampled and driven on the rising edge of its clock.
- A cycle count between two ports counts rising edges of ``core_clk``. Edge 0 is the edge at which the
  input register at the pins captures the stimulus. An output counted at edge *n* is the value that
  the output register captures at edge *n* and shows until edge *n+1*.
- Bit fields are written ``[msb:lsb]``. Multi-field buses are packed with field 0 in the low bits.
- ``i`` is a lane or link number from 0 to 3. Lane *i* sits above link *i*.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  ================================================================
Port               Dir    Width   Description
=================  =====  ======  ================================================================
``core_clk``       in     1       core clock, 909 ps
``cfg_clk``        in     1       register clock, 1818 ps, divided from ``core_clk``
``core_rst_n``     in     1       core reset, active low, sampled on rising edges of ``core_clk``
``cfg_rst_n``      in     1       register reset, active low, sampled on rising edges of ``cfg_clk``
``scan_en``        in     1       scan shift enable, low in functional mode
``scan_in``        in     20      chain inputs; ``[4i+3:4i]`` feed partition *i*, ``[18:16]``
                                  the top's ``core_clk`` chains, ``[19]`` its ``cfg_clk`` chain
``scan_out``       out    20      chain outputs, numbered as ``scan_in``
=================  =====  ======  ================================================================

Scan chains are stitched after synthesis. In the RTL ``scan_in`` is unread and ``scan_out`` is
driven low.

Link ports (south edge)
~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  ======  ==================================================
Port                     Dir    Width   Description
=======================  =====  ======  ==================================================
``link<i>_tx_valid``     out    1       a flit is carried in this cycle
``link<i>_tx_flit``      out    128     the flit; zero when not valid
``link<i>_tx_hdr``       out    76      link header, every cycle
``link<i>_tx_crc``       out    32      CRC-32 over header, valid and flit, every cycle
``link<i>_rx_valid``     in     1       as ``tx``, from the link's far end
``link<i>_rx_flit``      in     128
``link<i>_rx_hdr``       in     76
``link<i>_rx_crc``       in     32
=======================  =====  ======  ==================================================

Fabric ports (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  ======  ================================================
Port                       Dir    Width   Description
=========================  =====  ======  ================================================
``fab_req<i>_valid``       in     1       request lane *i* presents a flit
``fab_req<i>_flit``        in     128     the flit
``fab_req<i>_ready``       out    4       one ready per virtual channel
``fab_rx<i>_valid``        out    1       a flit received on link *i*
``fab_rx<i>_flit``         out    128     the flit
``fab_rx<i>_credit``       in     4       one credit return per virtual channel
=========================  =====  ======  ================================================

AXI4-Lite (north edge, ``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave has the five channels of AXI4-Lite with a 12-bit address and 32-bit data: ``axil_awvalid``,
``axil_awready``, ``axil_awaddr[11:0]``, ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``,
``axil_wstrb[3:0]``, ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``,
``axil_arready``, ``axil_araddr[11:0]``, ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]`` and
``axil_rresp[1:0]``. There are no protection signals. Addresses are word addresses in bytes; the two
low bits are ignored.

Flit layout
-----------

A flit is 128 bits and self-contained.

============  ======  =========================================================
Bits          Field   Meaning
============  ======  =========================================================
``[1:0]``     kind    0 write, 1 atomic, 2 data, 3 transaction acknowledgment
``[3:2]``     vc      virtual channel; must equal kind
``[13:4]``    peer    peer number, 0 to 1023
``[21:14]``   tag     see below
``[127:22]``  body    depends on kind
============  ======  =========================================================

The block routes by ``kind`` and never reads ``vc``. The fabric must set ``vc`` equal to ``kind``.

Write tag
~~~~~~~~~

The block overwrites the tag of every write it accepts. ``tag[6:0]`` is the fence tracker entry that
counts the write, and ``tag[7]`` is the reset epoch. Other kinds leave the block with the tag they
came with.

Atomic body
~~~~~~~~~~~

============  =========  ==================
Bits          Field      Width
============  =========  ==================
``[25:22]``   opcode     4
``[63:26]``   address    38
``[127:64]``  operand    64
============  =========  ==================

The block does not interpret the opcode, address or operand.

Acknowledgment body
~~~~~~~~~~~~~~~~~~~

A transaction-acknowledgment flit carries two slots. Each slot acknowledges one write and returns its
tag unchanged.

============  ===================
Bits          Field
============  ===================
``[22]``      slot 0 valid
``[30:23]``   slot 0 tag
``[31]``      slot 1 valid
``[39:32]``   slot 1 tag
``[127:40]``  unused, ignored
============  ===================

Link header and CRC
-------------------

Every cycle on a link carries a header and a CRC, whether or not a flit is valid.

===========  ==========  =====================================================
Bits         Field       Meaning
===========  ==========  =====================================================
``[9:0]``    seq         sequence number of this flit; when no flit is valid,
                         the number the next new flit will carry
``[19:10]``  ack         cumulative acknowledgment: the next sequence number
                         the sender of this header expects to receive
``[21:20]``  code        0 ACK, 1 NAK, 2 INIT, 3 READY
``[33:22]``  limit0      cumulative credit limit of VC0
``[45:34]``  limit1      of VC1
``[57:46]``  limit2      of VC2
``[69:58]``  limit3      of VC3
``[72:70]``  session     the sender's session number
``[75:73]``  echo        the far end's session number as the sender last took it
===========  ==========  =====================================================

The CRC uses the IEEE 802.3 polynomial ``0x04C11DB7`` over the 205-bit vector
``{hdr[75:0], valid, flit[127:0]}``, taken from its most significant bit down, with the register
preset to all ones, no reflection and no final inversion. A cycle whose CRC does not match is
discarded whole, header included. Sequence numbers and acknowledgments count modulo 1024, credit
limits modulo 4096.

Link protocol
-------------

Each end of a link has a state: INIT, READY or UP. The code it sends follows its state. Each end
also keeps its own session number and the far end's session number as it last took it (``seen``),
and sends both in every header (``session`` and ``echo``). A session number is three bits: the
core's reset epoch in bit 2, and in bits 1 and 0 a count that advances each time the link enters
INIT. After a core reset the count starts from the number of core resets modulo 4, which the
``cfg_clk`` domain keeps (``EPOCH[2:1]``). A new session therefore differs from the previous one,
and from the ones before it unless four sessions pass without the far end taking any of them.
``seen`` is cleared by a core reset and kept when the link restarts.

A register reset that overlaps a core reset clears ``EPOCH`` (Reset behaviour), so the session it
gives can be one that the far end still holds. Two rules keep the link from waiting for ever on a
far end that ignores its INIT as old:

- A link never leaves a core reset in the session it held when the reset began. If ``EPOCH`` gives
  that session, the link takes the next count (``{EPOCH[0], EPOCH[2:1] + 1}``).
- A link in INIT that receives ACK or NAK echoing its own session advances its count. Such a far
  end is UP in this session from before a reset. It restarts on the first INIT of the new session.

========  =================  ==================================================================
State     Code sent          Moves on a good header
========  =================  ==================================================================
INIT      INIT               on INIT or READY: takes its session as ``seen``, goes to READY;
                             on ACK or NAK whose echo is the own session: advances the count
READY     READY              on READY, ACK or NAK whose echo is the own session: takes its
                             session as ``seen``, goes to UP; on INIT or READY with another
                             session: takes it as ``seen``
UP        ACK, or NAK once   on any header whose session is not ``seen``: the far end has
          per gap            restarted, goes to INIT; headers of the session ``seen`` with the
                             code INIT or READY are old and ignored
========  =================  ==================================================================

An end enters INIT when its core reset ends and when it finds in UP that the far end has
restarted. On entering INIT it clears its sequence number, acknowledgment, credit limits, credits
spent and retransmit buffer, and takes the receive buffer sizes. A link that restarts from UP also
drops the flits given to it and not yet sent. These are the flits in a lane register, the release
grant, the release register, the link slice, the partition's input register or its queue of four,
and those that the lanes and the hold queue still give the link in the two cycles after it leaves
UP. One restart drops at most six such flits, five when no atomic is released to the link, and no
register counts them. Flits already in the header and CRC stages are sent and go with the
retransmit buffer. No flit is sent outside UP, and a flit is accepted only in UP and not in the
header that brings an end UP (it is recovered by the far end's replay, on a NAK for the next flit
or on its timer). INIT and READY headers carry the advertised credit limits.
From the twelfth cycle after ``core_rst_n`` falls until its core reset ends, a link of this block
sends INIT headers of the session it will take, with a valid CRC. In the cycles before, it may
still send headers of its old state, INIT headers of another session, or cycles whose CRC does not
match. The far end discards the last. A register reset that begins during the core reset changes
the session to take (Reset behaviour), and the headers carry the new one at the latest from the
tenth cycle after the first ``cfg_clk`` edge that samples ``cfg_rst_n`` low. A far end that is UP
restarts on the first INIT of a session other than the one it holds, and one in INIT or READY takes
each new session as ``seen``, so the far end restarts at most once for each core reset.

The rules were model-checked (``doc/models.rst``). Because the channel keeps order, the header
that brings an end UP was sent after the far end had taken the end's current session, so no older
header can follow it. An INIT still in flight from a session that an end has already taken is
ignored, so two ends never restart each other in a loop, and no flit of an old session is accepted
in a new one. With a reset of both domains these hold if the link had been UP for a round trip
when it came. A reset of both domains that follows a restart or core reset of the link within its
round trip can bring back a session that the far end still echoes in headers in flight, as four
core resets can.

Transmitter
~~~~~~~~~~~

- A new flit takes the next sequence number, is written into the retransmit buffer at index
  ``seq[8:0]`` and spends one credit of its VC. At most 512 flits may be unacknowledged.
- An acknowledgment field ``a`` in a good header from the far end frees every buffered flit up to
  ``a-1``. An acknowledgment outside the window of unacknowledged flits is ignored.
- A NAK rewinds the read pointer to its ``ack`` field, and the transmitter replays every buffered
  flit from there in order. A replay timeout does the same from the oldest unacknowledged flit.
  Replays spend no credit. New flits wait until the replay has sent its last flit.
- The replay timer counts cycles while unacknowledged flits exist. It restarts on every advance of
  the acknowledgment, and is held at zero from the start of a replay until the replay has sent its
  last flit. It fires once its count reaches or passes ``REPLAY_TIMEOUT``, and 0 turns it off. A
  value written below the running count therefore fires it at once, once the partition has raised
  its warning (Partition ``afq_link``), and the first replayed flit appears at ``link<i>_tx`` 8
  cycles after the register changes. Otherwise the first flit of a timeout replay appears at
  ``link<i>_tx`` ``REPLAY_TIMEOUT`` + 8 cycles after the acknowledgment that last advanced arrived
  at ``link<i>_rx``, or ``REPLAY_TIMEOUT`` + 3 cycles after the last flit of the previous replay,
  or the flit sent into an empty buffer, left at ``link<i>_tx``, whichever is later.
- The credit available on VC *v* is ``limit_v - spent_v`` modulo 4096, where ``limit_v`` is the
  last limit received in a good header in UP, including the header that brings the end UP. A value of 2048 or more counts as zero.

Receiver
~~~~~~~~

- A flit is accepted only with a good CRC, ``valid`` set, in UP, and with the expected sequence
  number. The expected number then advances.
- A flit whose number is ahead of the expected one (by 1 to 511) is a gap. The receiver sends a
  NAK in the next header it sends and in no other, and sends no further NAK until it has accepted the
  expected flit. A CRC error in UP is also a gap.
- A flit whose number is behind the expected one (by 1 to 512) is a duplicate and is dropped
  without a NAK.
- Every header sent in UP carries the expected number as ``ack``.
- The credit limit advertised for VC *v* is ``size_v`` less the flits of VC *v* still held by the
  fabric when the link last entered INIT, plus every credit returned since, modulo 4096. ``size_v``
  is the register ``RX_SIZE_VC<v>`` as it was when the link last entered INIT. Subtracting the held
  flits keeps the far end within the buffer when the link restarts because the far end was reset. Data, write and atomic flits are passed to ``fab_rx<i>``, and their credits
  come back on ``fab_rx<i>_credit``. Acknowledgment flits are consumed by the block, and their VC3
  credit is returned at once.

Request lanes
-------------

- ``fab_req<i>_ready[v]`` comes from a register, gated by the output of the core reset
  synchroniser so that it falls in the cycle after the first edge that sees ``core_rst_n`` low
  (Reset behaviour). A lane may present a flit of kind *v* (``valid`` high)
  only in a cycle in which ``ready[v]`` is high; the block accepts every flit so presented. A flit
  presented without its ready is a protocol error of the fabric; the block ignores it.
- A flit accepted by a lane waits inside the block only in the queue of four of its link's
  partition, and only while that partition's ``tx_replay_busy`` is high (Partition ``afq_link``).
  Writes, data and acknowledgments are given a link and a credit of their VC one cycle before the
  lane may present them. Any link may carry them.
- Writes are looked up in the fence tracker in the cycle they are accepted, tagged and counted. The
  tracker gives room for a cycle of writes only if, after the new entries of the writes being
  looked up, it keeps four free entries for them and four for each of the two previous cycles in
  which it gave room, whose writes are not yet looked up. With writes only to peers that already
  hold entries and no other reason to hold writes, ``ready[0]`` is therefore high in these cycles,
  for *u* entries in use (``STATUS[14:8]``) and *N* = ``FENCE_ENTRIES``:

  ==============================  ===================  =================================
  Entries in use *u*              ``ready[0]`` high    Writes per cycle on four lanes
  ==============================  ===================  =================================
  up to *N* - 12 (36 of 48)       every cycle          4
  *N* - 11 to *N* - 8 (37 to 40)  two cycles of three  2.67
  *N* - 7 to *N* - 4 (41 to 44)   one cycle of three   1.33
  *N* - 3 or more (45 to 48)      never                0
  ==============================  ===================  =================================

  ``ready[0]`` is low on every lane only while the tracker gives no room, while an entry's count
  together with the writes still in its pipeline could reach 4095 within one cycle of issues,
  while a queue head has waited too long for its writes (Hold queue), while an entry is in
  quarantine (Fence tracker), and while the core is in reset or writes are held after a core reset
  (Reset behaviour). On a single lane it is low otherwise only when no link with a VC0 credit is
  left for that lane.
- Atomics go into the hold queue. At most one lane has ``ready[1]`` high in a cycle, in rotating
  order. The turn passes to the next lane in every cycle, whether or not ``ready[1]`` is shown or
  a flit is taken. ``ready[1]`` is shown only while every one of the 16 queues has room for the
  atomics already accepted and one more, while the six registers in which atomics wait for an SRAM
  bank (Hold queue) have room for the atomics already accepted and one more, and while atomics are
  not held after a core reset (Reset behaviour).
- An atomic to peer *p* leaves on link ``p mod 4``, so atomics to one peer leave in the order in
  which they were accepted.

Ordering
~~~~~~~~

- An atomic to peer *p* is released only after every write to *p* accepted before it has been
  acknowledged. Flits accepted in the same cycle on different lanes count in lane order, lane 0
  first. A write accepted before a core reset counts as acknowledged once ``ACK_LIFETIME`` has
  passed since the reset began, because its acknowledgment has then arrived or been lost.
- Writes among themselves, and a write accepted after an atomic, are unordered. An atomic that is
  fenced (Fence tracker) waits for the count of its entry to reach zero, so it may also wait for
  writes to its peer accepted after it. An atomic that is not fenced waits for no write.
- Atomics of one queue (one value of ``peer[3:0]``) are released in their order of acceptance.
- Data and acknowledgment flits are unordered against everything.

Fence tracker
~~~~~~~~~~~~~

The tracker holds ``FENCE_ENTRIES`` entries, each a peer and a 12-bit count of writes outstanding. A
write to a peer with no entry takes a free entry. Two or more writes to one new peer in one cycle
share one entry. An acknowledgment decrements the entry that its tag names. An acknowledgment is
dropped and counted in ``DROPPED_ACKS`` when its epoch bit is not the current epoch, when it names
an entry that is free, or when ``tag[6:0]`` is 48 (``FENCE_ENTRIES``) or more and so names no entry.
The last can only come from a far end's fault and changes no count. An entry becomes free when its
count and the writes still in its pipeline are both zero. Up to eight acknowledgments (two on each
link) and four writes meet on the tracker in one cycle; their order inside the cycle does not
matter, because a count only moves by their sum.

An atomic is fenced on an entry when, in the cycle in which the atomic is accepted, the entry holds
its peer and is not written off in or before that cycle (see below), or when a write to its peer on
a lower lane takes the entry in that cycle. An atomic fenced on no entry had no write to its peer
outstanding. A fenced atomic waits until it sees the count of its entry at zero. It never waits for
an entry that its peer takes after it was accepted, even when its own entry has been freed in
between.

An entry whose acknowledgments stop expires, so that writes lost with a far end's retransmit buffer
or in flight cannot hold its peer's atomics for ever. The tracker divides time into periods of
``FENCE_TIMEOUT`` cycles. An entry with a count above zero expires at the end of the second period
boundary that passes without an acknowledgment decrementing it, so between ``FENCE_TIMEOUT`` and
twice that after its last acknowledgment (or after it was taken). ``FENCE_TIMEOUT`` at 0 turns
expiry off. ``EXPIRED_ENTRIES`` counts every expiry.

An expired entry is first in quarantine. It keeps its peer and counts nothing, and acknowledgments
naming it are dropped and counted in ``DROPPED_ACKS``. While any entry is in quarantine,
``ready[0]`` is low on every lane, so no write is accepted and no entry is taken. The same hold
starts eight cycles before a boundary at which an entry can expire, so that no write in the pipeline
meets the entry as it expires. An acknowledgment taken by the tracker up to the boundary cycle
saves its entry. At the ports, an acknowledgment that arrives at ``link<j>_rx`` no later than two
cycles after ``ready[0]`` falls for the hold saves its entry. The hold ends two cycles after the
tracker takes the acknowledgment that saves the last entry at risk, so it can end before the
boundary. At the ports ``ready[0]`` rises again 7 cycles after that acknowledgment arrives at
``link<j>_rx``. The quarantine ends at the second period boundary after the expiry.

At most 16 cycles after its quarantine ends, when the tracker's sweep (one queue per cycle, in turn)
reaches its queue (``peer[3:0]``), the entry is written off. Its lost writes then hold nothing more.
It no longer holds ``ready[0]``, and a write to its peer takes a new entry. The written-off entry
keeps its peer, and acknowledgments naming it are still dropped. It is freed once every atomic that
its queue accepted from the cycle in which the entry was taken to the cycle before it was written
off has left the queue. Until then it counts in ``STATUS[14:8]``. A written-off entry holds no
write, however long its queue waits for a VC1 credit.

A value written to ``FENCE_TIMEOUT`` reaches the tracker in the cycle after the register changes.
The tracker takes it at the next edge that meets these rules, and the running period keeps its
count and ages:

- No value is taken while an entry is in quarantine, nor in a boundary cycle. The quarantine
  therefore lasts two full periods of the length in force when the entry expired.
- A larger value is taken at once. It lengthens the running period, and the window opens eight
  cycles before the new boundary.
- A smaller value waits until no entry is at risk (counting, with a boundary passed since its last
  acknowledgment). The next boundary at which an entry can expire is then a whole period of the new
  length away, so its eight-cycle lead is never cut short. A smaller value that the count has
  already passed ends the period without a boundary, and a new period starts.
- 0 is taken at once, except in the last cycle of a period while an entry is at risk, because the
  boundary is already set then and the entry would expire. It stops the count and the boundaries,
  and no entry expires while it stands. A later value above 0
  starts a new period from 0, and an entry that had passed one boundary expires at the end of that
  period unless an acknowledgment comes first.

A smaller value can therefore wait for as long as acknowledgments stay lost, through the expiry and
the quarantine that follow.

``FENCE_TIMEOUT`` must be 0 or at least 9. From 1 to 8 the window spans the whole period, so
``ready[0]`` falls only four cycles after the boundary at which an entry comes at risk, and below 5 a
write can still be looked up in or after the cycle in which the entry expires. Such values are
shorter than the block's own path of a write to its link and of the acknowledgment back to the
tracker, so they also break the rule that ``FENCE_TIMEOUT`` covers the longest acknowledgment time
(Registers). That rule keeps an entry from expiring while its acknowledgments still come and any
late acknowledgment from arriving after the quarantine.

Hold queue
~~~~~~~~~~

The queue holds atomics in 16 in-order queues of 64, selected by ``peer[3:0]``. Because ``ready[1]``
names no peer (Request lanes), it takes at most 1,009 atomics in all (16 x 63 + 1), and 64 in one
queue. A head is eligible once it is fenced on no entry or has seen the count of its entry at zero
(Fence tracker). The head of a queue is released once it is eligible and link ``peer mod 4`` has a
VC1 credit. When several heads are eligible in one cycle, they are released one per cycle in
rotating order. A run of eligible atomics in one queue is released at one per cycle, also while
further atomics are accepted into that queue or into others. A releasing queue reads its next head
and the peers ahead of it from the SRAM banks. Every release needs the word of a head, so a head's
word read always takes its bank before an accepted atomic is written there. An atomic waits for its
bank in one of six registers, written in the order accepted, and ``ready[1]`` falls while they
could fill (Request lanes). Once the oldest of them has found its bank taken in three cycles in a
row, reads of peers keep off that bank until it is written. No bank is written while it waits, so
each queue reads its heads from successive banks and word reads take one bank for at most 16
cycles in a row. The oldest atomic is therefore written within 20 cycles of becoming the oldest.
A head that could leave but for its read goes ahead of the releasing queue's next read, and other
reads that lose the bank port go first in the next cycle.

A fenced atomic may wait for writes accepted after it (Ordering), so a steady stream of writes to
its peer could hold it for ever. Each queue counts the cycles for which its head has waited for its
writes, that is, for which it has been present and not eligible. The count restarts at 0 when the
head becomes eligible or leaves. An eligible head that waits only for a VC1 credit, for example
while its link is down, is not counted. Once the count reaches ``HEAD_WAIT``, ``ready[0]`` is low on
every lane until that head is eligible or has left its queue. Its peer's count then drains by the
acknowledgments of writes already accepted, so the hold ends within the longest acknowledgment
time. When an acknowledgment of its peer was lost, the head waits until its entry expires, between
``FENCE_TIMEOUT`` and twice that after the entry's last acknowledgment, and is then discarded
(below). The quarantine then keeps ``ready[0]`` low for two more periods and up to 16 cycles (Fence
tracker), so writes on every lane can stop until four times ``FENCE_TIMEOUT`` and some 20 cycles
after that last acknowledgment. ``HEAD_WAIT`` at 0 turns the limit off.

A value written to ``HEAD_WAIT`` takes effect in the cycle after the register changes, against
each head's running count, which a write does not restart. A head whose count has already reached
the new value holds ``ready[0]`` at once, and a value above the count, or 0, ends a hold at once.
The count runs while ``HEAD_WAIT`` is 0 too, so writing a value above 0 can hold ``ready[0]`` at
once.

A head fenced on an entry that has expired, and which has not seen the count of that entry at zero,
is not released but discarded, without a VC1 credit, and counted in ``DISCARDED_ATOMICS``. A write
to its peer accepted before it may have been lost, so the ordering rule cannot be met for it. The
count does not tell earlier writes from later ones, so such a head is discarded even when only
writes accepted after it were lost. An atomic fenced on no entry is never discarded. Discards take
the release slot in the same rotating order as releases.

Fixed latencies
---------------

Both are measured without contention, as defined under Conventions.

=============================================  ======  ================================
Path                                           Cycles  Set-up
=============================================  ======  ================================
NAK at ``link<i>_rx`` to the first replayed    7       link *i* UP and idle, with
flit at ``link<i>_tx``                                 unacknowledged flits
Acknowledgment at any ``link<j>_rx`` to the    12      the atomic at the head of its
released atomic at ``link<p mod 4>_tx``                queue, its peer's count at one,
                                                       the link idle with credit
=============================================  ======  ================================

The 7 cycles of the first row: input register (0), CRC check in two stages with the NAK qualified
(1, 2), read address presented to the retransmit buffer (3), read data registered (4), header and
CRC (5, 6), transmit register (7). The 12 cycles of the second: input register and CRC (0 to 2), the
tracker's input register (3), per-entry decode (4), count and zero flag (5), head eligibility and
release arbitration (6), released word (7), link slice (8), partition input (9), header and CRC (10,
11), transmit register (12).

Registers
---------

Registers in the ``cfg_clk`` domain survive a core reset. Registers in the ``core_clk`` domain are
cleared by a core reset and are reached through the ``cfg_clk`` domain. An access to a ``core_clk``
register while the core is in reset completes with SLVERR (``2'b10``). An address with no register
completes with DECERR (``2'b11``); a write there changes nothing and a read returns 0. Writes to
read-only registers complete with OKAY and change nothing. ``wstrb`` selects the bytes written.
Bits outside a register's fields read as 0, and writes to them are ignored.

=========  ======================  ======  ========  ===========  ===============================================
Address    Name                    Domain  Access    Reset        Fields
=========  ======================  ======  ========  ===========  ===============================================
``0x000``  ``ID``                  cfg     RO        0x4146_5101  block identifier
``0x004``  ``SCRATCH``             cfg     RW        0            ``[31:0]``
``0x010``  ``RX_SIZE_VC0``         cfg     RW        64           ``[9:0]`` receive buffer size of VC0, each link
``0x014``  ``RX_SIZE_VC1``         cfg     RW        64           ``[9:0]``
``0x018``  ``RX_SIZE_VC2``         cfg     RW        64           ``[9:0]``
``0x01C``  ``RX_SIZE_VC3``         cfg     RW        64           ``[9:0]``
``0x020``  ``EPOCH``               cfg     RO        0            ``[0]`` reset epoch, flips at each core reset;
                                                                  ``[2:1]`` core resets modulo 4; ``[3]``
                                                                  ``ready[0]`` held low after a core reset;
                                                                  ``[4]`` ``ready[1]`` held low after a core
                                                                  reset
``0x024``  ``CORE_RESETS``         cfg     RO        0            ``[15:0]`` core resets seen, saturating;
                                                                  ``EPOCH`` advances on past 0xFFFF
``0x028``  ``LOST_FLITS``          cfg     RO        0            ``[15:0]`` flits lost at core resets that the
                                                                  distributor or a partition held unsent or
                                                                  unacknowledged, all links, saturating
``0x02C``  ``LOST_ENTRIES``        cfg     RO        0            ``[15:0]`` tracker entries in use lost,
                                                                  expired ones not yet freed included
``0x030``  ``LOST_ATOMICS``        cfg     RO        0            ``[15:0]`` atomics lost at core resets before
                                                                  a partition took them, saturating
``0x034``  ``ACK_LIFETIME``        cfg     RW        8192         ``[15:0]`` longest acknowledgment time, in
                                                                  ``cfg_clk`` cycles, and the length of the
                                                                  holds after a core reset
``0x100``  ``REPLAY_TIMEOUT``      core    RW        256          ``[11:0]`` replay timeout in cycles, 0 off
``0x104``  ``STATUS``              core    RO        0            ``[3:0]`` link *i* UP; ``[14:8]`` tracker
                                                                  entries in use; ``[26:16]`` atomics held;
                                                                  ``[27]`` a head has waited ``HEAD_WAIT``;
                                                                  ``[28]`` an entry is in quarantine
``0x108``  ``DROPPED_ACKS``        core    RO        0            ``[15:0]`` saturating
``0x10C``  ``HEAD_WAIT``           core    RW        4096         ``[15:0]`` longest wait of a queue head for its
                                                                  writes before writes are held, in cycles,
                                                                  0 off
``0x110``  ``LINK<i>_CRC``         core    RO        0            at ``0x110 + 16i``: ``[15:0]`` CRC errors
``0x114``  ``LINK<i>_NAKS``        core    RO        0            at ``0x114 + 16i``: ``[15:0]`` NAKs sent
``0x118``  ``LINK<i>_REPLAYS``     core    RO        0            at ``0x118 + 16i``: ``[15:0]`` replays on NAK
``0x11C``  ``LINK<i>_TIMEOUTS``    core    RO        0            at ``0x11C + 16i``: ``[15:0]`` replays on timeout
``0x150``  ``FENCE_TIMEOUT``       core    RW        16384        ``[15:0]`` period of the tracker's expiry, in
                                                                  cycles, 0 off; taken while no entry is
                                                                  in quarantine
``0x154``  ``EXPIRED_ENTRIES``     core    RO        0            ``[15:0]`` tracker entries expired
``0x158``  ``DISCARDED_ATOMICS``   core    RO        0            ``[15:0]`` atomics discarded at a queue head
=========  ======================  ======  ========  ===========  ===============================================

All counters saturate at their all-ones value. ``CORE_RESETS`` stops at 0xFFFF, but ``EPOCH[0]``
still flips and ``EPOCH[2:1]`` still advances at every core reset, so the epoch and the session
count never stop.

``ACK_LIFETIME`` counts ``cfg_clk`` cycles, two core cycles each, and every other time is in core
cycles. Both it and ``FENCE_TIMEOUT`` bound the longest acknowledgment time *T*, counted from the
edge at which a lane accepts a write to the edge at which its acknowledgment arrives at
``link<j>_rx``. Software must program:

- ``FENCE_TIMEOUT`` of at least *T* + 4, the four cycles for the block's own pipeline at both
  ends. An entry then never goes a full period without an acknowledgment while its writes are still
  being acknowledged.
- ``ACK_LIFETIME`` of at least *T* / 2, rounded up, so that the holds after a core reset outlast
  the acknowledgments of writes accepted before it.

The reset values (16,384 and 8,192) suit *T* up to 16,380 core cycles (14.9 us). The two bounds are
independent, and ``FENCE_TIMEOUT`` need not exceed twice ``ACK_LIFETIME``. For *T* above 65,531
cycles ``FENCE_TIMEOUT`` must be 0, and lost acknowledgments then hold their peer's atomics until
the next core reset. ``ACK_LIFETIME`` at 0 turns off the holds after a core reset and the test for a
close reset: a reset then holds neither ready and never counts as close. It is safe only when no
acknowledgment can be on its way, as after a power-on of the whole system.

A core reset returns ``REPLAY_TIMEOUT``, ``HEAD_WAIT`` and ``FENCE_TIMEOUT`` to their reset values,
while the ``cfg_clk`` registers keep theirs. The reset values are in force from the end of the core
reset until software writes the registers again, which it must do after every core reset, once an
access to a ``core_clk`` register completes with OKAY. A value of ``FENCE_TIMEOUT`` below the reset
value is taken once no entry is at risk (Fence tracker), which is at once unless acknowledgments of
writes accepted since the reset are already overdue.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

- The slave serves one transaction at a time. It raises ``awready`` and ``wready`` together, in
  the cycle after both ``awvalid`` and ``wvalid`` are high, and holds ``bvalid`` until ``bready``.
  It raises ``arready`` in the cycle after ``arvalid`` and holds ``rvalid`` until ``rready``.
- When a read and a write are both waiting, the read is served first, so it returns the value from
  before the write.
- A ``cfg_clk`` register reads back the value written by the last completed write. A ``core_clk``
  register access takes a few more cycles but is otherwise the same.

Reset behaviour
---------------

Each reset is sampled on the rising edges of its own clock, synchronised there by two flip-flops
and then distributed as a pipelined synchronous reset. A pulse that no rising edge samples has no
effect. The effect of a reset therefore begins a few cycles after the port asserts and ends a few
cycles after it deasserts; the clocks must run throughout.

Core reset alone (``core_rst_n`` low, ``cfg_rst_n`` high)
  - We call edge 0 the first ``core_clk`` edge that samples ``core_rst_n`` low. The lanes can take
    a request at edge 0 but at no later edge, because every ``fab_req<i>_ready`` is low in the
    cycle after edge 0 and stays low until the reset has ended (First cycle after a reset). The
    distributor, the tracker, the hold queue, the partitions and the ``core_clk`` registers are
    cleared at edge 4.
  - While the reset lasts, ``fab_rx<i>_valid`` is low, every ``link<i>_tx_valid`` is low, and
    received link flits are dropped. The AXI slave keeps serving ``cfg_clk`` registers and answers
    ``core_clk`` registers with SLVERR.
  - The tracker, the hold queue, the retransmit buffers and all link state are cleared.
    ``CORE_RESETS`` counts the reset. ``LOST_FLITS``, ``LOST_ENTRIES`` and ``LOST_ATOMICS`` add what
    the core held in one core cycle, all three the same one. That cycle runs from edge 0 to edge 1
    when ``cfg_clk`` also rises at edge 0, and from edge 1 to edge 2 otherwise. Every request the
    lanes took, up to and including edge 0, is counted exactly once unless the far end had
    acknowledged it before that cycle. The counter depends on where the request is in that cycle:

    ========================================================  ==================
    Request and place                                         Counted in
    ========================================================  ==================
    Atomic in a lane register, the hold queue, the release    ``LOST_ATOMICS``
    grant, the release register or a link slice
    Write, data or acknowledgment flit in a lane register or  ``LOST_FLITS``
    a link slice
    Any flit in a partition's input register or queue, or     ``LOST_FLITS``
    shown on its link and not yet acknowledged
    ========================================================  ==================

    A flit already shown on its link counts in ``LOST_FLITS`` while it is unacknowledged, although
    the far end may have taken it. ``LOST_ENTRIES`` adds every entry in use, as ``STATUS[14:8]``
    counts them, so an expired entry counts there as well as in ``EXPIRED_ENTRIES`` if it had not
    been freed. ``EPOCH`` flips, also once ``CORE_RESETS`` has saturated.
  - ``REPLAY_TIMEOUT``, ``HEAD_WAIT`` and ``FENCE_TIMEOUT`` return to their reset values, and
    software must write them again (Registers).
  - After the reset ends every link starts with the INIT exchange. The core takes the epoch from
    ``EPOCH`` when its reset ends and keeps it until the next core reset, so acknowledgments of
    writes tagged before the reset are dropped.
  - Counted from the first ``core_clk`` edge that samples ``core_rst_n`` high, the links take the
    cycles that the input registers at ``link<i>_rx`` capture from edge 4 on when ``cfg_clk`` rises
    at that first edge, and from edge 5 on otherwise. Cycles captured earlier are ignored.
  - An acknowledgment of a write accepted before the reset can still arrive until ``ACK_LIFETIME``
    ``cfg_clk`` cycles after the reset began. Until then, once the reset has ended, the block
    holds these ready outputs low on every lane:

    - ``ready[1]`` if tracker entries were in use when the reset began (``EPOCH[4]``), expired
      entries included. The tracker no longer counts those writes, so an atomic accepted meanwhile
      could leave ahead of them.
    - ``ready[0]`` if the reset began less than ``ACK_LIFETIME`` cycles after the previous core
      reset began (``EPOCH[3]``). The epoch is one bit, so two core resets bring it back, and a new
      write could otherwise carry the epoch and entry that a late acknowledgment names.

    A core reset that begins during a hold keeps it and extends it to ``ACK_LIFETIME`` after its
    own start. The time is counted in the ``cfg_clk`` domain, which the core reset does not clear.
    Both holds, and the closeness of the next core reset, end once that time reaches the value of
    ``ACK_LIFETIME`` in force, also a value written after the reset began, and a larger value
    written later brings none of them back. With ``ACK_LIFETIME`` at 0 neither hold is set, and a
    core reset that begins then makes no later core reset close.
  - The far end of each link sees INIT and restarts too. Flits in flight on the link are lost.
  - Integration rules: ``core_rst_n`` must stay low for at least 8 ``core_clk`` cycles, and the
    fabric must have drained its receive buffers before ``core_rst_n`` is released. The fabric may
    keep presenting requests while it asserts ``core_rst_n``, following ``ready`` as in any other
    cycle, and a request taken at edge 0 is counted like any other.

Register reset alone (``cfg_rst_n`` low, ``core_rst_n`` high)
  - The AXI slave holds ``awready``, ``wready`` and ``arready`` low and ``bvalid`` and ``rvalid``
    low. A transaction in progress is abandoned, with no response.
  - The reset takes the slave at the third ``cfg_clk`` edge after the one that first samples
    ``cfg_rst_n`` low. A write whose handshake (``awready`` with ``wready``) completes at that edge
    is lost. A write to a ``core_clk`` register is passed to the core at the edge after its
    handshake, so it is also lost when the handshake came one edge earlier. Every other write whose
    handshake had completed takes effect, whether or not its response came. Software reads back a
    register that it was writing when the reset came.
  - The count of ``ACK_LIFETIME`` since the last core reset runs on, so a hold after a core reset
    ends at its time.
  - Integration rule: ``cfg_rst_n`` must stay low for at least two ``cfg_clk`` cycles.
  - ``SCRATCH`` and the loss counters return to their reset values. ``EPOCH``, ``CORE_RESETS``,
    ``RX_SIZE_VC<v>``, ``ACK_LIFETIME`` and the holds after a core reset keep their values, because
    the running core depends on them: the epoch and the session count must keep advancing from the
    values in use, and a link takes the buffer sizes whenever it restarts. The first four return to
    their reset values only when ``cfg_rst_n`` is low while the core is in reset too.

Register reset and core reset together (both low at once, in either order, as at power-on)
  - Each domain behaves as when reset alone, with these differences.
  - ``EPOCH`` and ``CORE_RESETS`` are cleared once both resets are asserted, and ``RX_SIZE_VC<v>``
    and ``ACK_LIFETIME`` return to their reset values. A core reset that begins after the register
    reset is not counted, does not flip ``EPOCH`` and adds nothing to the loss counters.
  - The cleared epoch can be the one that late acknowledgments carry. A core reset of a running
    core that overlaps a register reset therefore counts as close: ``ready[0]`` is held low as
    after a close core reset, and ``ready[1]`` as after any core reset, until ``ACK_LIFETIME`` (now
    8192) cycles have passed since the core reset began. The same applies when the register reset
    begins during a core reset that began less than ``ACK_LIFETIME`` cycles earlier.
  - Each link takes the session that ``EPOCH`` gives, or the next count if that is the session it
    held when the core reset began (Link protocol).
  - The block cannot tell a power-on from a reset of both domains that stopped a running core,
    because the registers that record a core reset have no defined value at power-on. After
    power-on, ``ready[0]`` and ``ready[1]`` may therefore be held for up to ``ACK_LIFETIME`` cycles,
    a core reset within that time may count as close, and a link may take the next count. Software
    that knows that no acknowledgment is on its way, as after a power-on of the whole system, can
    end the holds by writing 0 to ``ACK_LIFETIME`` and then the value it needs (Core reset alone).

First cycle after a reset
  - ``fab_req<i>_ready`` rises no earlier than the first cycle in which the core accepts flits. A
    flit presented in that cycle is accepted and handled as in any other cycle.
  - ``awready`` and ``arready`` rise no earlier than the first cycle in which the registers can
    answer; an access presented then completes normally.

Where requests meet
-------------------

================================================  ==========================================================
Case                                              Outcome
================================================  ==========================================================
Several lanes in one cycle                        Counted in lane order, lane 0 first. Each lane gets its
                                                  own link; the link a lane gets is free.
Two lanes write one new peer in one cycle         Both take one new entry; its count rises by two.
Writes and an atomic to one peer in one cycle     The atomic waits for the writes on lower lanes only;
                                                  it may also wait for those on higher lanes.
One entry decremented, reaching zero, and hit     The entry stays with its peer, because the new write is
by a new write in adjacent or equal cycles        in its pipeline; it is never freed with a write pending.
Entry freed and taken by another peer             Allowed once its count and pipeline are zero, or once
                                                  an expired entry is written off and freed; a later
                                                  acknowledgment naming it for the old peer cannot exist.
Acknowledgment naming a free entry, the other     Dropped and counted in ``DROPPED_ACKS``.
epoch or an entry of 48 or more
Tracker without room (Request lanes)              ``ready[0]`` low on every lane. Acknowledgments still
                                                  flow on VC3 and still free entries.
Count near 4095                                   ``ready[0]`` low on every lane until acknowledgments
                                                  bring it down. A count never wraps.
One hold queue full                               ``ready[1]`` low on every lane. Writes, data and
                                                  acknowledgments still flow.
Enqueue and release want one SRAM bank            The reads win. The enqueue waits in one of six
                                                  registers inside the queue and is never lost or
                                                  reordered. After three cycles without its bank only
                                                  word reads keep it out, and the oldest is written
                                                  within 20 cycles. ``ready[1]`` falls while the
                                                  registers could fill, and releases go on.
Releases of other queues and a head to be read    The read of a head that can leave goes first, and
                                                  other reads take turns (Hold queue).
Release and lanes want one link                   The release takes the link first; lanes get the others.
Replay in progress and new flits                  New flits wait in the partition until the replay ends.
NAK and timeout in one cycle                      One replay, counted as a NAK replay.
NAK in the cycles after a timeout replay starts   The replay restarts from the NAK's ``ack``.
                                                  ``LINK<i>_TIMEOUTS`` and ``LINK<i>_REPLAYS`` both count.
A steady stream of writes to a held atomic's      Once its head has waited ``HEAD_WAIT`` cycles for its
peer                                              writes, ``ready[0]`` is low on every lane until the
                                                  head is eligible or has left.
Acknowledgments of a peer's writes lost (far      The entry expires after ``FENCE_TIMEOUT`` to twice that,
end's core reset, flits lost in flight)           and writes are held for its quarantine of two periods.
                                                  The atomics fenced on it are discarded and counted at
                                                  the head. Atomics fenced on no entry are released.
A link down while its queues hold atomics         Eligible heads wait for a VC1 credit. Neither they nor
                                                  a written-off entry of their queues hold ``ready[0]``.
``FENCE_TIMEOUT`` written during a quarantine     The new value takes effect once no entry is in
                                                  quarantine, and a smaller one once no entry is at
                                                  risk either.
Core reset with writes outstanding                ``ready[1]`` stays low after it until ``ACK_LIFETIME`` has
                                                  passed since it began.
Two core resets within ``ACK_LIFETIME``           ``ready[0]`` stays low after the second until
                                                  ``ACK_LIFETIME`` has passed since it began.
Register reset while the core runs                ``EPOCH``, ``CORE_RESETS``, ``RX_SIZE_VC<v>`` and
                                                  ``ACK_LIFETIME`` keep their values.
Register reset and core reset together            ``EPOCH`` is cleared. ``ready[0]``, and ``ready[1]`` if
                                                  writes were outstanding, stay low until ``ACK_LIFETIME``
                                                  has passed since the core reset began. A link that
                                                  would take its session again takes the next count.
Far end UP in the session of a link in INIT       The link advances its count; the far end restarts on
                                                  its next INIT.
AXI read and write in one cycle, one register     The read is served first and returns the old value.
First cycle after each reset                      See Reset behaviour.
================================================  ==========================================================

Partition ``afq_link``
----------------------

The partition is placed four times as ``u_link0`` to ``u_link3``. Its ports are driven and read only
by the top, and are listed here for integration and for its own sign-off.

==========================  =====  =====  ==========================================================
Port                        Dir    Width  Description
==========================  =====  =====  ==========================================================
``core_clk``                in     1
``core_rst_n``              in     1      synchronous reset from the top's reset pipeline
``scan_en``                 in     1
``scan_in``                 in     4
``scan_out``                out    4      driven low in the RTL
``link_tx_valid``           out    1      to ``link<i>_tx_valid`` (south)
``link_tx_flit``            out    128
``link_tx_hdr``             out    76
``link_tx_crc``             out    32
``link_rx_valid``           in     1      from ``link<i>_rx_valid`` (south)
``link_rx_flit``            in     128
``link_rx_hdr``             in     76
``link_rx_crc``             in     32
``tx_in_valid``             in     1      new flit from the distributor's link slice (north)
``tx_in_flit``              in     128
``tx_credit``               out    16     credits available per VC, 4 bits each, saturating at 15;
                                          all zero while fewer than 16 retransmit places are free
``tx_replay_busy``          out    1      a replay is in progress or pending
``rx_out_valid``            out    1      received data, write or atomic flit (north)
``rx_out_flit``             out    128
``rx_ack_valid``            out    2      acknowledgment slots of a received flit
``rx_ack_tag``              out    16     slot 0 in ``[7:0]``, slot 1 in ``[15:8]``
``rx_credit_return``        in     4      credits returned by the fabric, one per VC
``cfg_rx_size``             in     40     ``RX_SIZE_VC<v>`` in ``[10v+9:10v]``
``cfg_timeout``             in     12     ``REPLAY_TIMEOUT``
``cfg_session``             in     3      the session the link takes when the core reset ends
``stat_link_up``            out    1      the link is UP
``stat_unacked``            out    10     unacknowledged flits held
``stat_crc_error``          out    1      one-cycle event
``stat_nak_sent``           out    1      one-cycle event
``stat_replay_nak``         out    1      one-cycle event, replay started by a NAK
``stat_replay_timeout``     out    1      one-cycle event, replay started by the timer
==========================  =====  =====  ==========================================================

``tx_in_valid`` and ``tx_in_flit`` are registered at the north edge. The distributor sends a flit
only while ``tx_credit`` for its VC, less its own grants in flight, is above zero and
``tx_replay_busy`` is low. The partition raises ``tx_replay_busy`` while a replay is pending or in
progress and while its queue holds flits, for two cycles from a NAK header at its input before the
CRC is checked, also when the CRC then fails, and from two cycles before its replay timer fires,
also when an acknowledgment then restarts the timer. The timer never fires without that warning,
also when ``REPLAY_TIMEOUT`` is written at or below its count. Flits already in flight when it
rises (the lane register, the link slice and the partition's input) are held in a queue of four
inside the partition, whose flits count as spent in ``tx_credit``. The free retransmit places,
less the flits held, bound ``tx_credit`` too, so no more than 512 flits are ever unacknowledged,
however large the far end's credit limits. ``rx_out_*``, ``rx_ack_*`` and the ``stat_*`` outputs are registered.
