First whole sign-off of the routed partition
============================================

Run ``link-route-1``: ``make route-link`` and ``make signoff-link`` at commit ``1adda64`` (RTL of
``0b9afd2``, bench of ``c5b3be6``). The partition went from RTL to GDS in about a minute of
place-and-route time; the whole sign-off took about 13 minutes.

.. image:: afq_link_route.png
   :width: 300

Stage figures
-------------

.. code-block:: text

   afq_link stage figures (flow timing in the place-and-route tool, SS and FF loaded together, 5 % derates, 10 % on the SRAM)

   Stage          SS setup   SS hold   FF setup   FF hold   TNS   Skew SS/FF   Latency SS/FF   Util
                  ps         ps        ps         ps        ps    ps           ps (mean)       %
   place (ideal)  +86.6      -         -          -         0     -            -               55.0
   cts            +53.4      +24.3     +222.9     +8.9      0     18.6/13.1    172.6/104.6     56.4
   global route   +59.2      +35.2     +228.0     +10.8     0     16.9/12.5    172.7/105.5     56.7
   route          +61.7      +31.1     +232.8     +10.2     0     16.4/10.6    161.3/98.0      56.7
   final (fill)   +61.7      +31.1     +232.8     +10.2     0     16.4/10.6    161.3/98.0      56.7

   Floorplan target 53 % of the core for netlist cells and macros; routed 56.7 % (cells 2190.6 um2,
   macros 2809.0 um2, core 8809.9 um2). Global route: no overflow, 19.1 % of the tracks used, tightest
   gcell 87 %. Detailed route: 0 violations, 0 antenna violations, 0 wiring faults.
   Clock tree: 127 BUFx12f (LVT) buffers, 6 levels, and one buffer per SRAM clock pin.
   Sign-off on the same layout read the FF hold slack 2.6 ps lower (+7.6 ps) and SS setup 4.8 ps
   higher (+66.5 ps). The SRAM inputs keep +20.8 ps of hold at FF over their 50 ps hold time.

   Global route, layer adjustment tried on the clock tree's database (all reach no overflow):
     M2-M6 0.10: 787 tracks over on the first routes, 129,836 um
     M2-M6 0.25: 952 tracks over on the first routes, 129,869 um, 19.1 % of tracks used (kept)
     M2-M6 0.40: 2127 tracks over on the first routes, 130,552 um, four extra rounds
     M2 0.50, M3-M6 0.25: 974 tracks over, 129,883 um

Sign-off report, excerpt
------------------------

.. code-block:: text

   afq_link, whole sign-off on the routed layout (6_final.def, 6_final.gds; 1_synth.v)

   PASS  placement    4 of 4      PASS  routing      6 of 6      PASS  drc          3 of 3
   PASS  grid         7 of 7      PASS  lvs          7 of 7      PASS  slack       36 of 36
   PASS  macros       7 of 7      PASS  clocks      10 of 10     PASS  electrical  19 of 19
   PASS  equiv        6 of 6      PASS  rtl          7 of 7      PASS  corners     11 of 11
   FAIL  gatesim      0 of 22     ERROR power        0 of 1      ERROR ir           0 of 1
   ERROR record       0 of 1
   SIGNOFF FAIL afq_link (not signed off): 24 passed; failed: gatesim, power, ir, record

   fail synth/test=workload: fails from seed1, seed2, ones: afq_hold_queue.sv:729: Assertion failed
     in afq_tb.dut.u_queue.released_from_its_queue (at time 0, synthesized and final netlists alike)
   error run: the workload test=workload fails on the final netlist: BENCH FAIL 28: scan_out is 0ffff
   error run: runs/signoff.csv has no row for afq_link: run once with --record, and commit it

   Figures                      SS        TT        FF
   setup slack (func), ps     +66.5    +202.4    +240.1
   hold slack (func), ps      +26.8     +14.7      +7.6
   clock arrival, ps          160.5     120.2      97.8
   clock skew 12.3 ps, port skew 8.6 ps, clock slew 22.1 ps (TT)
   drc_violations 0 (10665 stock markers not judged), router_violations 0
   utilisation 56.7 %, cell area 2153.5 um2, wire 104,430 um, vias 114,409

   First whole run, before the input buffers were added:
   FAIL  electrical   18 of 19: port_buffers: 5 ports meet logic with no buffer or pad between:
     link_rx_valid, rx_credit_return[0], rx_credit_return[1], rx_credit_return[3], tx_in_valid

   Power and IR, judged in a scratch copy whose bench skips the scan_out check:
   PASS  power  33.41 mW on test=workload, mode func, TT (macros 24.4 mW)
   PASS  ir     drop/VDD 0.854 % (at most 1), 5.98 mV; drop/VSS 0.549 %, 3.84 mV

