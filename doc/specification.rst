Jointer-AFQ specification
=========================

Jointer-AFQ is the remote-atomic and fence sequencing queue of one endpoint of a GPU scale-up link,
in ASAP7 at 1.1 GHz. It takes four request lanes from the on-chip fabric on its north edge, sprays
them over four links on its south edge, holds remote atomics until every earlier write to the same
peer has been acknowledged, and returns received flits to the fabric. Each link moves one 128-bit
flit per cycle in each direction (141 Gb/s).

The ports, formats, registers, protocol and ordering rules are in the interface document
(``doc/interface.rst``). This document gives the structure, the clocking, the floorplan and the
sizes and margins behind them. The memories are in ``doc/memories.rst`` and the protocol models in
``doc/models.rst``.

Structure
---------

The design has two levels.

- ``afq_link`` is a hardened partition that handles one link. It is placed four times, as
  ``u_link0`` to ``u_link3``. It holds the transmit path with the header and CRC-32 generator, the
  go-back-N retransmit buffer of 512 flits, the credit counters of the four virtual channels, and
  the receive path with the CRC check, the sequence check and the extraction of up to two
  acknowledgments per flit.
- ``afq_top`` holds the four partitions, the distributor, the fence tracker, the hold queue, the
  AXI4-Lite register block and the reset synchronisers.

=====================  =================================================================
Module                 Contents
=====================  =================================================================
``afq_top``            top level, reset synchronisers and pipelines
``afq_link``           one link: transmit, retransmit buffer, receive, link state
``afq_distributor``    lane registers, lane-to-link allocator, link slices, receive slices
``afq_fence_tracker``  ``FENCE_ENTRIES`` entries of peer and 12-bit count
``afq_hold_queue``     16 queues of 64 atomics, four SRAM banks, head registers
``afq_cfg_regs``       AXI4-Lite slave and the ``cfg_clk`` registers
``afq_core_regs``      ``core_clk`` registers and event counters
``afq_sram_bank``      256 words of 128 bits as two ``fakeram_256x64``
``afq_clock_gate``     integrated clock gate with test enable
``afq_sync``           two-flip-flop synchroniser
``afq_reset_sync``     reset synchroniser
=====================  =================================================================

Data flow
~~~~~~~~~

A request flit enters a lane register at the north pins. One cycle earlier the distributor has
reserved, for each lane, a link slot and a credit of each virtual channel on that link, and the
lane's ready outputs say which virtual channels it may present. A write is looked up in the fence
tracker in the cycle after the lane register, tagged with its entry and the reset epoch, and counted.
A write, data or acknowledgment flit then enters the link slice register above its partition, and the
partition's input register one cycle later. An atomic is written into the hold queue instead.

The partition adds the sequence number, the header and the CRC in two stages and drives the south
pins from its output register. It writes every new flit into its retransmit buffer and reads the
buffer only to replay. On the receive side it checks the CRC in two stages, checks the sequence
number, and registers the received flit, its acknowledgment slots and its status at its north edge.
Acknowledgments go to the tracker, the other flits to the fabric's receive ports.

The fence tracker decrements counts by acknowledgment tag. The hold queue releases the head of a
queue on the link ``peer mod 4`` once the tracker entry it was fenced on reads zero. That entry also
counts writes to the peer accepted after the atomic, so the head may wait for them too (interface
document, Ordering).

Pipelines
~~~~~~~~~

Both fixed latencies of the interface document follow from these tables. Cycle *n* names the edge at
which the stage's register captures.

NAK at a receive port to the first replayed flit at its transmit port (7 cycles, 8 allowed):

=====  ==============================================================
Cycle  Stage
=====  ==============================================================
0      receive input register at the south pins
1      CRC check, first stage
2      CRC check complete, NAK qualified
3      read pointer set, retransmit buffer address captured
4      read data through the bank select, registered
5      header and CRC, first stage
6      CRC, second stage
7      transmit output register at the south pins
=====  ==============================================================

