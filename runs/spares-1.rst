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
