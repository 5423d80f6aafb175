Integration notes
=================

These notes are for the chip team that places ``afq_top``. The ports, registers and protocol are in
the interface document, and the floorplan and clocking in the specification.

Hand-off views
--------------

``make handoff`` rebuilds both levels and collects their views in ``build/handoff``:

==================  ==========================================  ==========================================
View                ``afq_top``                                 ``afq_link`` (inside the top's GDS)
==================  ==========================================  ==========================================
Layout              ``afq_top.gds``, the partitions merged in    ``afq_link.gds``
Abstract            ``afq_top.lef``                              ``afq_link.lef``
Timing              ``afq_top_ss.lib``, ``_tt.lib``, ``_ff.lib``  ``afq_link_ss.lib``, ``_tt.lib``, ``_ff.lib``
Netlist             ``afq_top.v``                                ``afq_link.v``
Parasitics          ``afq_top.spef``                             ``afq_link.spef``
Constraints         ``afq_top_func.sdc``, ``afq_top_shift.sdc``  ``afq_link_func.sdc``, ``afq_link_shift.sdc``
==================  ==========================================  ==========================================

Each Liberty view is written in a session with its corner alone loaded, from constraints without a
driving cell at the ports, so that its arcs hold no slow-corner delay of a driver that the chip
replaces with its own. The SRAMs are the kit's ``fakeram_256x64``, which has a typical view only,
so every figure on a path through them is an estimate.

Clocks and resets
-----------------

- ``core_clk`` runs at 909 ps. ``cfg_clk`` must be ``core_clk`` divided by two with rising edges
  aligned, because the two domains are timed as synchronous.
- The port budgets count from the mean clock arrival inside the block. The chip's clock must arrive
  at ``core_clk`` and ``cfg_clk`` with the same latency.
- In the shift mode each clock is its own 10 ns clock at its port, ``scan_en`` is high, and the 20
  chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 lie in the partitions (four
  each), 16 to 18 on ``core_clk`` at the top, 19 on ``cfg_clk``. The scan flip-flop has only an
  inverted output, so a chain inverts every bit that passes an odd number of its flip-flops.
- ``core_rst_n`` must stay low for at least 8 ``core_clk`` cycles, and the fabric must have drained
  its receive buffers before ``core_rst_n`` is released. Both resets must be low together at
  power-on.

Registers to program
--------------------

- ``RX_SIZE_VC<v>`` to the fabric's receive buffer of each virtual channel.
- ``FENCE_TIMEOUT`` and ``ACK_LIFETIME`` above the longest time in which a write can be
  acknowledged across the system (``ACK_LIFETIME`` counts ``cfg_clk`` cycles). Below it, late
  acknowledgments are dropped and atomics are discarded that would have been released.
- ``HEAD_WAIT`` bounds how long a stream of writes can hold an atomic. Lower values release atomics
  sooner and stall writes more often.
- ``EXPIRED_ENTRIES`` and ``DISCARDED_ATOMICS`` rise only when acknowledgments were lost, usually
  because a far end was reset alone. The chip's error handling should read them after any such
  reset, because the discarded atomics were never sent.

Power and routing
-----------------

- The top is fed from bumps on its M9 straps. Sign-off assumed 16 um bumps on a 43.2 um grid, VDD
  and VSS alternating along both axes, centred on the die over the M9 strap pairs (the sources in
  the top's sign-off configuration). Another bump map needs a new drop analysis.
- The static drop limit is 3% per rail in all: 2% for the top's grid and 1% inside a partition.
- M8 and M9 carry only supply. A third of the M7 tracks is kept free over the whole die in 41
  bands on a 10.56 um period, for the chip's buses.