Acknowledgment at a receive port to the released atomic at a transmit port (12 cycles, 14 allowed):

=====  ==============================================================
Cycle  Stage
=====  ==============================================================
0      receive input register
1, 2   CRC check; acknowledgment slots registered at the north edge
3      tracker input register
4      acknowledgments decoded into per-entry deltas
5      counts added, zero flags registered
6      head eligibility and release arbitration
7      released word registered
8      link slice register above the partition
9      partition input register
10     header and CRC, first stage
11     CRC, second stage
12     transmit output register
=====  ==============================================================

The SRAM read is off the second path, because each queue's head word waits in a register.

Clocks and resets
-----------------

============  ========  ========================================================================
Clock         Period    Source
============  ========  ========================================================================
``core_clk``  909 ps    north edge, centre; feeds the top and all four partitions
``cfg_clk``   1818 ps   north edge, centre; ``core_clk`` divided by two outside the block,
                        rising edges aligned; a generated clock of ``core_clk`` at its port in
                        the functional constraints, so paths between the two are timed as
                        synchronous
============  ========  ========================================================================

In the shift mode each clock is its own 10 ns clock at its port, because as a generated clock of a
10 ns ``core_clk`` the register clock would run at 50 MHz.

Each reset is synchronised by two flip-flops in its own domain and then distributed as a pipelined
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous reset. The partitions receive
the core reset from the top's pipeline. The register domain learns of a core reset through a
synchroniser of the raw ``core_rst_n``, and samples the occupancies that it adds to the loss
counters before the core's distributed reset clears them. The lanes' ``ready`` is gated by the core
synchroniser's output, three cycles ahead of the distributed reset, so no request is taken after
the first edge that sees the reset, and the distributor's own count of the flits in its lane
registers and link slices joins the occupancies sampled.

Every flip-flop is a scan flip-flop. Chains never mix clocks. Each partition has four chains, and
the top has three on ``core_clk`` and one on ``cfg_clk``. Clock gates are integrated clock-gating
cells behind ``afq_clock_gate``, with the test enable on ``scan_en``.

Floorplan
---------

The outline is a 2:1 rectangle. The four partitions sit in a row along the south edge in link order,
with channels of 12 um at most, each with its link pins on its own south edge. The band above them
holds the top logic. The fabric lanes sit on the north edge above the partition of the same number,
with the AXI4-Lite port and the clocks in the middle. The tracker sits in the centre of the band,
between links 1 and 2, where its eight acknowledgment sources are nearest. The hold queue's eight
macros stand in the band as four mirrored pairs with their pins facing a shared channel. The lanes'
512 bits run east and west in the band on horizontal layers and drop to each link slice.

In each partition one retransmit bank (two macros stacked, 84 um) stands on the east edge and one on
the west edge, mirrored so that their pins face the logic between them. Keep-outs at the macro pins
leave room for hold buffers.

Partitions route on M1 to M6. Their signal pins are on M5 on the north and south edges; M6 is
horizontal, so its pins could only sit on the east and west edges, which face the narrow channels.
Their supply straps are on M5 and M6, with supply pins on M6. The top routes on M1 to M7 and carries
supply on M8 and M9. One third of the M7 tracks is kept free over the whole die for the chip's
buses, as 41 obstruction bands on a period of 10.56 um (165 tracks). The period divides the
partitions' step of 95.04 um, so every partition's centre lies midway between two bands. The top's
M7 supply straps stand in pairs midway between the bands, and so over every partition's centre. The
partitions' M6 straps are pitched to line up with the top's M8 straps, so the via stacks through M7
land outside the reserved bands.

Pins per edge
~~~~~~~~~~~~~

=========================  =====  ======================================================
Edge                       Pins   Contents
=========================  =====  ======================================================
top, south                 1896   four links, 474 each (valid, flit, header, CRC, both ways)
top, north                 1215   four request lanes (133 each), four receive ports (133
                                  each), AXI4-Lite (106), clocks, resets, scan (45)
