.. ----------------------------------------------------------------------
.. top-route-11.rst: release 1.7's final stage and its clock plan
.. ----------------------------------------------------------------------

=======================================
Release 1.7's final stage, clock plan
=======================================

Run top-route-10 (commit 3dcecbc, THREADS=8, clean clone) routed release
1.7's top with no overflow and no router violation, and the final stage
stopped on its clock plan (FLW-0074): u_part1's widest register pair
+0.312 ns and u_part2's +0.301 ns against port_clocks' 0.30 ns. This
record gives what was read in that run's databases, the trials made on
its routed database, and the runs of the final stage that followed.
Every figure is at the slow corner on the final stage's own extraction.

What the plan's rounds showed
=============================

A script of the trial listed every register pair of the four
partitions on the database of the stage's first round (run
top-route-10's routed database, aimed once). u_part1's pairs spread over
0.570 ns, so its tap had to land within 15 ps of the middle for 0.30 ns:

.. code-block:: text

   u_part1 lowest   cfg_wdata[10]  u_ahb/g_pair[1].cfg_wdata_q[10]   top clock 3.609 ns  -0.258
                    bc_data[46]    u_bcast/g_part[1].bc_s2_data_q[46]          3.546 ns  -0.162
   u_part1 highest  st_ready       u_bcast/st_ready_q[1]             top clock 3.371 ns  +0.312
                    cfg_rdata[3]   u_ahb/g_pair[1].cfg_rdata_q[3]              3.335 ns  +0.293
                    dr_valid       u_drain/g_pair[1].word_q[*]  (15)           3.313 ns  +0.28

u_part1's tap stood at buf_16 with no padding stage and the partition
still arrived 27 ps later than the middle of its pairs. The routed
rounds remove no stage (remove_buffers crashed the router in an earlier
trial), so no round could bring it earlier. The first aim, on the route
stage's extraction, had given that tap a stage.

Trials on run top-route-10's routed database (THREADS=6)
========================================================

- Register moves about the median of each partition's pairs: the low
  registers moved, and u_part1 then stood 0.13 ns later than its new
  middle with no stage to remove (rounds 1 to 2 at +0.344 ns).
- Register moves about zero with the partitions as they stand, at
  0.27 ns: the stage closed with u_part1 at +0.291 ns and every other
  pair inside, setup +0.669 ns and hold +0.043 ns, but a sign-off run on
  that database failed electrical: the moves had given
  clkbuf_leaf_49_clk_spine_regs 13 loads against the fanout bar of 8.
  The same sign-off run failed crossings on write_ptr[3] (below) and
  passed every other group that had run when it was read.
- A buffer left with no load after a move stopped the detailed router
  (DRT-0222 on clk_far_buffer_29); such a register now resizes its
  net's buffer instead.

Runs at commits b596e42 (THREADS=8, run top-route-11) and the same
flow at THREADS=6 on run top-route-10's clone
=================================================================

With the fanout bar kept and the first aim adding no stage, the two
runs gave the same pairs in every round:

.. code-block:: text

   round   u_part0          u_part1          u_part2          u_part3
   0       -0.218 +0.161    -0.357 +0.213    -0.303 +0.221    -0.293 +0.268
   1       -0.218 +0.161    -0.245 +0.228    -0.223 +0.301    -0.141 +0.324
   3       -0.219 +0.160    -0.246 +0.228    -0.221 +0.290    -0.142 +0.302

   after the rounds: setup +0.669 ns slow, hold +0.012 ns fast
   close: FLW-0074, u_part3 register pairs -0.142 to +0.302, outside 0.30

u_part3 had been 0.036 ns late in round 0. A full correction turned its
tap to buf_16 and, measured again on the placement estimate, added a
stage, after which it stood about 0.09 ns late with no stage that a
round may remove. Commit 02d3723 corrects a partition's tap by half its
error in the rounds, as the first aim does.

Run top-route-12 (commit 02d3723, THREADS=8)
============================================

With half corrections in the rounds, no partition took a stage:

.. code-block:: text

   round   u_part0          u_part1          u_part2          u_part3
   0       -0.218 +0.161    -0.357 +0.213    -0.303 +0.221    -0.293 +0.268
   2       -0.218 +0.161    -0.261 +0.213    -0.303 +0.221    -0.196 +0.268
   3       -0.218 +0.161    -0.261 +0.213    -0.303 +0.221    -0.196 +0.268

u_part2's earliest pair (bc_data[46] against u_bcast's
g_part[2].bc_s2_data_q[46]) found no tree net within 150 um and under
the fanout bar that brings it within 0.27 ns, and the tap stayed, since
its halved error (-0.021 ns) lay within the 0.03 ns tolerance. The run
was stopped before the close phase, which would have failed on u_part2
at -0.303 ns. Commit d33fd32 judges the halved error against 0.015 ns.

Run top-route-13 (commit d33fd32, THREADS=8)
============================================

The clone of run top-route-10's stages, pulled to commit d33fd32; the
stages up to the route had the same inputs, so only the final stage
and GDS ran. One register moved (u_ahb's g_pair[1].cfg_wdata_q[10]);
the rest found no tree net under the fanout bar within 150 um.

.. code-block:: text

   round   u_part0          u_part1          u_part2          u_part3
   0       -0.218 +0.161    -0.357 +0.213    -0.303 +0.221    -0.293 +0.268
   1       -0.215 +0.164    -0.258 +0.216    -0.300 +0.224    -0.193 +0.271
   2, 3    the same as round 1

   FLW-0073: missed the guarded plan (0.28 ns) in every round by up to
   0.020 ns, round 1 kept
   close, without guard: faults none; u_part2's earliest pair
   -0.29976 ns against 0.30 (a script on round 1's database, the same
   extraction)
   SRAM leads 0.450, 0.449, 0.360, 0.396 ns; worst clock slew 0.191 ns
   final: setup +0.612 ns slow, hold +0.043 ns fast, 0 router
   violations, 0 antenna nets, final DEF MD5 83fa7d99

u_part2's earliest pair stands 0.24 ps inside the bound, which leaves
nothing for a difference between this extraction and the sign-off's.
A trim of the partition taps' drive was tried on round 1's database:
buf_8 for u_part2's tap moved its pairs 0.074 ns later (-0.226 to
+0.297 ns) and the other partitions by 0.008 ns, so a drive step is too
coarse for the 0.6 ns window. It was not committed.

Crossings
=========

Release 1.7's Gray write pointer is registered from the binary one an
edge later, so synthesis no longer merges its top bit with
write_ptr[3], which the crossing list of release 1.6 named. The list of
the levels vsa_top_r17 and vsa_top_r17_spare drops it.

Spare stage trial
=================

The spare stage ran on the trial's final database (not a release
database). Its plan of 44 clusters left one logic cell at the notch,
(1980.5, 1699.1), 202.7 um from every full cluster, since c25's o21ai
stood 67 um south of its site. The stage now moves such a kind toward
the cell and judges the reach again: spare_c25_o21ai_1_a moved to
(2005.2, 1510.1), and the worst reach became 198.0 um. The stage then
stopped in its first tie-net route round on a short between
spare_c06_tie_a and the pin cover on Metal2 at (3064.7, 939.4). It was
not run further.
