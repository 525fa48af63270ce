.. ----------------------------------------------------------------------
.. release-11.rst: release 1.7 from a clean checkout
.. ----------------------------------------------------------------------

========================
Release 1.7 (release-11)
========================

Run release-11 is release 1.7: one untouched ``make signoff THREADS=8``
at commit 13a3434 in a fresh clone with an empty build folder, started
at 04:41:50 UTC (no pull and no stage started by hand during it), then
``signoff run --release -j 4`` at each level in a folder of its own
(build/release/NAME), each started by a watcher script once the level's
sign-off in ``make signoff`` had passed, and ``make handoff`` from the
spare database once ``make signoff`` had ended. The clone has no lock
folder beside it, so the lock check is not applicable there.

1 Build
=======

The run rebuilt every level in order, each stage from the database of
the stage before it, and gave the same final DEFs as run release-10,
whose stages ran in run release-9's clone:

.. code-block:: text

   83b74f99...  partition final DEF, as part-route-6 and release-10
   f90bb4ed...  release 1.7's top final DEF, as top-route-14 (release-10)
   ac824d8a...  spare final DEF (8_spare.def), as release-10

The top's reports of placement, tree, global route and route, its
floorplan checks and its scan chains equal release-10's but for the
router's run time, and its route extraction differs from release-10's
only in the SPEF's date line. Two builds of release 1.7's final and
spare stages, at eight threads each, thus agree byte for byte.

.. code-block:: text

   04:41:50  start
   05:20:36  partition final database and GDS
   05:31:09  partition sign-off passed; timing views, one corner a run
   05:37:00  top synthesis, floorplan, grid and placement
   05:52:57  clock tree
   06:14:49  global route and route (0 router violations)
   06:42:52  final stage and GDS
   07:10:59  spare stage and GDS
   07:54:52  make signoff ended, exit 0 (193 minutes)

The final stage did what run top-route-14 did: the routed round removed
u_bcast's delaybuf_8_clk_spine ahead of u_part2's stage-2 broadcast
gate (0.109 ns predicted), one round of aiming met the plan, two top
port registers moved to other tree nets (the count takes the delay
buffer), one SRAM input of 1,136 stood over 150 and got a buf_8, and
the hold ECO found no miss. The spare stage placed 924 spares in 44
clusters (72 with bridged inputs without Metal3 room over them), 276
tie cells and tie nets, worst reach 198.0 um, and each of the seven tie
route rounds left 0 markers.

2 Sign-off
==========

The levels' sign-offs and own checks ran beside the later stages, as
``make signoff`` starts them (logs in build/signoff/logs):

.. code-block:: text

   SIGNOFF PASS vsa_part: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults
   SIGNOFF PASS vsa_top_r17: 30 passed; not applicable: lock, frozen,
   rebuilt, faults
   SIGNOFF PASS vsa_top_r17_spare: 31 passed; not applicable: lock,
   rebuilt, faults (frozen and goals pass: cells_added 1,112,
   nets_rerouted 276)

The tops' records, written from run release-10, held on this build
(record: 19 of 19 items passed at each top). vsa_top_r17: setup
+0.6122 ns at slow, hold +0.0403 ns at fast, 114.91 mW, 15,701 cells
synthesized, 23,610 placed, 495,977 um2 of cells, IR drop 0.058%.
vsa_top_r17_spare: setup +0.6122 ns, hold +0.0403 ns, 114.92 mW,
512,430 um2 of cells. vsa_part: setup +0.5735 ns, hold +0.0230 ns,
22.49 mW.

Own checks on vsa_top_r17's database with the sign-off's extraction
(their text reports equal release-10's):

.. code-block:: text

   scan shift        PASS  2 partition and 12 top chains; chains 8 to 11
                           hold 1,140, 1,140, 1,141 and 565 flops
   clock tree        PASS  clk register skew 1.648 ns slow, 0.709 ns fast;
                           ring slots 0 to 3: 0.447, 0.439, 0.360, 0.399 ns
                           ahead at slow
   clock-path slew   PASS  worst 0.191 ns slow, 0.143 ns typical,
                           0.116 ns fast, 0 of 5,540 pins over 0.230 ns
   utilization       PASS  53.13%, channels 39.84 um
   TopMetal2         PASS
   flat timing       PASS  func setup +0.612 ns slow, hold +0.023 ns fast;
                           shift setup +5.275 ns slow, hold +0.023 ns fast
   port slack        PASS  800 pins, 788 with paths (func), none negative
   port_clocks       PASS  0 of 1,540 (func) and 1,536 (shift) pairs over
                           0.3 ns; widest u_part3's st_ready, 0.280 ns at
                           slow, u_part1's st_ready 0.232 ns at fast
   final floorplan   PASS  37 clock gates, farthest 52.4 um from their
                           sinks' centroid (16.2 um after placement)
   four-state reset  PASS  5 outputs on the RTL and on the netlist
   antenna, strict   PASS  8 gate shapes over 200 (201.25 and 201.80),
                           none over 220
   link reset test   PASS  32 trials, 0 errors; release 1.6's intake fails
                           as required

Own checks on the spare database with the sign-off's extraction (their
text reports equal release-10's):

.. code-block:: text

   own checks        PASS  all nine; port_clocks 0 of 1,540 (func) and
                           1,536 (shift) pairs over 0.3 ns; flat timing
                           func setup +0.612 ns slow, hold +0.023 ns fast
   antenna, strict   PASS  8 gate shapes over 200, none over 220
   spare check       PASS  44 clusters of 21 cells, worst reach 198.0 um,
                           1,892 inputs tied by 276 tie cells (at most 8
                           loads), 3,092 signal pins clear, 1,200 cells
                           outside fences and keep-outs
   faulty copies     FAIL as required: one cluster removed (66 cells
                           beyond 200 um, worst 266.7 um), one Metal2
                           wire across spare_c01_a21o_1_a/A2

3 Release bars and hand-off
===========================

.. code-block:: text

   05:40:23  SIGNOFF PASS vsa_part: 29 passed (release bars; record 18 of
             18 items)
   07:46:59  SIGNOFF PASS vsa_top_r17: 30 passed (release bars; record 19
             of 19 items)
   08:11:17  SIGNOFF PASS vsa_top_r17_spare: 31 passed (release bars;
             record 19 of 19 items)

``make handoff`` then took the top from the spare database: 44 files in
build/handoff, view check PASS.

The records in runs/signoff.csv are run release-10's and held at every
level here, so no ``--record`` run was made and the file did not
change. ``make ci`` passed in a fresh clone of commit 13a3434 with an
empty HOME (THREADS=8, 6 targets) beside the spare level's run under
the release bars.
