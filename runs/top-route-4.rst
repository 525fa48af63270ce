.. ----------------------------------------------------------------------
.. top-route-4.rst: the top on the released partition
.. ----------------------------------------------------------------------

===============================================
Top on the released partition (top-route-4, -5)
===============================================

Both builds below ran in fresh clones with ``make signoff-top-build
THREADS=8`` on the partition's release (run part-route-5), whose views
were timed on the sign-off's extraction. Run top-route-4 is commit
``be5b78e``. Run top-route-5 adds the far-sink buffers of section 3 at
commit ``bd43fca`` and redid the stages from the tree on.

1 Congestion and the four slew pins
===================================

In run top-route-3 the final stage's incremental route after the
repair overflowed by 206 gcells, the stage fell back to a full route of
the signal nets, and nothing repaired the rerouted wires. Sign-off then
found four pins over the slew limit at slow (u_encoder/upper_bound[9],
2.731 ns against 2.507).

An analysis copy of that stage's repair on top-route-3's routed
database showed where and why.

- The overflow lay at the spine's west end (x 50 to 115 um, 137 of the
  206), at u_part1's mouth (51) and under the notch (18), among the
  drain and AHB nets. None was over the ring SRAMs or the south edge.
- ``clear_keep_outs`` and ``detailed_placement`` after the repair moved
  1,063 unchanged cells by up to 154 um, 162 decaps and 230 diodes
  among them. Their 1,297 nets lost their wires and had to route among
  about 17,000 kept ones.
- The halved Metal3 and Metal5 reserve was not the cause (142 gcells
  with no reserve). Locking the unchanged cells while the new ones were
  legalized gave no overflow at all.
- The slew pins were nets that the full route detoured round the ring
  SRAMs (u_encoder/_2773_ from 627 to 874 um).

The final stage now locks every cell that its repair left unchanged
around the legalization (``lock_unchanged`` in ``flow/repair.tcl``),
and reports the lines below.

.. code-block:: text

   cells locked for legalization: 22922
   overflow of the incremental route: 0
   nets changed by the repair: 16

No full route followed in either build, and sign-off found nothing
over a slew limit, so the pending row for the top's electrical check
was removed.

2 Clock plan
============

Three changes were made to the tree stage.

- Each partition's tap aims at the mean arrival at its registers from
  the partition's clock file, measured on the sign-off's extraction
  (1.792 ns at slow), where it had aimed at the view's latest register
  (max_clock_tree_path, 0.23 ns later than the mean in part-route-4).
- The reference is the mean of the top registers on that partition's
  port paths (193 of them), found through the netlist, not the mean of
  all top registers, which the southeast group's detours round the
  ring SRAMs pull late.
- Trunk and tap nets are named apart from their cells. Sharing a name
  had lost their nodes from the route's SPEF (STA-1652), and the final
  repair had timed a clock mean of 2.759 ns where the sign-off read
  3.118 ns.

The project's clock check on the sign-off's extraction gives the
figures below (top-route-3 against top-route-4).

=====================================  ===================  ===================
Figure (slow)                          top-route-3          top-route-4
=====================================  ===================  ===================
Partitions' registers from top mean    -0.464 to -0.600 ns  -0.069 to -0.140 ns
Port paths over 300 ps (func, slow)    189 of 1,544         29 of 1,544
Port paths over 300 ps (func, fast)    0 of 1,540           0 of 1,540
Ring SRAM leads                        0.363, 0.228,        0.387, 0.387,
                                       0.098, -0.140 ns     0.145, 0.145 ns
Top register skew                      0.634 ns             0.790 ns
=====================================  ===================  ===================

The 29 paths at slow are u_part0's and u_part3's broadcast data
inputs, whose registers sit 0.303 to 0.320 ns after the top's
broadcast registers. The top's register skew is set by the southeast
group. Its upper tree nets detour round the ring SRAMs at two to six
times their pins' spread (clk_southeast_regs 1,341 um for 212 um in
top-route-3), so the ring's capture and address registers and the
encoder's counters arrive last, while the AHB station registers at the
spine's west end arrive first. Ring slots 2 and 3 share a tap net that
the same detours make late at the SRAMs. Neither was changed.

3 Clock-pin slew
================

Top-route-4's sign-off failed its clocks check on one register.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 319.12 ps (at most 150), u_encoder/count[26]$_DFFE_PN0P_/CLK; 1 of 3920 pins over

The tree builder had hung u_encoder/count[26] straight on a branch net
(clknet_5_0__leaf_clk_southeast_regs) whose buf_16 stood 670 um away
across the ring. The tree stage now gives every register or clock gate
more than 300 um from its clock driver a buffer of its own (20 in
top-route-4's database), as the partition's tree stage does at 120 um.

4 Mended procedures
===================

- The final stage removes rebuffer chains ahead of its incremental
  route and marks the nets they leave for it by taking one load off and
  on again, since remove_buffers inside an incremental route crashed
  the router. Top-route-5 removed two such buffers, and top-route-4
  found none.
- The keep-out mover stands in ``flow/top/keep_outs.tcl`` alone, which
  placement, the tree, global route and the final stage source. No
  second copy was found in ``flow/top/place.tcl``.
- ``read_corner_spef`` writes its scaled corner copies in a temporary
  folder of the session's own (process id and time), no longer beside
  the SPEF it reads.
- The partition's route and final stages use the antenna and
  net-signature procedures of ``flow/antenna.tcl``, the one copy.

5 Sign-off
==========

The table gives both builds' whole sign-off (top-route-5 with
``--record``) against the clean checkout's top-route-3.

=============================  ================  ================  ================
Figure                         top-route-3       top-route-4       top-route-5
=============================  ================  ================  ================
Verdict                        SIGNOFF OPEN      SIGNOFF FAIL      SIGNOFF PASS
Checks passed                  29                27                29
Failed                         electrical open   clocks,           none
                                                 electrical
Setup, slow                    +0.423 ns         +0.619 ns         +0.616 ns
Hold, fast                     +0.043 ns         +0.032 ns         +0.025 ns
Clock-pin slew, typical        not recorded      319.1 ps          71.0 ps
Power                          119.0 mW          115.4 mW          115.6 mW
IR drop                        0.072%            0.064%            0.065%
Placed cells                   19,832            19,378            19,380
=============================  ================  ================  ================

Top-route-4's electrical check failed only because its pending row
had nothing left under it. In top-route-5 the final stage removed two
rebuffer chain buffers ahead of its incremental route (the first time
that path ran), and the route again had no overflow.

The project's clock check on top-route-5 (slow, sign-off extraction)
reads the partitions' registers 0.045 to 0.095 ns before the top's
mean, ring SRAM leads of 0.302, 0.366, 0.455 and 0.297 ns (slot 3 is
3 ps short), and a top register skew of 0.833 ns. Flat timing on it is
run flat-timing-4: every mode and corner passes, with no negative port
slack, but 52 port paths at slow have their registers up to 0.336 ns
apart.

The strict copy of the kit's antenna deck (diodes joined only through
a higher metal not counted, in KLayout, 10 minutes) on top-route-5's GDS
flags eight gates at a cumulative Metal1 to Metal4 ratio of 200.31 to
200.35 against 200, repeated at each higher metal. The deck's notes let
a ratio up to 220 stand. The sign-off's antenna check passes.

With the release bars (``signoff run --release`` with an output folder
of its own), part-route-5 gives SIGNOFF PASS with 29 checks and
top-route-5 SIGNOFF PASS with 30, the record check comparing the
recorded figures.
