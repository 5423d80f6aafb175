Runs
====

One row for each run that decided something. Slack is setup slack at the slow corner (SS, 0.63 V,
100 C) with 5% derates, 10% on the SRAM and on the partition's placement view, 27 ps of
uncertainty, scan flip-flops and clock gates in. Placement figures are before the clock tree, with
ideal clocks and no routing, so hold, overflow and DRC columns stay empty until routing. Routed
figures are from the sign-off run itself (hold at the fast corner, DRC markers judged). Cells is
the count of synthesized cells (without macros). Each record below gives the cause and the
fix.

=========================  ========  =========  ==========  =======  ========  ======  ==========  =====  =============
Run                        RTL       Level      Stage       WNS ps   TNS ps    Hold    Overflow    DRC    Cells
=========================  ========  =========  ==========  =======  ========  ======  ==========  =====  =============
first-synthesis            457147a   afq_link   synthesis   -34      n/a       n/a     n/a         n/a    10,064
first-synthesis            457147a   afq_top    synthesis   -247     n/a       n/a     n/a         n/a    48,734
first-placement            457147a   afq_link   placement   +77.8    0         n/a     n/a         n/a    10,064
top-first-placement        5877fea   afq_top    placement   -49.6    -6,860    n/a     n/a         n/a    48,186
queue-timing               a9be595   afq_top    synthesis   +5 est.  n/a       n/a     n/a         n/a    47,087
fence-48                   3e0c5df   afq_top    synthesis   +1 est.  n/a       n/a     n/a         n/a    41,394
pin-band-23                3e0c5df   afq_link   placement   +75.0    0         n/a     n/a         n/a    10,135
pin-band-23                3e0c5df   afq_top    placement   +31.9    0         n/a     n/a         n/a    41,394
pin-band-12                a73ca25   afq_link   placement   +86.6    0         n/a     n/a         n/a    10,135
pin-band-12                a73ca25   afq_top    placement   +35.2    0         n/a     n/a         n/a    41,394
link-route-1               0b9afd2   afq_link   sign-off    +66.5    0         +7.6    0           0      10,131
link-route-2               dfd0bff   afq_link   sign-off    +66.5    0         +7.6    0           0      10,131
link-route-3               871e8a2   afq_link   sign-off    +66.5    0         +7.6    0           0      10,131
link-route-4               e12b454   afq_link   sign-off    +66.5    0         +7.6    0           0      10,131
link-route-5               7b050c2   afq_link   sign-off    +66.5    0         +7.6    0           0      10,131
top-route-1                e12b454   afq_top    sign-off    +58.6    0         +10.2   4 edges     0      41,618
top-route-2                7b050c2   afq_top    sign-off    stopped  n/a       n/a     4 edges     74     47,980
top-route-3                7b050c2   afq_top    sign-off    +19.1    0         +8.1    3 edges     0      47,980
top-ir-4                   7b050c2   afq_top    ir only     n/a      n/a       n/a     n/a         n/a    47,980
top-ir-5                   7b050c2   afq_top    ir only     n/a      n/a       n/a     2 edges     n/a    47,968
top-mut-2                  7b050c2   afq_top    mutants     n/a      n/a       n/a     n/a         n/a    47,968
link-route-6               7b050c2   afq_link   sign-off    +66.5    0         +7.6    0           0      10,131
top-route-4                7b050c2   afq_top    sign-off    +41.4    0         +2.7    2 edges     0      47,968
link-route-7               22514bc   afq_link   sign-off    +67.5    0         +10.7   0           0      10,173
top-route-5                22514bc   afq_top    sign-off    +46.6    0         +12.3   2 edges     0      55,791
link-route-8               22514bc   afq_link   sign-off    +67.5    0         +10.7   0           0      10,173
top-route-6                22514bc   afq_top    sign-off    +46.6    0         +12.3   2 edges     0      55,791
top-gr-1                   18a10b1   afq_top    global rt.  +16.7    0         n/a     346 edges   n/a    55,920
top-gr-2                   18a10b1   afq_top    global rt.  n/a      n/a       n/a     540 edges   n/a    55,920
top-gr-3                   9ff461a   afq_top    route       +22.7    0         +12.6   2 edges     0      55,920
link-route-9               85f9c48   afq_link   sign-off    +42.4    0         +14.5   0           0      10,190
top-route-7                85f9c48   afq_top    sign-off    +32.4    0         +12.4   2 edges     0      55,908
release-1                  85f9c48   afq_link   release     +42.4    0         +14.5   0           0      10,190
release-1                  85f9c48   afq_top    release     +32.4    0         +12.4   2 edges     0      55,908
top-gr-4                   a115518   afq_top    global rt.  n/a      n/a       n/a     27 edges    n/a    n/a
link-route-10              622d899   afq_link   sign-off    +42.4    0         +14.5   0           0      10,190
top-route-8                622d899   afq_top    sign-off    +37.9    0         +9.4    2 edges     0      55,585
release-2                  622d899   afq_link   release     +42.4    0         +14.5   0           0      10,190
release-3                  622d899   afq_top    release     +37.9    0         +9.4    2 edges     0      55,585
link-route-11              d217493   afq_link   sign-off    +89.3    0         +10.0   0           0      10,159
top-route-9                d217493   afq_top    route       n/a      n/a       n/a     n/a         44     n/a
top-route-10               d217493   afq_top    slack only  +29.0    0         +9.0    2 edges     0      n/a
top-gr-5                   84f6730   afq_top    global rt.  n/a      n/a       n/a     22 edges    n/a    56,341
top-gr-6                   84f6730   afq_top    global rt.  n/a      n/a       n/a     21 edges    n/a    56,341
top-gr-7                   84f6730   afq_top    route       +29.1    0         +12.4   21 edges    0      56,341
top-route-11               84f6730   afq_top    sign-off    +43.9    0         +12.1   8 edges     0      56,341
top-route-12               4d29806   afq_top    sign-off    +31.0    0         +12.0   2 edges     0      56,610
link-route-12              c3031e8   afq_link   sign-off    +51.3    0         +12.4   0           0      10,153
top-route-13               c3031e8   afq_top    sign-off    +28.1    0         +9.9    2 edges     0      56,784
link-route-13              n/a       afq_link   route       +45.0    0         +11.2   0           n/a    10,215
top-gr-8                   n/a       afq_top    global rt.  n/a      n/a       n/a     29 edges    n/a    56,752
=========================  ========  =========  ==========  =======  ========  ======  ==========  =====  =============

