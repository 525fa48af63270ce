.. ----------------------------------------------------------------------
.. top-place-13.rst: release 1.7's top placed, register read repaired
.. ----------------------------------------------------------------------

=================================================
Release 1.7's top placement and its register read
=================================================

Runs top-place-13 to top-place-16 place release 1.7's top
(``make place-r17 THREADS=6``) on the partition's views written from its
placement, so that the top could start while the partition was routed.
Run top-place-13 is commit c701765. Runs top-place-14 and top-place-15
are trials, and top-place-16 is the change kept (commit 70dcd28). Slack
is the placement stage's report at the slow corner with placement
parasitics and an ideal clock; overflow is the global-route estimate at
the end of the stage.

1 Cause
=======

Top-place-13 missed setup by 2.51 ns, on ``u_ahb/hrdata[*]`` alone (14
endpoints). The worst path runs from ``u_ahb/access_addr[2]`` at the
spine's west end, through the select buffers to ``u_ahb/_1919_``
(a22oi_1) at (2,202, 1,040) um beside the encoder's output copy
``u_encoder/position[1]``, and back along the spine to
``u_ahb/hrdata[1]`` at (277, 1,629) um. Four gates of one drive on it
drove 0.105 to 0.134 pF of wire at 1.34 to 1.51 ns of slew and took
5.3 ns between them::

     0.108    1.416    1.113    4.089 ^ u_ahb/_1919_/Y (sg13g2_a22oi_1)
     0.055    0.798    1.060    5.149 v u_ahb/_1920_/Y (sg13g2_o21ai_1)
     0.134    1.339    1.367    6.517 ^ u_ahb/_1926_/Y (sg13g2_nor3_2)
     0.105    1.511    1.752    8.269 v u_ahb/_1927_/Y (sg13g2_nand3_1)

The encoder now holds the bin tracker's carry-save rows (4,414 cells
against 2,175), and the global placer put it east of the ring SRAMs,
with the POSITION copies at about (2,180, 1,240) um and the BIN copies
at about (2,790, 790) um, where release 1.3's smaller encoder read
within +0.25 ns. The setup repair resized 603 cells and inserted 216
buffers but never buffered those outputs, and stopped at -2.21 ns
before legalization (RSZ-0062). Liberty allows 2.5 ns of slew, and the
flow set no tighter data limit.

2 Trials
========

- Top-place-14: a fence for the 48 POSITION and BIN copies at the
  spine's east end, west of the ring SRAMs. The placement script moves a
  fence's members into its box after global placement, so the copies
  moved and their logic stayed: -2.49 ns, the same path.
- The same fence with the copies fixed in it through global placement
  (trial on a copy of the stage, the flow's clock-gate stop caught): the
  encoder spread in a thin ring round the SRAMs, its width compare and
  ``lower`` missed by 1.72 ns, and the ring's slot 2 capture gate stood
  68.7 um from its sinks, over the flow's 64.26 um (FLW-0155).
- A repair with data nets held to 0.75 ns of slew, then a setup repair,
  on copies of the two placements above: about 2,000 cells added, and
  -0.088 ns and +0.006 ns before legalization.
- Top-place-15: the 0.75 ns limit on the stage's first repair instead.
  It buffered 1,715 nets with 6,473 buffers, and the stage left
  -1.73 ns on ``hrdata[13]`` after legalization and an estimate
  overflow of 1,778.

Top-place-16 keeps the fence out and adds the limit as a last repair
after the stage's setup repairs, with a legalization and one more setup
repair (flow/top/place.tcl). Its worst paths are the drain's
``merge_last`` (-0.048 ns) and ``hrdata[15]`` (-0.044 ns).

3 Figures
=========

.. list-table:: Placed top of release 1.7, slow corner
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Standard cells (um2)
   * - top-place-13
     - none (commit c701765)
     - -2.510
     - -18.881
     - -0.693
     - 236
     - 397,179
   * - top-place-14
     - POSITION and BIN copies fenced after global placement
     - -2.490
     - -20.361
     - -0.693
     - 557
     - 397,697
   * - top-place-14, trial
     - the copies fixed in the fence through global placement
     - -1.717
     - 
     - -0.686
     - 1,025
     - 401,721
   * - top-place-15
     - 0.75 ns data slew on the first repair
     - -1.728
     - -56.421
     - -0.693
     - 1,778
     - 462,090
   * - top-place-16
     - 0.75 ns data slew in a last repair (commit 70dcd28)
     - -0.048
     - -0.092
     - -0.693
     - 977
     - 435,984

Release 1.3's placement (run top-place-11) read +0.058 ns with an
estimate overflow of 760, and that top routed without overflow. The
hold figure is before the clock tree, which the tree stage repairs.
Top-place-16's floorplan check passed, with scan chains 8 to 11 of
1,140, 1,140, 1,141 and 565 flops.

4 Clock tree and global route
=============================

Run top-place-17 is top-place-16's commit (70dcd28) on the released
partition's final views (final DEF 83b74f99, as part-route-6, rebuilt
at eight threads in a clean clone), at six threads. Placed setup read
+0.033 ns, TNS 0, with an estimate overflow of 1,030, and the clean
clone's build of the same commit at eight threads gave the same
placement figures. After the clock tree the stage read -0.035 ns at slow
(``u_ahb/hrdata[3]``, one endpoint) and +0.051 ns of hold at fast.

Run top-route-9 is its global-route stage. It stopped (FLW-0061): the
route overflowed by 501 gcells with the spine's full reserve and by 333
with half of it, on Metal5 (241), Metal4 (52), TopMetal1 (24) and
Metal3 (16). Of the 333, 275 lay over the middle ring SRAMs
(``g_slot[1]`` and ``g_slot[2]``, whose pinless edges stood 30.24 um
apart) and 58 elsewhere in the southeast region, on the nets between
the encoder east of the SRAMs and the spine: ``u_encoder/width_copy``,
the register read, the broadcast and the intake. Commit 3dcecbc sets
the pairs 90.72 um apart so that a channel with Metal2 to Metal5 runs
between them (section 5).

5 Wider pair gap
================

Run top-route-10 is commit 3dcecbc (``make signoff THREADS=8`` in the
clean clone, the partition's stages and sign-off already done there).
The middle pair's gap is 90.72 um, ``g_slot[2]`` at (2,080.32, 774.90).

.. code-block:: text

   placement    setup -0.144 ns, estimate overflow 495
   clock tree   setup -2.410 ns (TNS -29.4), hold +0.048 ns at fast
   global route overflow 0; after its repair setup -0.673 ns, hold -0.341 ns at slow
   route        router violations 0
   final stage  stopped (FLW-0074): the clock plan of the final database
                u_part1 register pairs -0.258 to +0.312 ns, u_part2 -0.222 to +0.301 ns,
                outside 0.30 ns; ring SRAMs 0.368 to 0.457 ns ahead

So the gap cleared the global route and the route, and the final
stage's rounds of aiming left two partitions' widest register pairs 12
and 1 ps over the clock plan's 300 ps. The stage was not passed, and no
GDS, spare stage or sign-off of release 1.7's top has run.
