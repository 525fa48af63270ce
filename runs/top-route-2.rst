.. ----------------------------------------------------------------------
.. top-route-2.rst: the top's first full pass to GDS
.. ----------------------------------------------------------------------

===============================
Top to GDS, first full pass
===============================

1 Trials
========

The top's back end was first run in build folders of its own on the
views of part-route-2 (``make BUILD=... THREADS=4 or 6 gds-top``, with
the views marked old so that the partition was not rebuilt there). Each
trial was read and the cause of its stop fixed before the next. The
real run (section 2) was then made in the build folder on the views of
part-route-3.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Stage, figure
     - Cause found
     - Fix
   * - 1
     - placement overflow estimate 760 (top-place-11); global route 41
       gcells over in the spine (top-route-1)
     - the spine's Metal3 and Metal5 one track short per gcell
     - the top keeps back 30% of Metal3 and 10% of Metal5 (50% and 15%
       in the partition); a region adjustment over the spine alone was
       tried on the partition first and reported 50 times the true
       resource, so the setting covers the whole top
   * - 2
     - clock tree: partitions within 0.044 ns of the mean at slow, ring
       SRAMs 0.382 to 0.390 ns ahead; global route 0 overflow, slow
       setup -1.909 ns after a full route that followed the repair
       (+0.060 ns before it)
     - the full route moved long nets the repair had sized for
     - the repaired design is routed incrementally and that route is
       judged
   * - 3
     - detailed route: DRT-0073, no access point for u_part0/bc_addr[0]
       and u_part2/bc_addr[0]
     - the abstract's obstructions reached 0.22 um past the outline; in
       an empty block with one instance the first connected pin of the
       instance failed the same way, and passed once the obstructions
       ended at the outline
     - obstructions clipped to the outline when the views are written
   * - 4
     - routed and extracted: slow setup -4.002 ns, against -0.527 ns at
       global route; the final stage's incremental route left congested
       guides (DRT-0352)
     - the global-route estimate gave the 401 nets over 300 um 1/1.89
       of the extraction's capacitance (median); the repair on the
       routed wires went through an incremental route that failed
     - capacitance raised 1.85 times in the estimates of both levels;
       the top's final stage routes the repaired design again whole
   * - 5
     - placement -1.863 ns, tree -2.266 ns, global route GRT-0229 (an
       edge's usage read 65,532)
     - AHB read paths out to each register's next-state logic and back
       (two 1 mm wires on small gates in one cycle); the router's usage
       underflow during an incremental repair
     - the AHB slave forwards a completing write locally (RTL, same
       values, bench 12 of 12); non-default rules are taken off before
       global routing
   * - 6
     - placement with wires over 400 um buffered: -1.269 ns, then
       -0.292 ns once 58 chained rebuffers were removed; global route
       overflowed by 3,444 gcells
     - 4,113 wire buffers, many moved off the partitions to the spine's
       edges
     - wire-length buffering off by default, rebuffer chains removed
       after every setup repair
   * - 7
     - an AHB-Lite fence in the spine's middle band: DPL-0036 on the
       drain's cells
     - the west end has no room left for the drain's storage
     - no unit fence; without it and without wire buffering the tree
       stage read -0.746 ns

2 Run
=====

The top was built in the build folder with ``make THREADS=8 gds-top``
with the flow of commit ee020be (synthesis to GDS, 59 minutes with the
partition's sign-off beside it), on the views of part-route-3.

.. list-table:: Stage figures (slow setup with 5% OCV and 0.25 ns of
   uncertainty; hold at slow and fast)
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow / fast (ns)
     - Other
   * - placement (ideal clock)
     - -0.525
     - 
     - overflow estimate 410 (3 iterations); 65 chained rebuffers removed
   * - clock tree
     - -1.257
     - +0.121 / +0.050
     - registers 2.870 to 3.214 ns at slow; partitions -0.075 to +0.020 ns
       from the top's mean at slow, +0.052 to +0.093 at fast; ring SRAMs
       0.364 to 0.419 ns ahead at slow
   * - global route
     - -1.609
     - +0.207 / -0.170
     - 0 overflow placed and after repair; 962 partition-edge diodes, 3
       more from the repair
   * - detailed route, extracted
     - +0.165
     - -0.044 / -0.064
     - 0 router violations, 3,649 decap cells
   * - final, extracted
     - +0.064
     - +0.203 / -0.045
     - 1,448 nets changed by the repair and the design routed again
       whole; 0 router violations; 5 antenna buffers, 1 net still over
       the ratio; 64% of the rows

The estimates at global route (capacitance raised 1.85 times) read
1.8 ns worse than the extraction of the routed top; the raise was
measured on long nets of the top's trial and is pessimistic for the
shorter nets that dominate the worst paths here.
