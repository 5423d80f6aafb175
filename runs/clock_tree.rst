Clock insertion across the levels
=================================

``top-route-3`` read a ``core_clk`` insertion of 342.6 ps at the top with 80.8 ps of skew across
the levels, 38% of the period, whose unshared part pays 5% OCV. We traced where it is spent with
the clock stages that ``flow/flat_timing.tcl`` now writes (``build/checks/flat/slow_func.tree``),
in the slow functional run of ``make signoff`` at ``e773e37`` (runs ``link-route-6`` and
``top-route-4``). Arrivals are at SS, late, with extracted wires at both levels.

Partition
---------

The partition's own tree (``afq_link``, 2,969 registers, BUFx12f in LVT) takes 157 to 174 ps from
its clock pin, 16.4 ps of skew (its ``6_final.rpt``). Inside the top the same registers sit 162 to
181 ps after the pin, the pin's slew being the top's.

Top
---

=============================  ==========  ===============================================
Point                          Arrival     Stages
=============================  ==========  ===============================================
``u_link0`` to ``u_link3``     132-144 ps  root, two branch levels, one leaf buffer each
clock pins
partition registers            250-323 ps  mean 281.9 ps
top registers                  261-336 ps  mean 292.1 ps, 8,278 registers
latest top register            336.2 ps    root, six branch levels, a leaf, a second leaf
(``u_dist.fab_rx_valid[3]``)               level that drives a 56 ps wire
``cfg_clk`` registers          316.0 ps    eleven delay buffers at the port, then its tree
=============================  ==========  ===============================================

The top's registers set the insertion. They are 8,278 flops over the band above the partitions,
and the tree builder reaches them in eight to ten BUFx12f levels of about 25 to 35 ps each. The
latest ones hang below a second leaf level, or below a clock gate whose own subtree starts at a leaf
(``u_dist.g_lane[3].u_gate``, three more levels in ``top-route-3``).

The path to each partition pin is four buffers (132 to 144 ps). Its load is one pin, which two
buffers could reach from the root in about 75 ps, but the balance needs it this late: the partition
adds about 170 ps inside, and its registers' mean must stay within 27 ps of the top's (the targets
check, which read -10.2 ps). A partition pin reached in 75 ps would put its registers about 60 ps
ahead of the top's, so the tree to the partitions is not deeper than the balance needs and we left
it as built. Shortening the insertion would mean a shallower tree for the top's own registers:
fewer levels with a larger fanout per buffer, or the clock gates' subtrees started higher up.
Neither was tried in this pass.

``cfg_clk`` has its own tree of four levels, and the eleven buffers at its port delay it to the
mean of ``core_clk`` (``balanced_clocks`` in ``flow/cts.tcl``), which spares hold buffers on the
paths between the two domains.

==========================================  ===========  ==========  ================================
Figure (``make signoff``, ``e773e37``)      Insertion    Skew        Source
==========================================  ===========  ==========  ================================
``afq_link`` alone                          173.6 ps     16.4 ps     its ``6_final.rpt``, SS
``core_clk`` at the top, both levels        336.2 ps     86.1 ps     ``target-checks``, SS
partition mean against the top's            -10.2 ps                 ``target-checks`` (27 ps allowed)
``cfg_clk`` at the top                      316.0 ps     45.2 ps     ``target-checks``, SS
==========================================  ===========  ==========  ================================
