Mends of four RTL faults
========================

Runs of the mends for review rows R58 to R61 (``doc/design_review.rst``): the first INIT header
after a far-end restart, a CRC error counted after a core reset, ``REPLAY_TIMEOUT`` written below
the replay timer's count, and a hold-queue head starved by the releases of other queues. Both levels
were laid out again and signed off whole in run signoff-6. The RTL before the mends is that of
``bd1ecc4`` (release 1.1 plus records).

Tests before and after
----------------------

Each test drives the ports only and runs in the sign-off bench of the top; the first three also run
in the partition's. Verilator, seed 1:

================================  ==================================================  =================================
Test                              ``bd1ecc4``                                         After the mends
================================  ==================================================  =================================
``review_init_header``            ``link 0 sends INIT seq 102 ack 0 session 1 echo    PASS
                                  0 with valid 0``; with the NAK replay, ``INIT seq
                                  34 ... with valid 1 and flit 00000599``
``review_crc_after_reset``        ``LINK1_CRC`` reads 1 at *k* = 5, 6 (``cfg_clk``    PASS
                                  falling at the release edge) and 4, 5 (rising)
``review_timeout_below_count``    no replay 41 cycles after ``REPLAY_TIMEOUT`` went   PASS, replay 12 cycles after each
                                  from 400 to 34 with the count at about 132          write
``review_head_read_starved``      waits of 90 to 248 cycles                           PASS, longest wait 33 cycles
                                                                                      (limit 64)
================================  ==================================================  =================================

The far-end model now also checks every INIT and READY header it receives for ``seq`` 0, ``valid``
0 and a zero flit, in every test.

The hold-queue mend in two steps
--------------------------------

The first mend (``d217493``) let a word or peer read that lost the bank port to a grant go first in
the next cycle, with candidates taking turns. ``review_head_read_starved`` still waited 84 cycles.
A trace of the queue showed the cause one step earlier: with fifteen queues releasing in turn their
heads stand in one bank, the word reads take that bank in every cycle of a rotation, and the oldest
staged enqueue write waits for it. Queue 15's second atomic stayed unwritten from edge 1758 to 1826,
with the staging full::

   1761 cnt15=2 unw15=2 ... gw=1 pick=0080 pickable=7bff ... stage=6
   1782 cnt15=2 unw15=2 ... gw=1 pick=0001 pickable=7bff ... stage=6
   1826 cnt15=6 unw15=6 ... gw=1 pick=0004 pickable=7bff ... stage=6