partition, south           474    its link, on M5
partition, north           378    link slice input, credits, receive outputs, acknowledgment
                                  slots, configuration, status, clock, reset, scan, on M5
=========================  =====  ======================================================

A partition's south edge of about 100 um holds about 2,000 M5 tracks at the 48 nm pitch, so its
474 pins use fewer than one track in four.

Sizes
~~~~~

The sizes are derived from the first synthesis of each level and the placed runs recorded in
``runs/`` (run ``pin-band-12``). Utilization is taken at the floorplan: the synthesized netlist
with scan flip-flops, plus the macros, fill 53% of a partition's core. The routed figure is
reported beside it, because taps, buffers, the clock tree and repair add cell area after the
floorplan.

=================================  ========================  ==========================================
Figure                             Value                     Derivation
=================================  ========================  ==========================================
Partition cells                    10,135 (2,965 flops)      synthesis
Partition cell area with scan      1,859 um2                 synthesis, flops counted as scan flops
Partition macro area               2,809 um2                 four 16.72 x 42.0 um macros
Partition core                     80.0 x 110.2 um           (1,859 + 2,809) / 0.53 = 8,807 um2; height
                                                             from the 84 um macro stack plus two 12 um
                                                             pin bands
Partition die                      84.0 x 114.5 um           core plus margins on the row grid
Partition utilization              53.0% at the floorplan,   routed figure of run ``link-route-1``
                                   56.7% routed
Top cells                          47,980 (8,607 flops)      synthesis with 48 tracker entries
Channels between partitions        11.07 um                  partition step of 95.04 um, a multiple
                                                             of the block grid; limit 12 um
Band above the partitions          about 91 um               42 um macros plus 48 um free below them
                                                             for the wires that cross the band
Top die                            440.64 x 220.32 um        partition height plus band, 2:1
=================================  ========================  ==========================================

The plan's first estimate was a partition of 3,400 um2 of cells in a core of about 90 x 130 um and a
die of about 420 x 210 um. The synthesized partition holds about half those cells, so its core is
smaller, and the top's outline follows from the partition's height, not from its width.

The statement of work estimates the cell counts, and the sign-off limits plan twice the first
synthesis of each level:

==========  ==========  =====================  =======  ==========================================
Level       Estimate    First synthesis        Planned  Reason for the difference
==========  ==========  =====================  =======  ==========================================
afq_link    24,000      10,064                 20,000   the partition holds its function whole in
                                                        fewer cells; the retransmit buffer is in
                                                        SRAM, not flip-flops
afq_top     17,000      48,734 (64 entries),   96,000   the tracker's 48 entries of 12-bit counts
                        47,980 (48 entries)             with eight ack ports each, and the hold
                                                        queue's 16 queue heads and lookahead, are
                                                        register-heavy
==========  ==========  =====================  =======  ==========================================

Even at 48 entries, the smallest count that the statement accepts, the top cannot come near 17,000
cells. The outline is fixed by the figures above: 84.0 x 114.5 um for the partition (9,618 um2
against the limit of 9,650 um2) and 440.64 x 220.32 um for the top (97,081 um2 against
97,100 um2). A change to either needs a written reason here.

Port budgets
~~~~~~~~~~~~

The top's budgets are the specification's: link ports 409 ps, fabric lanes 455 ps, AXI4-Lite 727 ps
on ``cfg_clk``, each counted from the mean clock arrival. A path between the partition and the top
has 909 - 27 = 882 ps, shared between the two levels. The partition's budgets below are the time
outside it; it keeps the rest from port to register.

===================================================  =======  =======  ==============================
Partition ports                                      Outside  Inside   Reason
===================================================  =======  =======  ==============================
``link_tx_*``, ``link_rx_*`` (south)                 439 ps   443 ps   the top's 409 ps plus 30 ps of
                                                                       wire to the abutting top pins
