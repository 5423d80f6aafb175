Static drop of the top
======================

The top's ``ir`` item failed in ``top-route-3`` at 2.77% VDD and 3.49% VSS against 2%, worst at
u_link2's supply pins. These runs are the ``ir`` check alone (``signoff run signoff/afq_top.toml
--only ir --out build/signoff/top_ir<N> -j 4``) on the routed top.

top-ir-4
--------

The first run under the new limits, on the layout of ``top-route-3``. It still read the partition's
power from ``link-route-5`` (33.4 mW, with the old 3 mW added to each SRAM), so the figures barely
moved::

    fail drop/VSS: 3.4444 % (at most 2), 24.1 mV at u_link2 (268.785, 67.356)
    Percentage drop  : 2.74 %          (VDD, at u_link2 (268.785, 63.876))

``scripts/ir_split.py`` split the drop at the pins by layer (the table is in the specification's
power section). For VDD, M8 held 59% and M7 30%. For VSS, the partition's own M6 pin held 76%: the
analysis feeds each partition at its pins' centre line (x = 268.785 for u_link2), and the M7 pair
stood 0.99 um west of it, centred between two reserved bands instead. The VDD strap met the feed
point, while the VSS strap stood 1.86 um away, and 3.0 mA crossed that length of 0.288 um pin
(7.4 mV on that segment alone). That is the whole difference between the rails.

The bump map puts three bumps of each rail over u_link2. A 16 um pad covers only one strap of its
rail, because the other rail's strap lies between two of its own on the 10.8 um pitch.

top-ir-5
--------

Fixes, both in the power grid stage:

- The M7 pair is centred on the partitions' centre lines, 0.256 um apart, so each strap is 0.4 um
  from the feed point. ``flow/pdn.tcl`` finds the partitions by query and stops if a centre is off
  the pattern or the pair meets a band.
- M8 is 2.0 um, the layer's widest, with the VSS strap halfway between two VDD straps.

The partition's sign-off run was renewed first (21.4 mW, its SRAMs at their Liberty power).

=========================  =============  =============  =============  =============
Node                       VDD before     VDD after      VSS before     VSS after
=========================  =============  =============  =============  =============
u_link2's supply pins      2.74%          1.31%          3.44%          1.32%
worst node                 2.74%          2.01%          3.44%          1.81%
=========================  =============  =============  =============  =============

The worst node moved to the north edge, where the clock buffers of the hold queue's memories
(``u_queue.u_hq_bank1.u_ram_hi_clock``, ``clkbuf_leaf_0__009837_``) and the hold buffers of their
pin strip stand in the top row::

    fail drop/VDD: 2.0101 % (at most 2), 14.1 mV at clkbuf_leaf_0__009837_ (163.134, 215.19)

There the split is M5 22%, M2 20%, M1 11% to 13%, the cuts from M2 to M5 21% and M7 14%. Three more
grids were judged at global route and dropped there, each leaving more gcell edges over than the
stage allows (10), all at the north pins near x = 188 um:

=======================================  ======================
Change                                   Global route
=======================================  ======================
M5 pairs on 2.7 um                       18 edges over
M5 straps of 0.216 um                    19 edges over
M7 straps of 0.608 um                    14 edges over
the grid of top-ir-5                     2 edges over
=======================================  ======================

The grid of ``top-ir-5`` stands. The VDD figure misses the top's 2% by 0.01 points at the north
edge and stays in ``signoff/pending``.
