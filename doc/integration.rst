Integration notes
=================

``afq_top`` is a hardened block of 440.64 x 220.32 um (97,081 um2) with its four link partitions
inside. We hand it to the chip team as one macro with its signal pins on M5, its supply on M9 bump
straps, and a third of the M7 tracks left free for the chip's buses. The ports, registers and
protocol are in the interface document, and the floorplan and clocking in the specification.

Figures marked *(estimate)* rest on the SRAM ``fakeram_256x64``, which has a typical Liberty view
only. Its timing takes a 10% derate in the constraints, and its power is the typical figure.

Partitions at the top
---------------------

The four ``afq_link`` partitions (83.97 x 114.48 um each) stand in a row along the south edge, in
link order and all in the same orientation, on a step of 95.04 um with 11.07 um channels. The band
above them holds the top logic and the hold queue's eight SRAMs.

===========  ==============  ===========  ================
Instance     Origin (um)     Orientation  Spans in x (um)
===========  ==============  ===========  ================
``u_link0``  36.72, 10.80    N            36.72 to 120.69
``u_link1``  131.76, 10.80   N            131.76 to 215.73
``u_link2``  226.80, 10.80   N            226.80 to 310.77
``u_link3``  321.84, 10.80   N            321.84 to 405.81
===========  ==============  ===========  ================

The origins are from the ``COMPONENTS`` of the routed top's DEF. The partitions are fixed inside the
top, but their positions set where each link's pins are.

Pins
----

Every signal pin of both levels is on M5, on the north or south edge. No pin is on the east or west
edge. The counts are those of the routed DEFs and agree with the LEF views.

=============  ==========  =====  ======  ==============================================================
Level          Edge        Layer  Pins    Contents
=============  ==========  =====  ======  ==============================================================
``afq_top``    south       M5     1,896   ``link<i>_*``, 474 for each link, straight below partition *i*
``afq_top``    north       M5     1,215   ``fab_req<i>_*`` and ``fab_rx<i>_*`` (266 for each lane) above
                                          partition *i*; AXI4-Lite (106), clocks, resets and scan (45)
                                          in a 60 um span at the centre (x = 190.3 to 250.3 um)
``afq_top``    die         M9     2       ``VDD`` and ``VSS``, each 40 vertical straps of 3.4 um, in
                                          pairs on a 10.8 um pitch
``afq_link``   south       M5     474     its link
``afq_link``   north       M5     378     link slice input, credits, receive outputs, acknowledgment
                                          slots, configuration, status, clock, reset, scan
``afq_link``   core        M6     2       ``VDD`` (10 horizontal straps) and ``VSS`` (11), 0.288 um wide
=============  ==========  =====  ======  ==============================================================

Routing over the block
----------------------

The top routes signals on M2 to M7 and carries only supply on M8 and M9. On M7 it keeps 41 vertical
bands free over the whole die height for the chip's buses. They are obstructions in the top's DEF
(``BLOCKAGES`` on M7), so the router of the top has left them empty.

==========================  ===================================================================
Figure                      Value
==========================  ===================================================================
Bands                       41, from y = 0 to 220.32 um
Period                      10.56 um (165 M7 tracks of 64 nm)
First band                  x = 7.296 to 10.880 um
Last band                   x = 429.760 to 433.344 um, 7.296 um from the east edge
Band width                  3.584 um, 56 tracks
Reserved tracks             2,296 of the die's 6,885 M7 tracks (33.3%)
Between the bands           the top's own M7 signals, and its M7 supply straps (0.544 um pairs,
                            0.256 um apart, centred on each partition's centre line)
==========================  ===================================================================

The band edges lie on the 64 nm grid. Bands 26 to 40 (counted from 0) sit one track east of
7.296 + 10.56 *k* um, because the positions are rounded to the grid. The band period divides the
partition step of 95.04 um, so every partition's centre falls at the same place between two bands,
0.99 um east of the gap's middle, under an M7 supply pair.

The abstract LEF (``afq_top.lef``) obstructs every used layer over the whole die except M7, whose
obstruction is cut into the 42 strips between the bands. The bands are open in it.

Power
-----