``tx_in_*``, ``rx_credit_return``, ``cfg_*``,        400 ps   482 ps   launched by top registers just
``core_rst_n`` (north inputs)                                          above the partition
``rx_out_*``, ``rx_ack_*``, ``stat_*`` (north)       400 ps   482 ps   captured by top registers just
                                                                       above the partition
``tx_credit``, ``tx_replay_busy``                    550 ps   332 ps   the distributor's allocator
                                                                       computes on them in the cycle
===================================================  =======  =======  ==============================

Power and IR drop
-----------------

The static IR-drop limit is 3% of the supply per rail, shared between the levels because their drops
add. A partition keeps 1% and the top 2%. The partition's own drop is 0.96% on VDD and 0.52% on VSS
(run ``link-route-10``, release 1.1) with its supply pins held ideal, and the top's analysis feeds
each partition at its pins, so the two figures add at a partition's registers. We keep the split
of 1% and 2%. The partition's VDD figure leaves it little headroom on the workload below, and the
top's drop at its partitions' pins leaves none to give away.

Each SRAM counts at its Liberty power, about 3.1 mW at 1.1 GHz, because its clock pin alone takes
1.345 pJ an edge and its clock is not gated. The targets check fails if any SRAM stands below 3 mW
in either level's power table. With that, a partition draws 21.9 mW (TT, its own sign-off run
``link-route-10``), 12.4 mW of it in its four SRAMs.

Power and drop are read on a named workload, the steady state of the bench's ``workload`` test,
which has the highest sustained activity of the bench: each of the four lanes presents a request
in every cycle (1.000 a cycle), and each link carries 1.000 flits a cycle out and back. Both
sign-off configurations set ``[power] workload`` to the bench run that starts with that test
(``workload`` then ``large_far_limits`` at the partition, which the top's bench drives as
``u_link0`` to ``u_link3``; ``workload``, ``hold_walk`` and ``large_far_limits`` at the top), and
read the activity only between the two FIGURE lines that the test prints around its steady state,
``workload_from_ns`` and ``workload_to_ns``: 352 to 1,715 ns of the run's 2,913 ns, 1,500 cycles of
``core_clk``. Before release 1.1 the activity was that of the whole first bench run, reset and the
later tests' quiet stretches included, which gave lower figures (20.1 mW and 0.61% at the
partition, 117.9 mW and 1.22% at the top, release 1.0).

The top's sign-off analysis takes bumps of 16 um on a 43.2 um grid, VDD and VSS alternating along
both axes, so that each rail has a bump for every 3,730 um2. ``scripts/bump_sources.py`` writes them
from the routed DEF into the top's sign-off configuration, each as five points along the M9 strap of
its rail under the pad. A pad covers one strap of its rail, since the other rail's strap lies
between two of its own. A partition's area holds about 2.6 bumps of each rail, and the analysis
feeds the partition's current into its M6 pins at their centre. The top's grid is sized for it:

==========  ==============================  ===================================================
Layer       Straps                          Reason
==========  ==============================  ===================================================
M5, M6      0.12 um on 5.4 um, 0.288 um     as in the partition; M6 on the shared 10.8 um lattice
            pairs on 10.8 um
M7          0.544 um pairs on 10.56 um,     centred on each partition's centre line, where the
            0.256 um apart                  analysis feeds it
M8          2.0 um on 10.8 um, VSS halfway  carries each bump's current sideways to the M9 straps
            between two VDD straps          without a bump and to the M7 pairs
M9          3.4 um pairs on 10.8 um         takes the bumps; the layer carries only supply
==========  ==============================  ===================================================

We split the drop at the worst node by layer with ``scripts/ir_split.py``, which walks the
analysis' own current table from the sources to the node and takes each segment's resistance from
the strap widths in the DEF and the sheet resistances that the analysis uses. Its path sum lies
within 7% of the analysis' figure. At u_link2's supply pins it gave:

