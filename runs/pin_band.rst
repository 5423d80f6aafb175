Partition pin bands and the top outline
=======================================

Runs ``pin-band-23`` and ``pin-band-12``: ``make place-link place-top`` at commit ``3e0c5df`` and
``a73ca25``.

The partition's height is its two stacked macros (84 um) plus a band of rows above and below for
the pin registers, and its width follows from 53% utilization. The top's outline is 2:1, and its
height is the partition's plus the band holding the hold-queue macros. With 23 um pin bands the
partition came out 71 x 136 um, so the top needed 445 x 222 um, and the row of four partitions
used only 318 um of the 445 um width. The picture showed empty regions west of ``u_link0`` and
east of ``u_link3``.

With 12 um pin bands the partition is 84 x 114.5 um, the row fills the width, and the die shrinks
by 18%.

==========================  ==================  ==================
Figure                      23 um bands         12 um bands
==========================  ==================  ==================
afq_link die                70.8 x 136.1 um     84.0 x 114.5 um
afq_link utilization        53.0% floorplan     53.0% floorplan
afq_link WNS at placement   +75.0 ps            +86.6 ps
afq_top die                 445.0 x 222.5 um    401.8 x 200.9 um
afq_top WNS at placement    +31.9 ps            +35.2 ps
==========================  ==================  ==================

The 474 link pins use under a third of the 1,750 M5 tracks of the partition's south edge.
