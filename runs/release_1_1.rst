Release 1.1
===========

Runs of release 1.1: the functional change for review rows R51, R53 and R55 (``doc/releases.rst``),
the new layouts, the whole sign-off from a clean clone, the release runs, and the DRC windows
drawn by further seeds. Release 1.0's figures are those of its committed record
(``runs/signoff.csv`` at ``d3c3a24``) and of release-1 (``make_signoff.rst``), unless a row names
another run.

Trial layouts of the top
------------------------

Before the release candidate, the top was laid out twice on the new RTL in working clones, with
the 1.0 floorplan, outline, pins, grid and M7 bands and the layout scripts unchanged. These are
the flow's own figures (slack from its final report, overflow from global routing):

- ``top-gr-4``, the R53 and R55 change alone: global routing left 27 gcell edges over capacity,
  against the flow's limit of 10, and the flow stopped there.
- ``top-route-8``, the release candidate's RTL (R53, R55 and R51): 2 gcell edges over (1 in the
  first pass), then routed clean; SS setup +29.9 ps and FF hold +10.5 ps at the flow's final
  report. Its DEF is the one that the release candidate's clean clone rebuilt (SHA-256
  ``f2892989bb890db8...``), so ``top-route-8`` is the layout signed off below.

The overflow of ``top-gr-4`` was not studied further, since its RTL was not the release's.

The partition keeps its layout
------------------------------

The partition's RTL did not change. A clean clone of ``release-1.0`` (``d3c3a24``) and the clean
clone of the release candidate each built the partition with ``make route-link views-link``; the
files came out the same to the byte (first 16 hex digits of SHA-256):

======================  ==================  ==================
File                    1.0                 1.1
======================  ==================  ==================
``1_synth.v``           3abde462dc99425d    3abde462dc99425d
``3_place.v``           67664f1bc5483e85    67664f1bc5483e85
``6_final.v``           2d161c97f63745ba    2d161c97f63745ba
``6_final.def``         515d0cdeeae91551    515d0cdeeae91551
``afq_link_ss.lib``     4710ed807e4f5a2c    4710ed807e4f5a2c
``afq_link_tt.lib``     fde210ae59f0201d    fde210ae59f0201d
``afq_link_ff.lib``     b296798685091721    b296798685091721
``afq_link.lef``        edae0c5028720b0e    edae0c5028720b0e
``afq_link.spef``       e3d5d0ec58f021d3    e3d5d0ec58f021d3
======================  ==================  ==================

The GDS files differ only in their creation dates, which the stream writer stamps.

Whole sign-off and release runs
-------------------------------

- signoff-5: one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ``622d899``: SIGNOFF
  PASS at both levels and all 11 steps passed (``make_signoff.rst``). ``81791bb`` commits its
  record.
- release-2: ``signoff run signoff/afq_link.toml -j 8 --release`` in the same clone at
  ``81791bb``, 16 minutes:

  .. code-block:: text

     PASS  power        3 of 3 items passed, 792 s
     PASS  ir           2 of 2 items passed, 876 s
     PASS  drc          3 of 3 items passed, 930 s
     PASS  mutants      2 of 2 items passed, 970 s
     PASS  record       37 of 37 items passed, 0 s
     SIGNOFF PASS afq_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  ``report.json`` holds ``"release": true``.
- release-3: ``signoff run signoff/afq_top.toml -j 8 --release`` in the same clone at
  ``81791bb``, on the layouts of signoff-5 (top DEF ``f2892989bb890db8...``, partition DEF
  ``515d0cdeeae91551...``) and after release-2, whose partition run the top's ``power`` and
  ``levels`` checks read. 2 h 53 min, of it about 1 h 40 min in the timing audit (``exceptions``
  to ``sdc``), with a DRC draw of further seeds on 6 cores beside it:

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 3433 s
     PASS  exceptions   3 of 3 items passed, 9443 s
     PASS  clocks       16 of 16 items passed, 9444 s
     PASS  constrained  19 of 19 items passed, 9444 s
     PASS  sdc          21 of 21 items passed, 9449 s
     PASS  ir           2 of 2 items passed, 9632 s
     PASS  routing      6 of 6 items passed, 10355 s
     PASS  levels       1 of 1 items passed, 0 s
     PASS  goals        5 of 5 items passed, 0 s
     PASS  record       38 of 38 items passed, 0 s
     SIGNOFF PASS afq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  ``report.json`` holds ``"release": true``, setup +37.9 ps, hold +9.4 ps, 138.51 mW and 55,585
  synthesized cells, the figures of signoff-5.