==============================  ==========  ==========  ==========  ==========
Term                            VDD before  VDD after   VSS before  VSS after
==============================  ==========  ==========  ==========  ==========
M9 and the bumps' points        0.1 mV      0.0 mV      0.0 mV      0.0 mV
M9 to M8                        0.3 mV      0.0 mV      0.0 mV      0.3 mV
M8                              10.7 mV     5.3 mV      0.5 mV      4.0 mV
M8 to M7                        0.5 mV      0.1 mV      0.2 mV      0.1 mV
M7                              5.4 mV      2.4 mV      4.5 mV      1.3 mV
M7 to the partition's M6 pins   1.0 mV      0.7 mV      0.2 mV      0.7 mV
the pin itself (M6)             0.0 mV      0.0 mV      17.8 mV     2.1 mV
analysis at the pins            2.74%       1.31%       3.44%       1.32%
==============================  ==========  ==========  ==========  ==========

Before (run ``top-ir-4``), the M7 pair stood 0.99 um west of the partitions' centre lines, so the
VDD strap met the feed point and the VSS strap stood 1.86 um from it, and the VSS current crossed
that length of 0.288 um pin. M8 at 0.96 um held most of the VDD drop. After (run ``top-ir-5``), the
pair is centred on the line and M8 is at the layer's widest. The partitions then drew 21.4 mW
instead of 33.4 mW, so part of the fall is the SRAMs' corrected power.

The worst node then moved to the clock and hold buffers beside the hold queue's memories at the
north edge: 2.01% VDD and 1.81% VSS. There the rails and the M5 straps hold about three quarters of
the drop. Twice the M5 pairs and 0.216 um M5 straps each crowded the north pins at global route
(18 and 19 gcell edges over), and so did M7 straps of 0.608 um (14), so the grid stayed as above.
That hot spot was gone in the placement of run ``top-route-5`` (``signoff-2``). The sign-off
analysis of run ``top-route-7`` (``signoff-4``, release 1.0) gave 1.29% on VDD and 1.30% on VSS,
worst at u_link2's supply pins, over the whole first bench run. On the workload's steady state,
run ``top-route-8`` (``signoff-5``, release 1.1) gives 1.68% on VDD, worst at the hold
buffers by the north edge (``hold31394``, 163.1 um, 215.2 um), and 1.57% on VSS, inside the top's
2%. The north edge, where the lanes' registers and the hold queue's memories stand, is again the
worst place for VDD once every lane runs at full rate.

Verification
------------

The reference model (``model/afq_ref_model.sv``) is written from the interface document and runs
beside the design in the top-level testbench. It tracks the writes outstanding for each peer and the
atomics held, decides when each atomic may leave, models the registers, and gives both fixed
latencies cycle-exact. The testbench has a model of each link's far end, with its own go-back-N,
CRC error injection and credit limits, and a model of the fabric. The partitions are tested where
they stand, inside the top.

The link protocol and the tracker and hold-queue pipeline were model-checked in Murphi before their
RTL was written (``doc/models.rst``).

Sign-off reach
--------------

Both levels are signed off by the sign-off command, whose checks each state what they leave out.
In short: the netlist-to-RTL comparison leaves 9 of the partition's 9,626 compare points and 28 of
the top's 31,647 to random simulation, and the equivalence checker proves both routed netlists
instead; every equivalence is taken with ``scan_en`` at 0; DRC runs on a sample of 10 um windows, of
which further draws reached 69 of the partition's 108, the rest clustered over its SRAMs, and 592 of
the top's 1,012; LVS traces metal and vias with no device
extraction and the SRAM as a black box; and the SRAM's timing and power rest on its typical-only
view. The integration notes (What the sign-off covers) give each with its figures, and
``runs/release_1_1.rst`` the DRC windows reached.