The RTL column names the commit whose RTL the run used. The first runs were made on the RTL of
that commit before it was committed; the synthesis of ``first-synthesis`` used the 70-bit header
of the first interface.

``signoff.csv`` is written by ``signoff run signoff/afq_link.toml --record`` (runs
``link-route-2`` and ``link-route-5``, the second for the new bench figures) and
``signoff run signoff/afq_top.toml --record`` (run ``top-route-3``), and holds the figures that the sign-off check ``record`` compares later runs with. ``top-route-2`` was
stopped in its timing audit once its DRC had failed; its 74 markers are M7 straps over the widest
M7 that the deck allows. ``top-mut-1`` and ``top-ir-2``, ``top-ir-3`` are runs of one check
(``--only``), recorded in ``top_route.rst``; ``top-ir-4``, ``top-ir-5`` and ``top-mut-2`` likewise, in
``top_ir.rst`` and the commit that added the hold-queue tests. ``link-route-6`` and ``top-route-4``
come from one ``make signoff`` (signoff-1 in ``make_signoff.rst``), ``link-route-7`` and
``top-route-5`` from the next (signoff-2), ``link-route-8`` and ``top-route-6`` from signoff-3,
which wrote ``signoff.csv`` until ``link-route-9`` and ``top-route-7`` (signoff-4) did.
``release-1`` is ``signoff run --release`` of both levels at ``d3c3a24`` on the layouts of
signoff-4 (release 1.0), after the bench figures were written again with ``--record``. The ``top-gr`` runs are the flow's own figures
(slack from its final report, overflow from global routing): ``top-gr-1`` is the RTL with the R36,
R50 and R54 fixes, whose placement put the tracker's adders into a channel between two partitions;
``top-gr-2`` padded the full adders by one site, which moved the cluster into another channel;
``top-gr-3`` keeps global placement out of the channels by a soft blockage. ``top-gr-4`` and
``top-route-8`` are release 1.1's trial layouts (``release_1_1.rst``): ``top-gr-4`` had the R53 and
R55 change alone and stopped at global route; ``top-route-8`` is the release candidate's RTL, and
the clean clone of signoff-5 rebuilt it to the same DEF. ``link-route-10`` is the partition of
signoff-5, the same layout as ``link-route-9``. ``release-2`` is ``signoff run --release`` of the
partition on the 1.1 candidate ``81791bb``, and ``release-3`` that of the top, in the same clone
after it (release 1.1, tag ``release-1.1``; ``release_1_1.rst``). ``link-route-11`` to ``top-route-11`` are the layouts of the four
RTL mends (``fault_mends.rst``): ``top-route-9`` left 44 M6 spacing markers beside the wider
partition, ``top-route-10`` is its layout with the partitions' side halo, judged by ``--only
slack,electrical``, the ``top-gr`` runs are the flow's own figures on the RTL of the second
hold-queue mend, and ``link-route-11`` and ``top-route-11`` were signed off in signoff-6 with
``--record``. ``top-route-12`` is the layout of the R62 mend (``release_rate.rst``); it and
``link-route-11`` were signed off in signoff-7 with ``--record``, which wrote ``signoff.csv``. ``link-route-12``
and ``top-route-13`` are the layouts of the R64 mend, signed off in signoff-8 with ``--record``
(``timeout_warning.rst``). ``link-route-13`` and ``top-gr-8`` are the flow's own figures on that
RTL with the trial term for R65, which is not committed: the top stopped at global route.

Records
-------

- ``first_synthesis.rst``: first synthesis and the tracker size
- ``top_placement.rst``: first placement of the top
- ``pin_band.rst``: partition pin bands and the top outline
- ``replay_busy.rst``: lost flits at the start of a replay
- ``link_route.rst``: whole sign-off runs of the routed partition
- ``review_cases.rst``: directed tests for the second review of the plan
- ``top_route.rst``: whole sign-off runs of the routed top, and its static drop
- ``top_ir.rst``: the top's static drop split by layer, and the grid that followed
- ``clock_tree.rst``: where the clock insertion is spent at both levels
- ``make_signoff.rst``: whole sign-off of both levels from a clean clone
- ``release_1_1.rst``: release 1.1: trial layouts, the kept partition, comparison with 1.0, the
  top's worst path, equivalence of the routed netlists and the DRC windows of further draws
- ``fault_mends.rst``: mends of four RTL faults (R58 to R61), their tests, the layouts and the whole
  sign-off signoff-6
- ``release_rate.rst``: the release rate with sixteen queues releasing (R62), the drop count of a
  link restart (R63), the layout ``top-route-12`` and the whole sign-off signoff-7
- ``timeout_warning.rst``: the replay timer's warning (R64), the layouts ``link-route-12`` and
  ``top-route-13``, the whole sign-off signoff-8, and the timing fault R65 found from a survivor
