.. ----------------------------------------------------------------------
.. spares-1.rst: spare cells on release 1.4's routed top
.. ----------------------------------------------------------------------

======================
Spare cells (spares-1)
======================

Release 1.5 puts spare cells into ECO 1's routed top without rebuilding
it (specification, section 12). Run spares-1 developed the stage
``make spares`` on a copy of run release-6's databases, whose ECO 1 DEF
is release 1.4's (MD5 787e7327), and signed off the level
``vsa_top_spare`` there. This record gives the trials of the stage, what
each one found, and the level's figures. The release build is run
release-7.

1 Trials
========

Every trial placed the clusters into fill runs with every start cell
locked, and routed the tie nets alone, with the other 18,878 nets held
as special wiring in a session read from the DEF.

==========  =====================================================  ==============================================
Trial       Result                                                 Change that followed
==========  =====================================================  ==============================================
a           38 clusters placed with no clearance at the pins; the   spares take only sites whose pins keep 0.4 um
            tie route took 25 min and left 30 Metal2 spacing        (across the tracks) and 0.2 um from other nets'
            markers between tie nets and held nets at spare pins    Metal1, Via1, Via2 and Metal2; search out to
                                                                    150 um from the site
b           route clean in 2 min, but the spare check failed the    Metal2 obstructions over the open pins for the
            pin rule: 209 of 2,667 pins under tie-net Metal2, 201   route
            of them open outputs (jogs between a cell's own inputs
            across its output)
c           the same 209 pins: the router ignored the obstructions  the open pins become a held special net of the
                                                                    scratch session (spare_pin_covers), which the
                                                                    route must clear as any held net
d           3 tied inputs crossed by another tie net of the same    tie nets routed in rounds, one per cluster a
            cluster; 1 spacing marker between a tie net and the     round, with every pin of the other rounds' tie
            cover, which the ECO route script counts as a fault     nets covered; held_route.tcl counts a spacing
                                                                    marker against the cover as spacing to a shape
                                                                    that the database does not have
e           the two register-file clusters stood at the centroid    the register file is found as the registers of
            of all 274 u_ahb registers, (1048.1, 1561.0) um, which  CTRL, the window registers and the error
            the bus side at the spine's west end and the cfg_       counters (68), centroid (2006.9, 1521.3) um
            stations pull 900 um from the register file
f           37 clusters, 7 rounds, every stage check and the spare  none
            check pass
==========  =====================================================  ==============================================

The stage's own lines from trial f:

.. code-block:: text

   clusters: 37, spares: 777, tie cells: 232, tie nets: 232
   fill and decap cells removed: 1738, fill cells added: 1751
   AHB register file centroid: (2006.9, 1521.3) from 68 registers
   cells: 17984, clusters: 37, worst reach 187.0 um against 200 um
   round c: route markers: 0 on routed nets, 0 between held nets only, 1 against the cover net
   round d: route markers: 0 on routed nets, 0 between held nets only, 1 against the cover net
   ok    pins      2600 signal pins of 777 spares and 232 tie cells clear of other nets' Metal1 and Metal2
   ok    keepout   1009 spare and tie cells outside 14 fences and keep-outs
   spares: PASS

The stage took 37 minutes at eight threads, of which the seven tie
rounds took 25 and its checks 12. Its final DEF has MD5 ba946a31. The
flow's own extraction gives +0.407 ns of setup and +0.009 ns of hold,
against +0.407 and +0.010 ns on ECO 1's database.

2 Sign-off
==========

The level's sign-off on the database of trial f, with the record
written (``signoff run signoff/vsa_top_spare.toml --record``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 196 s
           note: clock_tree: frozen.except allows 74 changes
   PASS  equiv, rtl, lvs, drc, antenna, timing and every other check
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsa_top_spare: 31 passed; not applicable: rebuilt, faults, record

Its figures beside release 1.4's:

==============================  ====================  ====================
Figure                          Release 1.4           Spare level
==============================  ====================  ====================
cells added / removed / moved   (ECO 1: 19 / 0 / 0)   935 / 0 / 0
nets rerouted                   (ECO 1: 37)           232
setup at slow                   +0.406 ns             +0.406 ns
hold at fast                    +0.0096 ns            +0.0091 ns
power at typical                113.49 mW             113.49 mW
clock network power             9.84 mW               9.85 mW
IR drop                         0.118%                0.118%
cell area                       430,793 um2           444,630 um2
==============================  ====================  ====================

The frozen check leaves the 74 antenna diodes of the clusters out of
cells added, as it does fill and decap, so 703 spares and 232 tie cells
are counted against the 999 that the specification derives.

3 Own checks
============

Every own check of the top ran on the spare database with the
sign-off's extraction (``make own-checks`` with the spare level's
variables, as ``make signoff`` runs them). The floorplan check first
failed the 74 spare flops as on no chain and without scan enable:

.. code-block:: text

   MISS spare_c23_sdfrbpq_1_a is on no chain
   MISS spare_c23_sdfrbpq_1_a SCE is not on scan_en

A spare flop whose scan enable is still its tie net now stays out of the
chain rule, and the spare check judges its ties. With that, the
floorplan check passes, and so do the others: scan shift through all 12
chains (8 to 11 at 1,120, 1,122, 1,120 and 560 flops), utilization of
the partition (53.13%) and channels, TopMetal2 spacing, both levels'
clock trees (ring SRAMs 0.413 to 0.420 ns ahead at slow, register skew
0.875 ns), clock-path slew (0.187 ns at slow on 5,402 pins), flat timing
in both modes at both corners (func setup +0.374 ns at slow, hold
+0.009 ns at fast), port slack and port_clocks in all four placements
(0 of 1,540 port paths over 0.3 ns), and the four-state reset
simulation on ECO 1's RTL and on the netlists. The strict antenna deck
finds on the spare database's GDS what it found on ECO 1's, 10 gate
shapes over 200 and none over 220. The spare check fails on
both seeded faults of ``make check-spares-bad``:

.. code-block:: text

   note      FAULT=cluster: cluster 02 at (2021.8, 1553.6) removed (27 cells), 56.7 um from the AHB register file
   FAIL  cover     35 of 17984 logic cells beyond 200 um of a complete cluster, worst 235.6 um (u_bcast/fanout11603, cluster 17)
   note      FAULT=wire: Metal2 of net u_ahb/_0322_ added across spare_c01_a21o_1_a/A2 at (2025.17, 1484.86)
   FAIL  pins      1 of 2600 signal pins under another net's Metal1 or Metal2 (350086 shapes, 38783 of them patches)

4 What was not run
==================

The stage was run once in its final form in this build, so the second
run that must give the same DEF is the release build, run release-7.
