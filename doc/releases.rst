Releases
========

Each release is a commit of the repository, tagged ``release-<version>``, whose two levels passed
``signoff run --release`` on layouts that a clean clone of that commit rebuilds. A release is never
rewritten: 1.0 stays buildable from its tag, with its own RTL, bench and layout scripts.

Release 1.1 is tagged ``release-1.1``. Its candidate ``81791bb`` passed the whole sign-off of both
levels (signoff-5) and then ``signoff run --release`` of both levels on the same layouts
(release-2, release-3). The tag stands on the commit that records those runs, which changes no
file that they read (``runs/release_1_1.rst``).

The commits after ``release-1.1`` mend review rows R58 to R62 and R64 in ``afq_link_tx``,
``afq_link_rx`` and ``afq_hold_queue``, with new layouts of both levels. Both levels passed the
whole sign-off on them (signoff-6, ``runs/fault_mends.rst``; signoff-7 after the R62 mend,
``runs/release_rate.rst``; signoff-8 after the R64 mend, ``runs/timeout_warning.rst``), but no
``--release`` run, so they are not yet a release.

========================  ==============================================  ==============================================
                          1.0                                             1.1
========================  ==============================================  ==============================================
Commit and tag            ``d3c3a24``, ``release-1.0``                    ``release-1.1`` (signed off at ``81791bb``)
Sign-off runs             release-1 (``--release`` of both levels on the  signoff-5 (whole sign-off of both levels,
                          layouts of signoff-4)                           ``--record``); release-2 and release-3
                                                                          (``--release`` of afq_link, afq_top)
RTL changed               (first release)                                 ``afq_distributor``, ``afq_cfg_regs``,
                                                                          ``afq_top`` (R53, R55), ``afq_hold_queue``
                                                                          (R51); ``afq_link`` unchanged
Layouts                   ``link-route-9``, ``top-route-7``               ``afq_link`` kept (netlist and DEF equal to
                                                                          1.0's); ``afq_top`` new, ``top-route-8``, on
                                                                          the same floorplan, outline, pins, grid and
                                                                          M7 bands
Open review rows          R20, R47, R51, R53, R55                         R20, R47, R56, R57
``make bench``            49 passed, 1 failed (listed miss of R53, R55)   52 passed, 0 failed
========================  ==============================================  ==============================================

Changes in 1.1
--------------

Each change has its row in ``doc/design_review.rst`` and a test that failed before it.

==========  ========================================================  ==============================================
Row         Change                                                    Test (before; after)
==========  ========================================================  ==============================================
R53         ``fab_req<i>_ready`` falls with the output of the core    ``review_reset_late_request`` (before: requests
            reset synchroniser's first stage, three cycles ahead of   taken at the first five edges that see
            the distributed reset, so the lanes take a request only   ``core_rst_n`` low, 37 of 40 counted nowhere;
            at the first edge that sees ``core_rst_n`` low. The rule  after: taken at the first edge only, every one
            that the fabric present nothing while it asserts          counted once). In the sign-off bench since 1.1.
            ``core_rst_n`` is withdrawn from the interface document.
R55         The distributor counts the writes, data and               ``review_reset_late_request`` (before: 3 of 4
            acknowledgment flits in its lane registers and link       writes taken one edge before the fall counted
            slices, and ``LOST_FLITS`` samples that count with the    nowhere; after: ``LOST_FLITS`` +3 and
            partitions'. ``LOST_ATOMICS`` keeps a released atomic     ``LOST_ATOMICS`` +1 at both ``cfg_clk``
            in a slice.                                               phases)
R51         The hold queue's lookahead read keeps its bank while a    ``review_release_rate`` (before: queue 6
            queue releases a run; enqueue writes wait in six staging  released nothing at edges 202 to 204 and at 24
            registers instead of four, and ``ready[1]`` falls only    later edges, 44 atomics in 71 edges; after: 44
            when they would be full. The 12 cycles from               edges, 189 to 232). In the sign-off bench since
            acknowledgment to release and the 1.000 flits per cycle   1.1. Pipeline model: ``pipeline_banks`` passes,
            of ``workload`` are unchanged.                            ``pipeline_read_gives_way`` (the old rule)
                                                                      fails (run model-5).
bench       The far-end model follows a core reset: a far end that    ``core_reset`` followed by another test in one
            is not UP re-bases its credit limit on the fabric's       simulation (before: "link 3 advertises VC0
            buffers, so a test can run after ``core_reset`` in the    limit 64, above size 64 less held plus returned
            same simulation. The ``+far_overrun_after_reset`` case    (-20)"); ``+far_overrun_after_reset`` fails as
            overruns a far end after a reset and must fail.           expected ("VC2 receive buffer overflow, 65
                                                                      flits against 64 credits").
power       Power and drop come from a named workload: ``[power]      the sign-off's ``power`` and ``ir`` checks
            workload`` is ``workload`` at the partition and the
            top's first run (``workload``, ``hold_walk``,
            ``large_far_limits``), each read over the steady state
            of ``workload`` that the test prints (FIGURE
            ``workload_from_ns`` 352 to ``workload_to_ns`` 1715).