Both levels have passed ``--release`` on ``81791bb``, and release 1.1 is tagged. The tag
``release-1.1`` stands on the commit that records these runs. Against ``81791bb`` it changes run
records and documents, the layout picture, ``flow/path.tcl`` (a report of one named path, which no
stage runs), ``scripts/release_compare.py`` and ``scripts/release_inputs.py``; no file that either
release run read.

Inputs of the release runs
--------------------------

Each ``report.json`` lists under ``inputs`` every file that its run read, with its SHA-256: 33
for the partition (RTL, constraints, bench, model, configuration and the layout files) and 38 for
the top (with the partition's views and GDS). ``scripts/release_inputs.py`` hashes the same paths
in another checkout. A clean clone of ``97ce211`` (main before the release records) rebuilt both
levels with ``make route-link views-link route-top views-top`` (7 minutes at 8 threads), and every
input came out the same; a GDS file carries its writing dates, so the script compares a rebuilt GDS
with the one the run read, both with their dates cleared:

.. code-block:: text

   $ scripts/release_inputs.py --root <clone of 97ce211> --dated-root <clone of release-3> \
         link_report.json top_report.json
   same but for its dates: afq_link build/afq_link/6_final.gds
   afq_link: 33 of 33 inputs hash the same (verdict PASS, release True)
   same but for its dates: afq_top build/afq_link/6_final.gds
   same but for its dates: afq_top build/afq_top/6_final.gds
   afq_top: 38 of 38 inputs hash the same (verdict PASS, release True)
   release inputs: PASS

On a bad input, the clean clone of ``release-1.0`` with its layouts, the script fails on the top
(the partition's GDS is the same but for its dates there too):

.. code-block:: text

   FAIL afq_top build/afq_top/1_synth.v: daa4380fa54781ad against cb3d7e50b34ca93a
   FAIL afq_top build/afq_top/6_final.def: bed8f6e65c1fddd0 against f2892989bb890db8
   FAIL afq_top build/afq_top/6_final.gds: 6d1946bd62d8499e against 4fa83571bf0d6753
   FAIL afq_top rtl/afq_hold_queue.sv: 30097f972416a1c7 against 685f61a447c0a5a1
   ...
   afq_top: 27 of 38 inputs hash the same (verdict PASS, release True)
   release inputs: FAIL, 11 differences


Comparison with 1.0
-------------------

Written by ``scripts/release_compare.py`` from release 1.0's ``runs/signoff.csv`` and release
1.1's ``report.json`` of the record run. Figures that 1.0's record lacks are set from its documents
(``--set``): the drop of release-1 (README of 1.0); the partition's utilization, which is the same
DEF's; the top's utilization from ``signoff run --only placement`` on the 1.0 top rebuilt from
``release-1.0`` in a clean clone (its cell area, 9,950.4 um2, equals the record's).

afq_link, run ``link-route-10`` against release-1:

.. code-block:: text

   ============================  ========  =======  ======
   Figure                        1.0       1.1      Change
   ============================  ========  =======  ======
   Verdict                       (record)  PASS
   Setup slack, worst (SS) (ps)  +42.4     +42.4    +0.0
   Hold slack, worst (FF) (ps)   +14.5     +14.5    +0.0
   Power at TT (mW)              20.13     21.87    +1.74
   Static drop, worse rail (%)   0.61      0.96     +0.35
   Synthesized cells             10,190    10,190   +0
   Cell area (um2)               2,198     2,198    +0
   Utilization, routed (%)       57.22     57.22    -0.00
   Wire length (um)              105,386   105,386  -0
   Timed endpoints               13,328    13,328   +0
   Bench cycles, first run       3,205     3,205    +0
   ============================  ========  =======  ======

afq_top, run ``top-route-8`` against release-1:

.. code-block:: text

   ============================  ========  =======  =======
   Figure                        1.0       1.1      Change
   ============================  ========  =======  =======
   Verdict                       (record)  PASS
   Setup slack, worst (SS) (ps)  +32.4     +37.9    +5.5
   Hold slack, worst (FF) (ps)   +12.4     +9.4     -3.0
   Power at TT (mW)              117.89    138.51   +20.62
   Static drop, worse rail (%)   1.22      1.68     +0.46
   Synthesized cells             55,908    55,585   -323
   Cell area (um2)               9,950     10,117   +167
   Utilization, routed (%)       59.45     59.63    +0.18
   Wire length (um)              890,522   876,032  -14,490
   Timed endpoints               43,688    44,836   +1,148
   Bench cycles, first run       38,491    38,491   +0
   ============================  ========  =======  =======

The partition's layout is 1.0's, so only its power and drop moved: the activity is now the
steady state of ``workload`` (1,363 ns at full rate) instead of the whole first bench run. At the
top the same change raises the power by 20.6 mW, of which 7.0 mW are the four partitions' own
(4 x 1.74 mW) and the rest the top's logic, whose lanes, link slices and hold queue run at full
rate in the window. The static drop rose with it, from 1.22% to 1.68% (VDD) and 1.57% (VSS); the
worst VDD node moved from u_link2's supply pins to the hold buffers at the north edge
(``hold31394`` at 163.1, 215.2 um), where the hold queue's memories and the lanes' registers
stand. Both stay inside the top's 2%. Synthesis gave the top 323 cells fewer, while its routed
cell area rose by 167 um2 (1.7%) with the R51 staging (six registers instead of four) and the R55
count; the utilization moved by 0.18 points.

No setup or hold slack fell by more than 10 ps at either level. The top's worst hold fell by
3.0 ps, to +9.4 ps at FF, on a path of the new layout from ``fab_req2_flit[80]`` to
``u_dist.g_lane[2].flit_q[80]``: an input whose budget counts from the mean clock arrival, through
the input buffer and one hold buffer to a lane register whose clock gate sits 29 ps later in the
tree. The top's worst setup rose by 5.5 ps and is now in the tracker (next section).

The top's worst setup path
--------------------------

In 1.0 the top's worst setup path at SS ran from ``u_queue.meta_land_queue_q[2]`` to
``u_queue.head_lookup_q[6]``, with +32.4 ps, its capture clock 58 ps ahead of its launch clock.
R51 changed the hold queue's bank arbitration and staging, which feeds this logic, so the path was
read again on the new layout:

- In the sign-off run of 1.1 (``top-route-8``), the worst SS setup path of ``core_clk`` is a
  different one, +37.9 ps, from ``u_tracker.freed_q[24]`` to ``u_tracker.freed_count_q[4]``:
  the tracker's count of freed entries, a chain of seven full adders. Launch at 347 ps, capture
  at 298 ps (1,207 ps less the period), with 27 ps of pessimism given back. The tracker's RTL did
  not change; its placement did.
- The 1.0 path itself, read by ``flow/path.tcl`` in the flow's timing session on the routed top
  (slow corner, the flow's SPEF, the same constraints and derates; not the sign-off's extraction):
  +64.4 ps. Launch at 349.5 ps through ten buffer levels (``clkbuf_leaf_124``), capture at
  301.9 ps (``clkbuf_leaf_135``), so the capture clock now arrives 47.6 ps before the launch
  clock, against 58 ps in 1.0, with 32.5 ps of pessimism given back. The data path takes 782.7 ps
  through 26 cells, mostly SLVT.

The flow's final report on the same layout gave +29.9 ps at SS for the worst path; the sign-off,
with its own extraction, +37.9 ps.

Equivalence of the routed netlists
----------------------------------

``make signoff`` now proves each level's routed netlist (``6_final.v``) equal to its RTL with the
equivalence checker (``eq-link-final``, ``eq-top-final``), where 1.0 proved the placed netlists.
Both hold ``scan_en`` at 0 and take the scan outputs off; the SRAMs and, at the top, the four
partitions are compared at their pins. The top's proof runs with two clocks, so the checker's
control rule is off and glitches and crossings are left to the sign-off.

.. code-block:: text

   == eq-link-final
   equivalence of build/afq_link/6_final.v against the RTL
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one),
     assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 4
   == eq-top-final
   equivalence of build/afq_top/6_final.v against the RTL
   Verdict: EQUIVALENT (exit 0): ... scan_en=0; ... control_rule: off (glitches on clocks and
     resets are not looked for); boxes, compared at their pins alone: 12

These proofs cover the compare points that the sign-off's ``rtl`` check leaves to random
simulation: 9 of 9,626 in the partition (``u_rx.chk_part[200]``, ``[201]``, ``[72]`` and six
``u_tx.h1_part[*]``, the CRC terms, as in 1.0), and 28 of 31,647 at the top
(``u_cfg_regs.lost_flits[0]`` to ``[15]``, new with the R55 count, and
``u_tracker.expired_count[0]`` to ``[5]`` and ``u_tracker.freed_count_q[0]`` to ``[5]``, the 12 of
1.0). The equivalence checker's notes on proving XOR trees, which its help names
(``share/eqcheck``), are not installed on this machine and were not read, so none of their
settings was tried on the CRC terms.

A wrong netlist fails the top's proof. With the buffer that drives ``fab_rx0_valid`` in the top's
routed netlist changed to an inverter, the checker answered NOT-EQUIVALENT (exit 1) in under a
minute, naming ``fab_rx0_valid``, and the make target failed. A first try changed an ``AND2`` deep
in the logic (``_059240_``) to an ``OR2``: the checker had no answer after 21 minutes of its
60-minute budget and was stopped. Had it run out, it would have exited 2, which the target also
fails.

DRC windows of further draws
----------------------------

The sign-off's ``drc`` check runs the deck on a sample of 10 um windows, the same sample in every
run of the same layout unless ``--seed`` draws another. On the 1.1 layouts, further draws ran as
``signoff run signoff/<level>.toml --only drc --seed N -j J --out <own folder>``, in clones that
hold a copy of the record run's build folder. ``scripts/drc_windows.py`` reads the window GDS
files that each run leaves in its ``drc`` folder, tells the windows apart by the box of their
n-well (or, lacking it, gate or fin) shapes, and maps the die; it fails on a folder with no
window (seen on an empty folder) or on a window it cannot read. Every run's ``drc`` check passed
with no marker outside the stock rules.

afq_link (record and release runs drew the same 36; seed 5 was stopped at a third, since seed 4
had added no window):

.. code-block:: text

   $ scripts/drc_windows.py --die 84.024 114.48 --windows 108 record=... s1=... s2=... s3=... s4=...
   record: 36 windows, 36 distinct, 36 new, 36 in all
   s1: 36 windows, 36 distinct, 19 new, 55 in all
   s2: 36 windows, 36 distinct, 6 new, 61 in all
   s3: 36 windows, 36 distinct, 8 new, 69 in all
   s4: 36 windows, 36 distinct, 0 new, 69 in all
   map (9 x 12 tiles, north up; # holds the centre of a drawn window):
     #########
     .#.#.###.
     ..#..##..
     ..#####..
     ..#####..
     ..#####..
     ..#####..
     ..#####..
     ..#####..
     ..#####..
     .######..
     #.##.#.#.
   covered: 69 of 108 windows (63.9%)

=========  =======  ================  =============
Run        Seconds  Stock markers     Judged
=========  =======  ================  =============
record     852      10,285            0
seed 1     778      11,149            0
seed 2     723      11,158            0
seed 3     811      11,067            0
seed 4     925      11,460            0
=========  =======  ================  =============

The map places each window by the centre of its n-well box, so it is approximate: 69 windows
fall on 63 tiles. The tiles never reached cluster in columns 0 and 1 and 7 and 8, over the four
SRAMs at the partition's west and east edges, which hold no layout in the GDS but the SRAMs' black
boxes and the supply straps and wires over them. Seed 4 added no window, so further seeds were
not run; 69 of 108 is the partition's reach, and what lies over its SRAMs is not checked by any
run.

afq_top (the record run's draw, then seeds 1, 2, 9, 3, 10, 13, 4, and after the release
candidate's record seeds 5 to 8, each 203 windows, on 3 to 8 cores beside the other runs; the
release run release-3 drew the record's windows again; seeds 11 and 12 ran after the tag, on the
same layout; the table gives each run's time):

.. code-block:: text

   $ scripts/drc_windows.py --die 440.64 220.32 --windows 1012 record=... s1=... ... s12=...
   record: 203 windows, 203 distinct, 203 new, 203 in all
   s1: 203 windows, 203 distinct, 74 new, 277 in all
   s2: 203 windows, 203 distinct, 45 new, 322 in all
   s9: 203 windows, 203 distinct, 38 new, 360 in all
   s3: 203 windows, 203 distinct, 26 new, 386 in all
   s10: 203 windows, 203 distinct, 32 new, 418 in all
   s13: 203 windows, 203 distinct, 22 new, 440 in all
   s4: 203 windows, 203 distinct, 33 new, 473 in all
   s5: 203 windows, 203 distinct, 23 new, 496 in all
   s6: 203 windows, 203 distinct, 28 new, 524 in all
   s7: 203 windows, 203 distinct, 15 new, 539 in all
   s8: 203 windows, 203 distinct, 17 new, 556 in all
   release3: 203 windows, 203 distinct, 0 new, 556 in all
   s11: 203 windows, 203 distinct, 17 new, 573 in all
   s12: 203 windows, 203 distinct, 19 new, 592 in all
   map (45 x 23 tiles, north up; # holds the centre of a drawn window):
     .###..#.#.#####.##.##.##.#..#.##..###..#.##..
     .#......####.##.##.#####.#.##.####.##..#.##.#
     #..#..#.#######.##.##.#.##.##.###.#.#.##...##
     #.#..##.#######..#.####.##.##.###.###.##.#.#.
     ##.#..#.#######.##.####.##..#.###.###..#....#
     ...##.#########.###.#.###########.###########
     ...##..######.#.###.#.########.###.#.#.#.#.##
     #....########.#.#####.########.##....#.#.#...
     .#..####.####.#.###.#.#.######.##..#...#.#..#
     #......###########.###.##.##.#####.#.#.#..##.
     .......#.###..#..#.........#..#.....##.......
     .......#.#.#...##..#.....##.###.#..###.#.#.#.
     .###..####.....##...#.#..#.###..#.#.##.#.#...
     ......#..#...#..#####.#...............#...#..
     ..##..##.##.##..##.........###.#..#..#.....#.
     #......#.##.#....##...#....#........###...##.
     #.#...##.#..#..##...#......#....#...###....#.
     .#.#...#.....#..#.##.....#..##.#...#.........
     ..#..#.#.#..#...#.#.#.#....##..#..#...##.....
     ...#...#.#...#..##....##.#...........###.....
     .....#.#.##.#....#.#.#..............##......#
     ##.##.##.##....#...##..#.##...#.##.#.#.##.#.#
     .#.###..#.##..#.#.#.##.####.####.#.#.#.#.###.
   covered: 592 of 1012 windows (58.5%)

=========  ========  ================  =============
Run        Seconds   Stock markers     Judged
=========  ========  ================  =============
record     3,785     163,621           0
seed 1     4,443     162,266           0
seed 2     4,342     165,383           0
seed 9     5,528     163,578           0
seed 3     4,274     160,631           0
seed 10    5,220     162,050           0
seed 13    2,988     162,295           0
seed 4     3,032     162,110           0
seed 5     3,060     161,885           0
seed 6     2,954     164,809           0
seed 7     2,661     160,879           0
seed 8     2,717     158,945           0
release-3  in run    163,621           0
seed 11    2,776     163,194           0
seed 12    2,697     163,508           0
=========  ========  ================  =============

The draw is not uniform: most of the windows drawn lie in the band north of the partitions, and
fewer over the partitions, whose own layout the partition's runs check. The new windows that a
draw added fell from 74 to between 15 and 28 in the last six. At 45 to 92 minutes a draw on 3
to 6 cores, covering every window would take many more draws than the spare cores allowed, so 592
of 1,012 (58.5%, fourteen draws; 556 at the tag) is what was reached, not all that the check could
reach. The other 420 windows of the top, most of them over the partitions and the hold queue's
SRAMs, were not checked at the top level.
