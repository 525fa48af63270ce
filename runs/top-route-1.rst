.. ----------------------------------------------------------------------
.. top-route-1.rst: first top clock tree and global route
.. ----------------------------------------------------------------------

==================================
Top clock tree and routing, first
==================================

1 Runs
======

The top was placed again with the partition's views from its first
final database (part-route-1, try 4), which meets timing at the slow
corner (top-place-12, with WNS -0.004 ns and an overflow estimate of
921). The back
end then ran in the top's own folder with ``make THREADS=4 cts-top``
and ``make THREADS=6 grt-top route-top final-top``. A trial of the same
stages on a copy of the top-place-11 placement ran beside it and is
given where it adds to the picture.

2 Clock tree
============

The tree runs a buffered trunk from the clk pin along the spine and down
the southeast region's west edge, one root for each group. Each
partition's clk pin is tapped early by the insertion delay of its
Liberty view, and the ring SRAMs ahead of the registers. The report of
the tree stage, with placement parasitics::

    slow  setup wns 0.010 tns 0.000   hold wns 0.050 tns 0.000
    fast  setup wns 2.357 tns 0.000   hold wns 0.048 tns 0.000
    clk    slow  registers  3360  mean 2.695  min 2.526  max 2.878 ns
    slow  u_part2   pin 0.794 ns, 1.901 ahead, registers at 2.456 (-0.239 from the mean)

The partitions' registers arrive within 0.239 ns of the top's mean at
the slow corner, within the specification's 300 ps. The ring SRAMs are
0.62 to 0.70 ns ahead, not 0.4 ns, because each tap was chosen against
the mean measured before the partition taps loaded the trunk.

3 Global route
==============

The route of the placement overflowed by 9 gcells, and the route after
the repair on routed wires by 81, then 41 in the next run, mostly
horizontal in the spine's west end. The first pass allows 100 gcells
and leaves them to the detailed router. On the trial copy the global
router reached zero overflow only by sending 173 nets of the spine's
west end around the far pair, through the strips along the die edge
and the channels. Its slow setup then read -9.341 ns, the worst a
nand3_1 driving 0.829 pF over a route from x = 14 to 993 um and y =
1,497 to 3,199 um for two pins 421 um apart. The spine's west end is
short of horizontal tracks for the AHB slave, the drain receiver, the
far pair's stations and the scan ports together.

4 Antenna repair
================

The stage stopped in its antenna repair. The first round found 162
antenna violations and then 54 after the diodes, and the incremental
route that follows a later round ended the stage::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: grt.tcl, 194 GRT-0232

The repair's incremental routes do not accept the overflow that the
stage allows, so the 41 gcells of the spine's west end stop it. No
detailed route, final database, stream or sign-off of the top was made
in this pass.

5 Open
======

The next pass must give the spine's west end more horizontal capacity
(a taller spine at that end, or the drain receiver and the AHB slave
moved out of the far pair's span), so that the global route closes
without overflow and without detours, and tap the ring SRAMs against
the final mean. The top must then be routed on the views of the
partition's latest pass.