Causes and fixes
----------------

- electrical failed on the first whole run: five inputs met logic with no buffer. The clock-tree
  stage now puts a buffer at every switching input, and the final stage refuses a bare port. The
  second run passed electrical (19 of 19).
- The ``scan_en`` port drove twelve buffers across the die with a 276 ps slew; a BUFx8 at the pin
  cured it.
- gatesim failed because the hold queue's RTL assertion fired at time zero from random starts,
  before any reset had acted. The assertions now wait for the first reset (``dfd0bff``); not rerun
  yet.
- power and ir could not run because the workload failed on the final netlist: the bench expected
  ``scan_out`` at 0, which only the RTL drives. In a copy without that check both passed (33.4 mW,
  0.85% drop on VDD against 1%). The bench check is being corrected.
- record needs ``runs/signoff.csv``, written with ``--record`` once the level passes.

Second whole run
----------------

Run ``link-route-2``: the same flow on the RTL of ``dfd0bff`` (assertions armed at the first reset)
and the bench of ``07863aa`` (no ``scan_out`` check), from a clean checkout.

.. code-block:: text

   PASS  bench        14 of 14     PASS  mutants       2 of 2     PASS  coverage      3 of 3
   PASS  power: 33.41 mW on test=workload, mode func, corner TT (macros 24.39 mW)
   PASS  ir: drop/VDD 0.854 % (at most 1), 5.98 mV; drop/VSS 0.549 %, 3.84 mV
   OPEN  gatesim      0 of 22: far end 3 restarted by block session 0 (taken 6) with no reset
         of the block, at cycle 8 from a random start
   SIGNOFF FAIL afq_link: 23 passed; failed: power, ir, record (pending rows with nothing
         under them); open: gatesim

power, ir and record failed only because their pending rows had nothing left under them; the rows
are removed and the figures recorded. The gate-level runs showed that the block's output registers
can hold a header with a valid CRC before the power-on reset acts, and the far-end model took it.
The far ends now ignore the block's headers until INIT of the first session is due.

Third whole run: SIGNOFF PASS
-----------------------------

Run ``link-route-3``: ``make route-link views-link`` and ``signoff run signoff/afq_link.toml`` on a
clean checkout of commit ``871e8a2``, with the locked limits beside it. Every check passes.

.. code-block:: text

   signoff 1.6d: afq_link (block, asap7); logs in build/signoff/afq_link
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  macros       7 of 7 items passed, 46 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 88 s
   PASS  electrical   19 of 19 items passed, 89 s
   PASS  slack        36 of 36 items passed, 92 s
   PASS  corners      11 of 11 items passed, 93 s
   PASS  crossings    2 of 2 items passed, 110 s
   PASS  routing      6 of 6 items passed, 146 s
   PASS  lvs          7 of 7 items passed, 164 s
   PASS  rtl          7 of 7 items passed, 248 s
   PASS  exceptions   3 of 3 items passed, 306 s
   PASS  clocks       10 of 10 items passed, 306 s
   PASS  constrained  19 of 19 items passed, 306 s
   PASS  sdc          20 of 20 items passed, 307 s
   PASS  bench        14 of 14 items passed, 356 s
   PASS  coverage     3 of 3 items passed, 387 s
   PASS  gatesim      22 of 22 items passed, 390 s
   PASS  power        3 of 3 items passed, 396 s
   PASS  drc          3 of 3 items passed, 456 s
   PASS  ir           2 of 2 items passed, 460 s
   PASS  mutants      2 of 2 items passed, 493 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_link_flits_per_cycle=1 bench_cycles=1949 bench_release_per_cycle=1 bench_nak_to_replay_cycles=7 bench_ack_to_release_cycles=12 synth_cells=10131 die_area_um2=9612.9 core_area_um2=8809.9 cell_area_um2=2153.5 wire_length_um=1.0443e+05 power_mw=33.413 period_ns=0.909 setup_slack_ns=0.066457 hold_slack_ns=0.0076 timed_endpoints=13308 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS afq_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
