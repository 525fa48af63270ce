.. ----------------------------------------------------------------------
.. part-place-1.rst: first partition placement and the resize
.. ----------------------------------------------------------------------

=====================================
Partition placement and outline
=====================================

1 Run part-place-1
==================

The partition was placed at the specification's first-cut outline,
960 x 1,742.58 um (461 rows), with GEOM_NODES = 51 on 8 threads
(``make place-part check-part``). Setup met at the slow corner with an
ideal clock, but the floorplan check reported the core far below the
specification's utilization::

    worst slack max 0.005
    tns max 0.000
    Design area 720486 um^2 43% utilization.
    ok   utilization                43.1% of the core, limit 53%

The first cut had assumed 0.40 mm2 of cells for 14,000 cells. The
partition holds 13,036 placed cells, but they take 0.2339 mm2 with scan
flops and repair buffers, because most of them are small gates of the
geometry multiplexer.

2 Fix
=====

The outline was sized again from the placed area. With about 0.030 mm2
(estimate) more for the clock tree and the SRAM hold cells, 53% asks for
390 rows, 960 x 1,474.20 um. The frame band lost 268.38 um, and every
other band kept its height. The die lost the same height in each arm
(specification, section 6.4).

3 Run part-place-2
==================

The same RTL and netlist were placed at the new outline on 8 threads::

    worst slack max 0.044
    tns max 0.000
    Design area 718022 um^2 51% utilization.
    ok   utilization                50.7% of the core, 50 to 53% before the clock tree

The table compares the two placements.

.. list-table:: Before and after the resize
   :header-rows: 1

   * - Figure
     - part-place-1
     - part-place-2
   * - Outline (um)
     - 960 x 1,742.58
     - 960 x 1,474.20
   * - Placed cells and macros (um2)
     - 720,486
     - 718,022
   * - Utilization
     - 43.1%
     - 50.7%
   * - WNS, ideal clock (ns)
     - +0.005
     - +0.044

The congestion estimate of the placement stage (a global route allowed
to overflow) showed a total overflow of 3,808, on Metal2 (1,269), Metal3
(700), Metal4 (1,761) and Metal5 (78). Binned by place, almost every
overflow lay between y = 500 and 800 um, across the whole width, over
bank B and the even frame store, where Metal2 to Metal4 are blocked.
The layout picture showed the cause. The placer had filled the west
corridor with band logic from top to bottom, so the corridors' tracks
went to local wiring and the north-south nets were pushed over the
SRAMs.

4 Run part-place-3
==================

Partial placement blockages beside each SRAM now hold the corridors to at
most 20% fill, which leaves room for repair buffers on the long nets and
keeps band logic out (commit of the floorplan script that followed,
8 threads)::

    worst slack max 0.034
    tns max 0.000
    Design area 717915 um^2 51% utilization.
    Total           627085        166807           26.60%             0 /  0 /  0

The table compares the placements before and after the blockages.

.. list-table:: Before and after the corridor blockages
   :header-rows: 1

   * - Figure
     - part-place-2
     - part-place-3
   * - Global-route overflow
     - 3,808
     - 0
   * - Routing resource used
     - 31.9%
     - 26.6%
   * - WNS, ideal clock (ns)
     - +0.044
     - +0.034

After placement, 206 nets pass beside bank A (136 west, 70 east) and
149 beside bank B and the even store (75 west, 74 east), within the 219
usable tracks of each corridor. Hold is not repaired before the clock
tree (worst -0.65 ns with an ideal clock). The partition's TopMetal1
supply pins reach 0.22 um beyond the outline at the north and south
edges, which is still to be fixed.