A staged write now takes its bank after three cycles without it, and the reads wait that cycle.
That alone broke ``hold_walk``, whose release schedule is exact (``atomic 00001142 released at edge
33846, before the model's schedule releases it``): with queues 5 and 13 alternating, the cycle given
to the write cost queue 13 its grant read, and its read then lost the next cycle to queue 5's grant.
A candidate whose head could leave now goes ahead of the grant's read, since the granted queue is
last in the rotation, and a new candidate is chosen after a forced cycle. With both, the whole bench
passes (56 passed, 0 failed) and the longest wait is 33 cycles (``84f6730``). The forced write was
later found to cost releases, and ``4d29806`` replaced it (``runs/release_rate.rst``).

Layouts
-------

.. image:: afq_top_route_11.png
   :width: 480

The routed top of ``top-route-11``, drawn by ``flow/route_image.tcl`` (``build/afq_top/6_final.png``);
``afq_link_route_11.png`` is the partition's of ``link-route-11``.

=================  =========  ==============================================================  ==============================
Run                RTL        Change                                                          Result
=================  =========  ==============================================================  ==============================
``link-route-11``  d217493    the partition's synthesis grew 3.1 um2, its floorplan one site  routed clean; flow SS setup
                              wider (84.078 um against 84.024)                                +82.6 ps, FF hold +10.7 ps
``top-route-9``    d217493    none                                                            44 M6 spacing markers
``top-route-10``   d217493    a 0.216 um side halo on the partitions' grid                    routed clean; slack check
                                                                                              +29.0 ps setup, +9.0 ps hold
``top-gr-5``       84f6730    none                                                            22 gcell edges over, stopped
``top-gr-6``       84f6730    soft blockages 6.48 by 21.6 um beside each memory pair's        21 edges over, stopped
                              upper corners
``top-gr-7``       84f6730    as ``top-gr-6`` with the overflow limit at 25                   routed clean; not kept
``top-route-11``   84f6730    as ``top-gr-6`` and the rows above each pair blocked            1, then 8 edges over; routed
                                                                                              clean; flow SS setup +31.3 ps,
                                                                                              FF hold +12.3 ps
=================  =========  ==============================================================  ==============================

In ``top-route-9`` the partition's east edge stood at 120.798 um and the channel's M6 strap, which the
grid generator starts at 120.855 um, came 0.057 um from it, at every M6 strap of every partition. The
side halo keeps the core straps off the partitions' sides whatever their width.

In ``top-gr-5`` all 22 edges lay at the north-east corner of ``u_hq_bank1.u_ram_lo`` (x 184 to 189 um,
y 191 to 218 um), after the repairs on the global routes; the first pass left 2. The lane 1 receive
pins stand above that memory, between x 162 and 190 um, and their wires run through the four rows
above it and round its corner, where placement had packed logic beside the memory's edge. Keeping
placement out of the corners alone moved nothing; keeping it out of the rows above the pairs too
left 8 edges, within the flow's limit of 10, and the router left no marker. ``top-gr-7`` showed that
the router also clears 21 single-track edges, but the limit stays at 10 and its layout was not used.
An earlier layout of the first hold-queue mend alone also routed, on RTL that was not kept.

Whole sign-off (signoff-6)
--------------------------

On the layouts ``link-route-11`` and ``top-route-11``, with ``SIGNOFF_ARGS=--record``, one level at a
time: the partition with ``-j 8`` in 7 min 51 s, the top with ``-j 12`` in 1 h 13 min (its timing audit ended 62 minutes into the run). The steps of
``make signoff`` ran one by one rather than in one command, the project's own checks beside the top's
sign-off.

.. code-block:: text

   SIGNOFF PASS afq_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ======================================  ======================================
Figure                             afq_link                                afq_top
=================================  ======================================  ======================================
Setup slack, worst corner          +89.3 ps (SS)                           +43.9 ps (SS)
Hold slack, worst corner           +10.0 ps (FF)                           +12.1 ps (FF)
Synthesized cells                  10,159                                  56,341
Power on the workload (TT)         21.91 mW                                137.77 mW with its partitions
Static drop                        0.83% (VDD)                             1.58%
DRC windows, judged markers        36 of 108, 0                            203 of 1,012, 0
Mutants (all, control)             29 of 30, 19 of 20                      28 of 30, 20 of 20
Lines, branches                    100%, 99.14%                            99.50%, 94.89%
=================================  ======================================  ======================================

The partition's control survivor is new: ``u_rx.chk_valid`` without its reset. The reset no longer
matters to any output, because ``pin_valid`` has none and the link state keeps a flit captured in
reset from being accepted, so no test can see the mutant. The other survivors are those of release
1.1.

The project's own checks, on the same layouts:

==================  ======  ==============================================================
Step                Result  Figure
==================  ======  ==============================================================
``eq-link-final``   pass    equivalent, 4 memories compared at their pins
``eq-top-final``    pass    equivalent, 12 boxes at their pins, ``control_rule`` off
``scan-sim-link``   pass    4 chains
``scan-sim-top``    pass    20 chains, 21,160 flip-flops, 3,110 shift cycles
``xcheck``          pass    control outputs known from core cycle 24 to 120
``flat-timing``     pass    func SS setup +31.3 ps, FF hold +11.1 ps; shift SS setup
                            +499.5 ps, FF hold +11.1 ps
``target-checks``   pass    partition utilisation 53.01% at the floorplan; channels 10.96 um;
                            2,296 M7 tracks kept; SLVT 3.2% and 15.4% routed; core_clk
                            337.7 ps insertion, 90.0 ps skew, partition mean -5.0 ps from
                            the top's; SRAM power 3.088 mW at least; no withdrawn SRAM
==================  ======  ==============================================================

The sign-off bench of the top now runs 53 tests in its twelve runs, the eleven review tests of rows
R28 to R37 and the four above added at the ends of the existing runs. Measured on ``d217493`` with
``--only lock,design,bench``, the runs took 30.9 s of simulation together against the 40 s target,
the longest 8.4 s. The eleven reach no new line or branch and catch no further drawn mutant on
``bd1ecc4``; they add about 25 s to the mutant step.

Skew between the clock ports
----------------------------

``make crossing-slack`` on ``top-route-11``, the flow's timing with its own extraction, one corner a
session:

======  ========================  ========================  ========================  ========================
Corner  core_clk to cfg_clk,      core_clk to cfg_clk,      cfg_clk to core_clk,      cfg_clk to core_clk,
        setup                     hold                      setup                     hold
======  ========================  ========================  ========================  ========================
SS      514.9 ps                  83.7 ps                   96.6 ps                   99.7 ps
TT      615.0 ps                  52.2 ps                   352.0 ps                  63.6 ps
FF      676.5 ps                  33.2 ps                   483.5 ps                  41.3 ps
======  ========================  ========================  ========================  ========================

A ``cfg_clk`` late by *d* takes *d* from the first hold column and the second setup column, and an
early one from the others, so the block tolerates 33 ps late and 41 ps early (integration notes,
Clocks).

After the sign-off, on the same tree: ``make bench`` passed 56, failed 0; ``make bench-four-state``
passed 53, failed 0; ``make handoff`` and ``make handoff-check`` passed (functional setup slack
+79.6 ps with ideal clocks in the plain timing session). The CI command on a clean clone of
``875ea5a`` with an empty ``HOME`` passed 18 steps in 17 minutes.

Not run
-------

- ``signoff run --release`` of either level, and further DRC draws by ``--seed``: the whole runs
  above draw 36 of the partition's 108 windows and 203 of the top's 1,012.
- The pipeline model was not changed. Its ``BANKS`` run covers one releasing queue, which never
  meets the forced write.
