.. ----------------------------------------------------------------------
.. part-place-1.rst: first partition placement and the resize
.. ----------------------------------------------------------------------

=====================================
Partition placement and outline
=====================================

1 Run part-place-1
==================

The partition was placed at the plan's first-cut outline, 960 x
1,742.58 um (461 rows), with GEOM_NODES = 51, 8 threads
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

The same RTL and netlist at the new outline, 8 threads::

    worst slack max 0.044
    tns max 0.000
    Design area 718022 um^2 51% utilization.
    ok   utilization                50.7% of the core, 50 to 53% before the clock tree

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

The congestion estimate of the placement stage (global route allowed to
overflow) shows a total overflow of 3,808, on Metal2 (1,269), Metal3
(700), Metal4 (1,761) and Metal5 (78). The partition's global route is
not yet free of overflow, which the plan requires before detailed
routing. It has not been diagnosed yet.
