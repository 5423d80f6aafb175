Whole sign-off runs of the routed top
=====================================

The top is built by ``make route-top`` on the views of the routed partition (LEF, and Liberty for
SS, TT and FF, each written in a session of its own) and signed off by ``make signoff-top``, after
the partition's own run (``make signoff-link``, which took 8 minutes and gave SIGNOFF PASS on this
machine at ``45006c9``). The top goes from netlist to GDS in about three minutes of place-and-route
time; a whole sign-off takes about 70 minutes, of which the timing audit of the 3,111 ports and DRC
take most.

.. image:: afq_top_route.png
   :width: 600

top-route-1
-----------

The first whole run, at ``45006c9`` (RTL of ``e12b454``). The top's outline is 440.64 x 220.32 um,
set by the band above the partitions, which needs 48 um free under the memories for the wires that
cross it (29 um overflowed at global route). The top was rebuilt from its floorplan while the run
was going (the M7 bands were widened to a third of the whole die's tracks), so the checks that read
the layout late may have seen the second layout. The run is kept as the first view of the misses.

.. code-block:: text

   PASS  size        2 of 2      PASS  equiv       6 of 6      PASS  bench      15 of 15
   PASS  coverage    3 of 3      PASS  crossings   3 of 3      PASS  gatesim    22 of 22
   PASS  placement   4 of 4      PASS  rtl         7 of 7      PASS  lvs         7 of 7
   PASS  grid        7 of 7      PASS  electrical 19 of 19     PASS  slack      36 of 36
   PASS  corners    11 of 11     PASS  macros     11 of 11     PASS  power       4 of 4
   PASS  drc         3 of 3      PASS  clocks     16 of 16     PASS  sdc        21 of 21
   PASS  routing     6 of 6      OPEN  mutants     1 of 2      FAIL  ir          0 of 2
   FAIL  levels      0 of 1      ERROR record      0 of 1
   fail drop/VDD: 2.9513 % (at most 2), 20.7 mV at rebuffer16438 (163.809, 215.19)
   fail drop/VSS: 2.7713 % (at most 2), 19.4 mV at hold25360 (378.783, 215.46)
   fail afq_link: no run of its own has judged this GDS
   setup_slack_ns=0.058572 hold_slack_ns=0.010225 power_mw=70.501 synth_cells=41618

``levels`` failed because the partition had not been signed off on this machine yet, and
``record`` because the top had no row in ``runs/signoff.csv``.

Static drop
-----------

The worst cells stood at the band's north edge, in the channels between the mirrored SRAM pairs,
about 45 um from the nearest VDD bump. The M9 straps were 1.6 um wide on a 21.6 um pitch, and the
analysis reads M9 at 0.4 ohm a square, so the current of the band and of the SRAMs (6 mW each, 3
of them Liberty's and 3 the specification's allowance) crossed tens of ohms of M9 on its way.

With M9 straps of 4 um, an ``ir`` run alone (``top-ir-2``) counted the partitions' own power for the
first time (33.4 mW each, from the partition's run): the band's worst fell to 18 mV, but the drop
at the partitions read 4.6%. The current file showed the analysis feeding each partition's current
into its M6 supply pins near their centre: the M6 to M7 vias nearest the centre carried up to 6 mA
each, and the nearest M7 strap stood up to 6 um away along a 0.288 um pin. M7 straps of 1.2 um
(``top-ir-3``) changed that only to 4.5%.

The fix that followed:

- M9 straps of 3.4 um on a 10.8 um pitch, so that the layer spreads each bump's current both ways.
- A band period of 10.56 um (165 tracks), which divides the partitions' step of 95.04 um, with the
  M7 pairs midway between the bands: an M7 pair now stands over every partition's centre.
- The bumps of the sign-off configuration written from the routed DEF by ``scripts/bump_sources.py``,
  centred on the die over the M9 strap pairs.

top-route-2 and top-route-3
---------------------------

``top-route-2`` (commit ``79ae977``, RTL of ``7b050c2`` with the fence-recovery changes, 47,980
cells in synthesis) failed DRC rule M7.W.2 at 74 places: the deck allows M7 up to 0.64 um wide,
and the trial straps were 1.2 um. It was stopped in its timing audit. The straps went back to
0.544 um, which had made little difference to the drop.

``top-route-3`` is the whole run of the layout that landed (flow of ``f34f30e``, bench of
``186e7e6``), recorded with ``--record``. It took 90 minutes beside other work.

.. code-block:: text

   PASS  size        2 of 2      PASS  design     14 of 14     PASS  structure   7 of 7
   PASS  coverage    3 of 3      PASS  equiv       6 of 6      PASS  bench      16 of 16
   PASS  placement   4 of 4      PASS  crossings   3 of 3      PASS  gatesim    24 of 24
   PASS  lvs         7 of 7      PASS  rtl         7 of 7      PASS  grid        7 of 7
   PASS  electrical 19 of 19     PASS  parasitics  3 of 3      PASS  slack      36 of 36
   PASS  corners    11 of 11     PASS  power       4 of 4      PASS  macros     11 of 11
   PASS  drc         3 of 3      PASS  exceptions  3 of 3      PASS  clocks     16 of 16
   PASS  constrained 19 of 19    PASS  sdc        21 of 21     PASS  routing     6 of 6
   OPEN  mutants     1 of 2      FAIL  ir          0 of 2      FAIL  levels      0 of 1
   fail drop/VDD: 2.7731 % (at most 2), 19.4 mV at u_link2 (268.785, 63.876)
   fail drop/VSS: 3.4864 % (at most 2), 24.4 mV at u_link2 (268.785, 67.356)
   fail afq_link: build/signoff/afq_link/report.json says PASS, but changed since:
     rtl/afq_cfg_regs.sv, rtl/afq_core_regs.sv, ...
   setup_slack_ns=0.019091 hold_slack_ns=0.008117 power_mw=205.55 synth_cells=47968
   cell_area_um2=9216.4 wire_length_um=7.9639e+05 timed_endpoints=42190

Timing passes in both modes at SS, TT and FF: +19.1 ps of setup at SS and +8.1 ps of hold at FF.
The power counts each partition with the 33.4 mW of its own run.

``levels`` failed because the partition's run that it found (``link-route-4``) was made before the
top's RTL changed; the partition's bench is the top's, so that run no longer matched. The
partition was signed off again on the current RTL and bench while this run went on (run
``link-route-5``, SIGNOFF PASS, recorded with ``--record``), so the next whole run of the top
finds a current one.

The drop fell from 4.6% to 2.8% (VDD) and 3.5% (VSS), still over the top's 2%. The worst nodes are
the partitions' own, where the analysis feeds 33 mW into the M6 pins near their centre; the band's
cells reach about 18 mV (2.6%). It stays in ``signoff/pending``. The next steps are a finer bump
map, if the package allows one, or a second M7 pair and wider M8 over the partitions' centres.

Mutants
-------

``top-mut-1`` (``--only mutants`` on the bench of ``af0d66f``) caught 23 of 30 (2 proved
equivalent, 1 set aside) and 19 of 20 in control logic. ``tracker_refill`` caught mutant 2,
``init_echo`` 95 and ``replay_single`` 109. The survivors:

.. code-block:: text

   16  u_link2.u_tx.u_queue.g_entry[2].next_kind[1] stuck at 0
   22  afq_hold_queue.sv:230 bit 0 of meta_slot stuck at 1
   25  afq_hold_queue.sv:445 meta_offset_kept term stuck at 1
   26  head_q write data bit 4 inverted (head pointer reset value)
   27  afq_hold_queue.sv:413 constant bit 1 inverted in 'stored >= need'
   31  afq_hold_queue.sv:413 'stored >= need - 1' stuck at 0
   32  afq_hold_queue.sv:413 'stored >= need' stuck at 0
   99  afq_hold_queue.sv:632 meta_valid_q shift stuck at 1 (control)

The partition's held-flit count (16) matters only while ``tx_replay_busy`` is high, when the
distributor does not read ``tx_credit``; no test at the ports has shown a difference, and the
bench may not reach inside the block. The hold queue's lookahead survivors left the release
order and the release times that ``release_burst`` and ``release_gaps`` check unchanged.

Own checks on the final layouts
-------------------------------

.. code-block:: text

   flat timing slow func: setup 7.3 ps, hold 31.9 ps: PASS
   flat timing slow shift: setup 431.7 ps, hold 31.9 ps: PASS
   flat timing fast func: setup 234.9 ps, hold 9.0 ps: PASS
   flat timing fast shift: setup 631.2 ps, hold 9.0 ps: PASS
   PASS top: 4 partitions in a row, channels 11.07, 11.07, 11.07 um (at most 12.0 um)
   PASS M7 tracks reserved at the top: 2296 of 6885 in 41 bands, at least 2295
   PASS M7 bands free of signal wires: 0 nets cross them
   PASS core_clk clock across the levels: insertion 342.6 ps, skew 80.8 ps, partition mean
        -11.4 ps from the top's (at most 27)
   PASS SLVT share in build/afq_top/6_final.v: 7.7% of 68830 cells (at most 25.0%)
   XCHECK PASS: control outputs known from core cycle 24 to 120
   scan_sim afq_top: PASS, 20 chains, 20467 flip-flops, 2888 shift cycles

Flat timing reads the top's netlist with each partition's routed netlist and SPEF. Its setup at SS
(+7.3 ps) is the flow's own figure on the same layout; sign-off read +19.1 ps on the top with the
partition's Liberty view.

Global routing left 3 gcell edges one track over capacity, which detailed routing cleared (0
violations); the stage allows up to 10. The band's centre, where the lanes cross to the tracker,
holds them.