The top's drop analysis took its sources from bumps on the M9 straps, as written into the top's
sign-off configuration by ``scripts/bump_sources.py`` from the routed DEF:

- bumps of 16 um on a 43.2 um grid in both axes, 10 columns by 5 rows, 25 of each rail;
- columns at x = 31.12 + 43.2 *c* um and rows at y = 23.76 + 43.2 *r* um, so the array is centred
  on the die over the M9 strap pairs;
- VDD where *r* + *c* is even and VSS where it is odd, so the rails alternate along both axes;
- each bump feeds its own rail's M9 strap, 2.5 um from the pair's centre, at five points over 12 um.

Another bump map needs a new drop analysis. The static drop limit is 3% of the supply per rail in
all: 2% for the top's grid and 1% inside a partition.

==========================  =============================  ======================================
Figure                      Value                          Source
==========================  =============================  ======================================
Supply                      0.7 V
Total power *P*             138.5 mW (estimate)            ``power_mw`` of run ``top-route-8``
                                                           (signoff-5) on the steady state of
                                                           ``workload``, each partition counted
                                                           with its own run (21.9 mW)
Current of each rail        *I* = *P* / 0.7 V =            in at the VDD bumps, out at the VSS
                            198 mA (estimate)              bumps
Current of each bump        *I* / 25 =                     25 bumps on each rail
                            7.9 mA (estimate)
Static drop at the top      1.68% VDD, 1.57% VSS           ``ir`` check of the same run, worst
                            (estimate)                     VDD node at the hold buffers by the
                                                           north edge
==========================  =============================  ======================================

The 24 SRAMs (four in each partition, eight in the hold queue) take most of the power, and their
power is the typical view's, so all four figures above are estimates. Run ``top-route-7`` of
release 1.0 gave 123.0 mW, 1.29% and 1.30% over the whole first bench run, which holds reset and
quieter tests; since 1.1 the activity is that of ``workload``'s steady state, in which every lane
and link runs at full rate. The grid before its last
change (M7 pairs centred on the partitions, M8 straps widened to 2 um) read 2.8% (VDD) and 3.5%
(VSS) at the partitions, over the top's 2%.

Clocks
------

- ``core_clk`` runs at 909 ps (1.1 GHz).
- ``cfg_clk`` must be ``core_clk`` divided by two (1818 ps) with its rising edges aligned to those
  of ``core_clk``. The constraints declare it as a generated clock at its own port, so paths between
  the two domains are timed as synchronous.
- The constraints take the two edges as aligned at the ports, and skew between them there is not
  timed. Registers of the two domains are joined directly inside the block, so the hand-off
  Liberty views do not carry these paths. The block tolerates ``cfg_clk`` arriving up to 31 ps
  after ``core_clk`` at the ports or up to 31 ps before it. These are the least hold slacks of the
  two directions (31.0 and 31.8 ps), at FF, in the flow's timing of the routed top of run
  signoff-8 (``make crossing-slack``). The least setup slack between the domains is 75.1 ps, at SS.
- Inside the block, ``cfg_clk`` is delayed to the insertion of ``core_clk``, and the partitions'
  trees are balanced against the top's registers. The Liberty views' arcs count from the clock
  ports, so they carry the insertion.

Resets
------

Each reset is sampled on the rising edges of its own clock, synchronised there by two flip-flops and
then distributed as a pipelined synchronous reset, so its effect starts and ends a few cycles after
the port changes. A pulse that no rising edge samples has no effect. Both clocks must run during
every reset. At power-on both resets must be low together. The registers that carry the holds after
a core reset across a reset of both domains have no reset of their own, so after power-on the holds
may stand until software writes ``ACK_LIFETIME``.

=======================  ===================================================  ==========================================
Reset                    What the chip sees                                   Rule
=======================  ===================================================  ==========================================
``core_rst_n`` alone     every ``ready`` low after the first edge that        low for at least 8 ``core_clk`` cycles;
                         samples it; no ``fab_rx`` or link flits; the links   the fabric must have drained its receive
                         restart with the INIT exchange, and their far ends   buffers before it is released; requests
                         restart too; ``core_clk`` registers answer SLVERR;   may follow ``ready`` through the fall
                         afterwards ``ready[1]`` stays low
                         for ``ACK_LIFETIME`` if writes were outstanding,
                         and ``ready[0]`` too after a second reset within
                         ``ACK_LIFETIME``
