.. ----------------------------------------------------------------------
.. handoff-1.rst: hand-off views of the release
.. ----------------------------------------------------------------------

==========================
Hand-off views (handoff-1)
==========================

``make handoff THREADS=4`` built the views below into build/handoff
from the release's databases (partition part-route-5, top
top-route-5), the sign-off's extraction of both levels and run
flat-timing-4, in the clone that made top-route-5. Nothing generated is
committed. Its view check (``scripts/check_views.py``) passed.

The 39 files, the checksum list included, are listed below.

.. code-block:: text

   MD5SUMS
   budget_record.rst
   check_views.txt
   flat_timing/func_fast/check_setup.rpt
   flat_timing/func_fast/hold_paths.rpt
   flat_timing/func_fast/setup_paths.rpt
   flat_timing/func_fast/summary.txt
   flat_timing/func_slow/check_setup.rpt
   flat_timing/func_slow/hold_paths.rpt
   flat_timing/func_slow/setup_paths.rpt
   flat_timing/func_slow/summary.txt
   flat_timing/shift_fast/check_setup.rpt
   flat_timing/shift_fast/hold_paths.rpt
   flat_timing/shift_fast/setup_paths.rpt
   flat_timing/shift_fast/summary.txt
   flat_timing/shift_slow/check_setup.rpt
   flat_timing/shift_slow/hold_paths.rpt
   flat_timing/shift_slow/setup_paths.rpt
   flat_timing/shift_slow/summary.txt
   vsa_part/vsa_part.func.sdc
   vsa_part/vsa_part.gds
   vsa_part/vsa_part.lef
   vsa_part/vsa_part.shift.sdc
   vsa_part/vsa_part.v
   vsa_part/vsa_part_fast.clock
   vsa_part/vsa_part_fast.lib
   vsa_part/vsa_part_fast.spef
   vsa_part/vsa_part_slow.clock
   vsa_part/vsa_part_slow.lib
   vsa_part/vsa_part_slow.spef
   vsa_part/vsa_part_typ.clock
   vsa_part/vsa_part_typ.lib
   vsa_part/vsa_part_typ.spef
   vsa_top/vsa_top.func.sdc
   vsa_top/vsa_top.gds
   vsa_top/vsa_top.shift.sdc
   vsa_top/vsa_top.v
   vsa_top/vsa_top_fast.spef
   vsa_top/vsa_top_slow.spef
   vsa_top/vsa_top_typ.spef

The view check printed the lines below.

.. code-block:: text

   ok    files                      LEF, GDS, layer map and 3 Liberty views
   ok    lef                        MACRO vsa_part: 202 pins, 6 obstructions, 1000 database units per um
   ok    gds top cell               top cells: vsa_part
   ok    foreign                    FOREIGN vsa_part 0 0
   ok    outline                    LEF SIZE 960 x 1474.2 um, GDS boundary 189/4: (0, 0, 960000, 1474200)
   ok    pin shapes                 240 LEF pin rectangles, 240 GDS pin shapes
   ok    pin labels                 202 GDS labels for 202 LEF pins
   ok    supply pins                VDD (power, 20 shapes), VSS (ground, 20 shapes) on TopMetal1
   ok    obstructions               LEF blocks Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1; GDS draws Metal1, Metal2, Metal3, M
   ok    pins vsa_part_slow.lib     19 pins and 8 buses of 181 bits agree with the LEF in name, direction and width
   ok    supplies vsa_part_slow.lib pg_pin VDD, VSS against LEF VDD, VSS
   ok    clock vsa_part_slow.lib    clk insertion delay min 1.305/1.318 ns, max 2.078/2.070 ns (rise/fall) at 1.08 V, 125.0 C
   ok    pins vsa_part_fast.lib     19 pins and 8 buses of 181 bits agree with the LEF in name, direction and width
   ok    supplies vsa_part_fast.lib pg_pin VDD, VSS against LEF VDD, VSS
   ok    clock vsa_part_fast.lib    clk insertion delay min 0.633/0.639 ns, max 0.993/0.993 ns (rise/fall) at 1.32 V, -40.0 C
   ok    pins vsa_part_typ.lib      19 pins and 8 buses of 181 bits agree with the LEF in name, direction and width
   ok    supplies vsa_part_typ.lib  pg_pin VDD, VSS against LEF VDD, VSS
   ok    clock vsa_part_typ.lib     clk insertion delay min 0.879/0.898 ns, max 1.393/1.402 ns (rise/fall) at 1.20 V, 25.0 C
   view check: PASS

The view check does not cover the top's GDS or the SPEFs' net names
against the netlists (flat-timing-4 found every loaded driver
annotated on the same SPEFs).