==========  ========================================================  ==============================================

What was run again for 1.1
--------------------------

For 1.1, every level whose RTL changed was built and signed off again, and the unchanged
partition was rebuilt to show that it is unchanged:

- ``make bench`` (52 passed: 51 tests and the far-end overrun case, which must fail) and ``make
  bench-four-state`` (38 passed, the sign-off bench's tests in the four-state simulator);
- ``make model`` (run model-5, ``doc/models.rst``), with the hold queue's bank section;
- one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of the release candidate
  (signoff-5, ``runs/make_signoff.rst``): both layouts from the RTL, both sign-offs, the
  equivalence proofs of the routed netlists, the scan shift simulations, the four-state reset
  check, flat timing and the target checks;
- ``signoff run --release`` of the partition (release-2) and then of the top (release-3) on the
  candidate ``81791bb``, on the layouts of signoff-5: SIGNOFF PASS, 29 and 30 checks passed,
  nothing pending;
- ``make route-link views-link route-top views-top`` on a clean clone of ``97ce211``, whose
  files read by the sign-off are those of ``81791bb``: ``scripts/release_inputs.py`` found all 33
  and 38 inputs of the two release runs the same (the GDS files but for their dates);
- ``signoff run --only drc --seed N`` on both layouts, for the DRC windows that the default draw
  leaves out (``runs/release_1_1.rst``);
- ``make handoff`` and ``make handoff-check``, and the CI command on a clean clone.

The partition's layout is the same as 1.0's: its synthesized, placed and routed netlists, its DEF
and its Liberty, LEF and SPEF views are equal to 1.0's byte for byte (``runs/release_1_1.rst``).
Its power and drop changed all the same, because the activity now comes from the named workload.

Figures of both releases
------------------------

Each figure names its run. 1.0's come from release-1 and its record (``runs/signoff.csv`` at
``d3c3a24``); 1.1's from signoff-5. ``runs/release_1_1.rst`` compares them level by level and
explains each change.

==============================  ===============================  ===============================
Figure                          1.0 (release-1)                  1.1 (signoff-5, release-2, -3)
==============================  ===============================  ===============================
Verdict, afq_link               SIGNOFF PASS, ``--release``      SIGNOFF PASS, ``--release``
                                                                 (release-2)
Verdict, afq_top                SIGNOFF PASS, ``--release``      SIGNOFF PASS, ``--release``
                                                                 (release-3)
Setup at SS, afq_link           +42.4 ps                         +42.4 ps (same layout)
Setup at SS, afq_top            +32.4 ps                         +37.9 ps
Hold at FF, afq_link            +14.5 ps                         +14.5 ps
Hold at FF, afq_top             +12.4 ps                         +9.4 ps
Flat timing, SS setup, FF hold  +22.7 ps, +12.6 ps               +29.9 ps, +7.0 ps
Power at TT, afq_link           20.1 mW (first bench run)        21.9 mW (``workload`` window)
Power at TT, afq_top            117.9 mW (first bench run)       138.5 mW (``workload`` window)
Static drop, afq_link           0.61% VDD, 0.52% VSS             0.96% VDD, 0.52% VSS
Static drop, afq_top            1.21% VDD, 1.22% VSS             1.68% VDD, 1.57% VSS
Synthesized cells               10,190; 55,908                   10,190; 55,585
Routed cells, afq_top           77,971 (rebuilt from the tag)    76,674
Utilization, routed             57.2%; 59.5%                     57.2%; 59.6%
Scan flip-flops                 2,970; 20,860                    2,970; 21,146
Mutants caught                  29/30, 19/20; 28/30, 19/20       29/30, 19/20; 28/30, 20/20
``make bench``                  49 passed, 1 listed miss         52 passed
Sign-off bench tests            36                               38
``rtl`` points left to random   9 of 9,626; 12 of 30,789         9 of 9,626; 28 of 31,647
cycles                                                           (proved by the equivalence
                                                                 checker on the routed netlists)
DRC windows checked             36 of 108; 203 of 1,012          69 of 108; 592 of 1,012
                                (one draw each)                  (several draws)
==============================  ===============================  ===============================

The power and drop of the two releases are not alike: 1.0 read the activity of the whole first
bench run, 1.1 reads the steady state of ``workload`` only, where every lane and link runs at full
rate. The partition's layout is the same in both.