both together            as both alone, with ``EPOCH`` cleared; a running     at power-on, write ``ACK_LIFETIME`` with
                         core's reset counts as close, so both holds          0 and then its value before traffic, which
                         apply; a link that would repeat its session takes    ends any hold
                         the next count
``cfg_rst_n`` alone      the AXI4-Lite slave stops and abandons the           low for at least two ``cfg_clk`` cycles
                         transaction in progress; ``SCRATCH`` and the loss
                         counters clear; ``EPOCH``, ``CORE_RESETS``,
                         ``RX_SIZE_VC<v>`` and ``ACK_LIFETIME`` keep their
                         values
=======================  ===================================================  ==========================================

The drain rule comes from the links' credit. A core reset clears the block's count of the flits that
the fabric still holds, and each link restarts by advertising the whole of ``RX_SIZE_VC<v>``, so
flits left in the fabric's buffers could be overrun. The interface document, Reset behaviour, gives
the full effect of each reset.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers. *Outside* is the delay
of the constraints (``set_input_delay`` or ``set_output_delay -max``), which the chip may use.
*Inside* is what the block keeps from the port to its register, or from its register to the port:
the period less 27 ps of uncertainty less the outside. Every ``-min`` is 0, so hold is checked with
the chip's side taking no time.

=====================================================  ========  =======  =======  ==================================
Ports                                                  Clock     Outside  Inside   Note
=====================================================  ========  =======  =======  ==================================
``link<i>_rx_*``, ``link<i>_tx_*``                     core_clk  409 ps   473 ps   south edge
``fab_req<i>_valid``, ``_flit``, ``fab_rx<i>_credit``  core_clk  455 ps   427 ps   north edge, inputs
``fab_req<i>_ready``, ``fab_rx<i>_valid``, ``_flit``   core_clk  455 ps   427 ps   north edge, outputs
``axil_*``                                             cfg_clk   727 ps   1064 ps  north centre
``scan_in[18:0]``, ``scan_out[18:0]``                  core_clk  400 ps   482 ps   functional mode
``scan_in[19]``, ``scan_out[19]``                      cfg_clk   400 ps   1391 ps  functional mode
``scan_in``, ``scan_out``                              10 ns     4000 ps  5973 ps  shift mode, each chain on its clock
``core_rst_n``                                         core_clk  0        909 ps   ``set_max_delay`` from the port,
                                                                                   clock latency ignored, no hold check
``cfg_rst_n``                                          cfg_clk   0        1818 ps  the same
=====================================================  ========  =======  =======  ==================================

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each output. The
partition's own budgets, inside the top, are in the specification, Port budgets.

Scan
----

In the shift mode ``scan_en`` is high, and each clock is its own 10 ns (100 MHz) clock at its port.
The tester must drive both clock ports with aligned edges, because paths between the two domains
keep the full period. In the functional mode ``scan_en`` must be held low. The 20 chains run from
``scan_in[k]`` to ``scan_out[k]`` and never mix clocks.

The scan flip-flop (``SDFHx*``) has only an inverted output, so a chain inverts every bit that passes
an odd number of inversions on its way. The table gives each chain's flip-flops and whether it
inverts.

=======================  ======================  ========  ==========  ================
Chains                   Stand in                Clock     Flip-flops  ``scan_out``
=======================  ======================  ========  ==========  ================
0, 2 (and 4k, 4k+2)      partitions              core_clk  742 each    true
1, 3 (and 4k+1, 4k+3)    partitions              core_clk  743 each    inverted
16, 17, 18               top                     core_clk  2,977 each  inverted
19                       top                     cfg_clk   335         inverted
=======================  ======================  ========  ==========  ================

The counts and inversions are those of the shift simulation on the netlists of run
``top-route-8`` (release 1.1); repair buffers and inverters on a chain can change the inversion from one layout to
the next, so the chip's test program must take them from the hand-off netlist it receives.

