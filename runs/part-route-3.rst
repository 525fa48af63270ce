.. ----------------------------------------------------------------------
.. part-route-3.rst: third partition pass, to a met final database
.. ----------------------------------------------------------------------

=====================================
Partition to GDS, third pass
=====================================

1 Changes from part-route-2
===========================

Each change answers a miss of the sign-off run of part-route-2
(run record part-route-1, section 5):

- The functional SDC holds scan_en and test_mode at 0 by case
  analysis, as the top's functional SDC does at its own pins, so the
  4.0 ns functional budget no longer applies to the scan enables
  (-0.938 ns there). The hold checks of the scan inputs (SCD) stay
  active under it, as was read on the part-route-2 database before the
  change.
- Each frame store data register that drives an A_DIN pin is moved two
  rows off its pin after global placement, with its hold multiplexer
  (1.401 ns of slew at A_DIN[14] in part-route-2, driven from 340 um).
- Every register or clock gate more than 120 um from its clock driver
  gets a buffer of its own (191.5 ps at one clock pin at typical).

2 Tries
=======

The pass took four tries of ``make THREADS=8 final-part views-part``
in the build folder, each found by reading its reports:

.. list-table::
   :header-rows: 1

   * - Try
     - What stopped it
     - Fix
   * - a
     - repair_design leaves a net that case analysis holds constant, so
       scan_en kept one driver for about 2,200 scan enables, with 127 ns
       of slew. The final database read -2.349 ns (clk) and -2.217 ns
       (recovery) at slow.
     - the case analysis is lifted around repair_design in placement,
       global route and final, as at the top
   * - b
     - 814 tied SRAM pins (BIST and mask) no longer seen as constant
       after tie cells were split with the case analysis lifted and set
       again (FLW-0003 in placement)
     - tie cells are split before the lifted repair
   * - c
     - the incremental route after the repair at global route overflowed
       (a Metal5 demand of 264%), and the final stage's stopped on
       congestion (GRT-0232)
     - a full route when the incremental one overflows. In the final
       stage the tree's non-default rules are taken off (217 nets),
       after which the incremental route had no overflow.
   * - d
     - the global-route estimate gave long nets about half the
       extraction's capacitance (section 3), and the final hold repair
       put delay cells at the root of the reset tree, which left
       -1.399 ns of recovery at slow
     - capacitance raised 1.85 times in the estimates (both levels). A
       delay cell on each reset pin with less than 0.1 ns of removal
       slack, and the reset port's net kept from the repair (46 pins).

3 Wire capacitance
==================

Over the 401 signal nets of more than 300 um in the top's routed trial,
the kit's pattern-rule extraction read 1.89 times the wire capacitance
of the global-route estimate (median, with 1.09 at the tenth percentile
and 2.54 at the ninetieth). The platform's per-layer capacitance is raised
1.85 times in flow/common.tcl for both levels, and the placement
estimate set to 0.30 fF/um. The partition's routed database then met
setup with +0.881 ns at slow where try c had read -1.845 ns.

4 Final database
================

The final stage reads the route stage's SPEF, takes the tree's
non-default rules off (217 nets), gives each of 46 reset pins short of
0.1 ns of removal slack a delay cell of its own, keeps the reset port's
net from the repair, repairs (hold margin 0.1 ns), buffers every output
that a register drove straight (one), repairs the new loads once more
and routes the 1,573 changed nets incrementally. Its report, on the
flow's own extraction::

    slow  setup clk -0.051, recovery +0.281    hold clk +0.173, removal +0.685
    fast  setup clk +2.284, recovery +2.558    hold clk -0.000, removal +0.092
    0 router violations, 0 antenna violations, 1 antenna buffer, 55% utilization

The report's fanout list names fanout3243/X (22) and fanout11177/X
(14). Their loads include antenna diodes, which the sign-off's fanout
check leaves aside, and it passed.

5 Sign-off
==========

``signoff run signoff/vsa_part.toml -j 5 --record`` (whole, both modes,
every corner) ended in SIGNOFF FAIL with 25 checks passed. The checks
that failed were electrical, clocks and record, each only because its
pending row no longer had anything under it, so those rows were
removed. The one open check is slack::

    fail setup/func/slow_1p08V_125C: -0.14909 ns (at least 0), rst_n to u_geom/g_node[34].u_law_gate.u_cell/GATE; 2 of 4820 endpoints miss
    fail output_hold/func/fast_1p32V_m40C: -0.017514 ns (at least 0), u_peak/dr_data[58]$_DFF_P_/Q to dr_data[58]; 2 of 89 endpoints miss
    fail output_hold/shift/fast_1p32V_m40C: -0.017497 ns (at least 0), u_peak/dr_data[58]$_DFF_P_/Q to dr_data[58]; 2 of 89 endpoints miss

The checks that passed include DRC (0 violations), LVS (the SRAMs as the
kit's black boxes), gatesim, equiv, rtl, crossings, routing, antenna,
grid, power (23.4 mW), IR drop (0.054%, 0.648 mV), electrical (every
slew, capacitance and fanout item, with A_DIN slew no longer over),
clocks (clock-pin slew 76.5 ps at typical against 150, and port skew
0.325 ns against 0.5), bench (cycles_per_frame 2568), coverage (lines
98.0%, branches 97.3%), mutants (93.3%, control 90.0%). Hold inside the
partition passes at every corner (+0.243 ns slow, +0.150 ns typical).
Utilization 54.9% of the core, clock latency 1.979 ns, skew 0.513 ns.
The run wrote runs/signoff.csv (``--record``). The table compares the
two passes.

.. list-table:: Sign-off figures of the partition passes
   :header-rows: 1

   * - Figure
     - part-route-2
     - part-route-3
   * - Worst setup, func slow (ns)
     - -0.938 (scan_en budget)
     - -0.149 (2 endpoints)
   * - Worst hold (ns)
     - -0.0003
     - -0.0175 (output hold, 2 outputs)
   * - Slew pins over, slow
     - 20
     - 0
   * - Clock-pin slew, typical (ps)
     - 191.54
     - 76.46
   * - Utilization
     - 53.9%
     - 54.9%
   * - IR drop
     - 0.054%
     - 0.054%

6 Open
======

The two setup endpoints (the reset reaching two clock-gate enables)
and the two outputs short of output hold (a buf_4 port buffer where the
other outputs have delay cells) are for an ECO on the routed database.
Utilization is 54.9% against the specification's 53%.
