.. ----------------------------------------------------------------------
.. geom_nodes.rst: trial synthesis of the geometry table sizes
.. ----------------------------------------------------------------------

===================================
GEOM_NODES trial synthesis
===================================

1 Purpose
=========

The number of geometry-table nodes per partition sets most of the
partition's size. The specification accepts 27, 34 or 51 nodes and keeps
the value whose partition cell count lies nearest 14,000. The partition
was synthesized once for each value with the project's own synthesis
script, at the slow corner, with every other file of the RTL unchanged.

2 Method
========

For each value a copy of ``rtl/vsa_geom.sv`` with the changed default was
written to a scratch folder under ``build/`` (``TRIAL`` below), and the
partition was synthesized with that copy in place of the original::

    for nodes in 51 34 27; do
      mkdir -p $TRIAL/$nodes/rtl
      sed "s/GEOM_NODES = 51/GEOM_NODES = $nodes/" rtl/vsa_geom.sv > $TRIAL/$nodes/rtl/vsa_geom.sv
      make synth-part BUILD=$TRIAL/$nodes \
        PART_RTL="$(ls rtl/*.sv | grep -v vsa_geom.sv) $TRIAL/$nodes/rtl/vsa_geom.sv"
    done

The counts are taken from the hierarchy total of
``$TRIAL/$nodes/vsa_part/reports/1_synth.rpt``. The RTL was that of
commit de97fb6. Logic cells are the standard cells without buffers
(``sg13g2_buf_*``) and tie cells (``sg13g2_tiehi``, ``sg13g2_tielo``).
All cells include those and the four SRAM macros.

3 Results
=========

The counts after synthesis are listed below.

.. list-table:: Partition cell counts after synthesis
   :header-rows: 1

   * - GEOM_NODES
     - Logic cells
     - Buffers
     - Ties
     - All cells
     - Distance of all cells from 14,000
   * - 51
     - 9,374
     - 670
     - 9
     - 10,057
     - 3,943
   * - 34
     - 8,505
     - 514
     - 9
     - 9,032
     - 4,968
   * - 27
     - 7,396
     - 424
     - 9
     - 7,833
     - 6,167

All three values lie below 14,000, and 51 lies nearest, by either count.
GEOM_NODES = 51 is therefore kept as the default.

4 Notes
=======

The synthesis counts are not the placed counts. Scan replacement keeps
the count but not the area, and the floorplan removes the synthesis
buffers. Placement then adds one tie cell for each tied pin (mostly the
reset pins of flops without reset and the SRAMs' tied inputs) and the
repair buffers. With 51 nodes the placed partition (960 x 1,474.20 um)
held 13,004 cells, of which 1,897 were repair buffers. Only the 51-node
netlist was placed, so timing was not compared between the three values.