The chains hold 21,146 flip-flops (20,860 in 1.0). A full load of the longest takes 2,977 shift
cycles, 29.8 us at 100 MHz.

Hand-off views
--------------

``make handoff`` rebuilds both levels and collects their views in ``build/handoff``:

===========  ============================================  =============================================
View         ``afq_top``                                   ``afq_link`` (inside the top's GDS)
===========  ============================================  =============================================
Layout       ``afq_top.gds``, the partitions merged in     ``afq_link.gds``
Abstract     ``afq_top.lef``                               ``afq_link.lef``
Timing       ``afq_top_ss.lib``, ``_tt.lib``, ``_ff.lib``  ``afq_link_ss.lib``, ``_tt.lib``, ``_ff.lib``
Netlist      ``afq_top.v``                                 ``afq_link.v``
Parasitics   ``afq_top.spef``                              ``afq_link.spef``
Constraints  ``afq_top_func.sdc``, ``afq_top_shift.sdc``   ``afq_link_func.sdc``, ``afq_link_shift.sdc``
===========  ============================================  =============================================

Each Liberty view is written in a session with its corner alone loaded, from constraints without a
driving cell at the ports, so that its arcs hold no slow-corner delay of a driver that the chip
replaces with its own. Every figure on a path through an SRAM is an estimate.

The constraints are flattened by ``scripts/flatten_sdc.py --standalone`` and need no file outside
the hand-off folder and the kit. In the flow, the port budgets find the mean clock arrival through
a helper of the sign-off installation. The hand-off files define ``at_mean_arrival`` themselves
instead, which gives the bare clock while the clock is ideal, as the helper does before the clock
tree. With a propagated clock (``clock_tree_built`` set to 1), the chip must set
``reference_pin(core_clk)`` and ``reference_pin(cfg_clk)`` to the clock pin of a register at the
mean arrival before the file is read, or the read stops with an error. Before this change the
hand-off SDC sourced the helper, and a plain session stopped at that line.

``make handoff-check`` reads the top's constraints of both modes in a plain OpenSTA session that has
only the hand-off folder and the kit: the slow Liberty files of the three threshold voltages, the
SRAM's view, ``afq_link_ss.lib`` and ``afq_top.v``. It fails on any error, on any warning while the
constraints are read (a command that matched nothing among them), and on any ``source``. We ran it
on the hand-off folder of release 1.1's layouts (signoff-5), after ``make handoff``:

.. code-block:: text

   $ make handoff handoff-check
   handoff check: afq_top_func worst setup slack 97.0 ps, clocks ideal
   handoff check: afq_top_shift worst setup slack 818.0 ps, clocks ideal
   handoff check: PASS, 2 constraint files read without error or warning

The session reads no parasitics and keeps the clocks ideal, as the constraints say when no clock
tree is declared, so its slack (estimate) shows only that the constraints read and reach the paths.
The sign-off run gives the block's slack. ``make check-test-handoff`` reads a bad file
(``tests/cases/handoff_sdc/bad.sdc``) with a port that the top lacks and a ``source`` line, and
passes only if the read fails on both:

.. code-block:: text

   hand-off SDC check: fails on its bad input (Warning 366: bad.sdc line 3, port 'link4_rx_valid' not found.)
   hand-off SDC check: fails on its bad input (handoff check: FAIL, reading tests/cases/handoff_sdc/bad.sdc: Error: bad.sdc, 4 sources /opt/signoff/sdc.tcl, which is not in the hand-off)

Neither target runs in CI, because both need the routed top.

What the sign-off covers
------------------------

Release 1.1 passed the sign-off command at both levels (signoff-5), and both levels under
``--release`` (release-2 and release-3). Each check's pass holds within the reach that its notes
state, and the chip team should know where that reach ends:

=============================  ==============================================================
Check                          Reach of a pass
=============================  ==============================================================
``rtl`` (netlist against RTL)  A proof except for compare points left to 64 random runs of
                               20,000 cycles: 9 of 9,626 in the partition (the CRC terms
                               ``u_rx.chk_part[*]`` and ``u_tx.h1_part[*]``), 28 of 31,647 at
                               the top (``u_cfg_regs.lost_flits[*]``,
                               ``u_tracker.expired_count[*]``, ``u_tracker.freed_count_q[*]``).
                               The equivalence checker proves both routed netlists equal to
                               their RTL (``make eq-link-final``, ``make eq-top-final``), with
                               ``scan_en`` at 0 and the SRAMs and partitions compared at their
                               pins.
``equiv`` (netlist against     Compared with ``scan_en`` at 0; the ``scan_out`` ports are not
synthesis)                     compared. Shift is checked by the scan shift simulations.
``drc``                        The deck runs on a sample of 10 um windows in each run.
                               Release 1.1's runs reached 69 of 108 windows in the
                               partition and 592 of 1,012 at the top (58.5%). The
                               partition's windows never drawn cluster over its SRAMs.
                               Markers in rules that stock blocks break too are not
                               judged: about 10,000 to 11,500 a run in the partition and
                               160,000 to 166,000 at the top.
``lvs``                        The GDS's metal and vias traced to the cells' pins. No device is
                               extracted (the kit has no LVS deck), the SRAM is a black box taken
                               as its LEF pins, and at the top the partitions are traced to their
                               pins and not inside.
Timing, power and drop         Every path through the SRAM, its power, and so the static drop,
through the SRAM               rest on its typical-only view (*estimate*).
``power``, ``ir``              Activity from a simulation without cell delays (no glitch power),
                               over the steady state of ``workload``, 352 to 1,715 ns.
=============================  ==============================================================

Registers to program
--------------------

- ``RX_SIZE_VC<v>`` to the fabric's receive buffer of each virtual channel.
- ``FENCE_TIMEOUT`` and ``ACK_LIFETIME`` from the longest time in which a write can be
  acknowledged across the system, as the interface document, Registers, gives them
  (``ACK_LIFETIME`` counts ``cfg_clk`` cycles). Below it, late acknowledgments are dropped and
  atomics are discarded that would have been released.
- ``HEAD_WAIT`` bounds how long a stream of writes can hold an atomic. Lower values release atomics
  sooner and stall writes more often.
- ``REPLAY_TIMEOUT``, ``HEAD_WAIT`` and ``FENCE_TIMEOUT`` are ``core_clk`` registers, which a core
  reset returns to their defaults. Software must write them again after every core reset.
- ``EXPIRED_ENTRIES`` and ``DISCARDED_ATOMICS`` rise only when acknowledgments were lost, usually
  because a far end was reset alone. A discarded atomic gives the fabric no signal of its own and is
  never sent, so the chip's error handling should read both after any such reset.

Known weaknesses
----------------

Rows R29 to R34, R36, R50 and R54 of the design review were fixed after a third review of the plan,
and R51, R53 and R55 in release 1.1. R20 is a limit that its fix leaves, shown by the protocol
model, R47 a limit of the design as it stands, and R56 the cost of the R53 fix.

=====  ==========================================================  ==========================================================
Row    Weakness                                                    Consequence for the chip
=====  ==========================================================  ==========================================================
R20    Four core resets of one end that the far end does not       Software must let the links come back UP (``STATUS[3:0]``)
       take in between repeat a session, and the far end can        after each core reset before it starts the next one.
       come up in a stale session.
R47    A discarded atomic is never sent and gives the fabric no    Its requester waits for a response that never comes. The
       signal of its own. Only ``DISCARDED_ATOMICS`` counts it.    chip's error handling must read ``DISCARDED_ATOMICS`` and
                                                                   ``EXPIRED_ENTRIES`` after any reset of a far end, before
                                                                   the next core reset clears them, and time out the
                                                                   requests itself.
R56    ``fab_req<i>_ready`` falls from the first flip-flop of      A metastable sample at the first edge that sees the reset
       the core reset synchroniser, which samples ``core_rst_n``   has less than a cycle to settle before ``ready`` and the
       directly when it asserts.                                   lane registers use it. The chip should assert
                                                                   ``core_rst_n`` from a register of the ``core_clk`` domain
                                                                   where it can.
=====  ==========================================================  ==========================================================

A discarded atomic was fenced on an entry whose acknowledgments were lost, so a write to its peer
accepted before it may never have arrived.
