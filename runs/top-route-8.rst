.. ----------------------------------------------------------------------
.. top-route-8.rst: the top's clock round the ring SRAM column
.. ----------------------------------------------------------------------

=====================================================
Top clock round the ring SRAM column (top-route-8)
=====================================================

The top of run release-2 missed its clock-tree targets, and the
port_clocks limit with them. The change to the tree stage and the final
stage that followed was judged in trials (top-route-8) on the build of
run release-2, from its placement on.

1 The miss
==========

The project's clock check on release-2's sign-off extraction gave the
lines below at the slow corner.

.. code-block:: text

   ok    clk register skew              1.051 ns
   FAIL  clk SRAM u_ring/g_slot[0].u_sram.u_macro/A_CLK 3.295 ns, -0.268 ns ahead (0.30 to 0.50)
   FAIL  clk SRAM u_ring/g_slot[3].u_sram.u_macro/A_CLK 3.009 ns, 0.017 ns ahead (0.30 to 0.50)
   note  clk slew                       worst 0.760 ns at clk_tap_7/A; the SDC sets no clock-path limit

The port check read ``FAIL port_clocks 6 of 1540 register-to-register
port paths with registers more than 0.3 ns apart`` in func at slow
(widest u_part1 bc_data[46], 0.373 ns).

2 Cause
=======

Release-2's record put the miss on the final stage's second incremental
route, which took the wires off 11,347 signal nets. That was not borne
out. The same check on the route stage's own database and extraction
(7_route.odb and 7_route.spef, read without the corner's capacitance
factor) already read the miss, and the final stage's figures differ by
no more than 0.03 ns, as below.

================================  =====================  =====================
Figure, slow                      Route stage            Final stage
================================  =====================  =====================
Registers                         2.542 to 3.518 ns      2.542 to 3.522 ns
Register skew                     0.977 ns               0.980 ns
Ring slot 0 ahead                 -0.192 ns              -0.169 ns
Ring slot 3 ahead                 0.085 ns               0.080 ns
================================  =====================  =====================

Between the two databases the routed length of 5 of the 424 clock nets
changed by more than 1 um, the largest by 5 um (report_wire_length).

The tree stage had read the ring SRAMs 0.411 to 0.419 ns ahead on its
placement estimate. The clock path of each late SRAM, traced stage by
stage on both (scripts run on the release-2 build), leaves that
estimate where a clock net joins two channels of the ring SRAM column.
The four 512x64 SRAMs stand in one column (x 2,080 to 2,865 um) and
block Metal1 to Metal4, so a vertical wire between two channels has to
go round the column's end, while the estimate draws it straight. It was
found in three places:

- Slot 0's tap (under slot 0, y 1,361 um) hung on clk_far_net_9, whose
  buffer stands in the channel under slot 2 (y 771 um). The route took
  it east on Metal5 to x 2,999 um, up on Metal4 and back west, 1,679 um
  of wire for 590 um between its pins. The slew at the tap's input was
  0.449 ns against 0.172 ns estimated, and the pin 0.66 ns later.
- Slot 3's tap (clk_tap_7, y 718 um) hung on
  clknet_1_1__leaf_clk_southeast, driven from the channel under slot 0,
  with 3,026 um of routed wire and a slew of 0.676 ns at the tap's
  input.
- The southeast tree's upper nets joined the channels in the same way
  (clknet_1_0__leaf 2,178 um, clk_southeast 1,353 um), which spread the
  registers from 0.60 ns on the estimate to 0.98 ns.

The single southeast root of the tree stage stood at the region's
centroid, which fell in the 30 um gap between slots 2 and 1.

The port paths that failed port_clocks have their top registers in the
spine, whose tree the column does not touch. There the partitions'
register means came out 0.02 to 0.14 ns ahead of the middle of their
port ranges on the extraction, against under 0.02 ns on the estimate
that the tree stage aimed them by (the port ranges are about 0.5 ns
wide, against the 0.6 ns that the check allows).

3 Change
========

Commit ``692f0e3`` made the changes below.

- In the tree stage (flow/top/cts.tcl) the southeast sinks are split
  into bands cut at the SRAMs' middles, each with a root of its own kept in
  its band's channel, and the trunk feeds the roots along the column's
  west side. The tap search and the choice of trunk net measure
  distance with the detour round the column (routed_distance in
  flow/top/taps.tcl).
- In the final stage (flow/top/final.tcl, reaim_routed_taps in
  flow/top/taps.tcl) every early tap is measured again on the route's
  extraction. A partition is aimed at the middle of its port range, a
  ring SRAM 0.40 ns ahead of the registers' mean. A tap more than
  0.03 ns off moves to the tree net and drive strength that bring its
  pin nearest (the routed arrival of a pin within 200 um plus the tap's
  delay, as the partition's final stage moves its SRAM taps). Failing a
  move, it gets buf_8 stages ahead of it, or loses stages. The final
  stage's report prints the clock plan and each tap's decision.

4 Trial A: the bands, then the final stage
==========================================

The tree, global-route and route stages ran at THREADS=8 with the
bands, on release-2's placement. The route stage's extraction, as the
final stage reads it (corner factors applied), gave the lines below at
slow.

.. code-block:: text

   clk registers 3360, mean 3.014, min 2.831, max 3.483 ns
   u_ring/g_slot\[0\].u_sram.u_macro/A_CLK  2.848 ns, 0.166 ahead
   u_ring/g_slot\[1\].u_sram.u_macro/A_CLK  2.847 ns, 0.167 ahead
   u_ring/g_slot\[2\].u_sram.u_macro/A_CLK  2.547 ns, 0.467 ahead
   u_ring/g_slot\[3\].u_sram.u_macro/A_CLK  2.521 ns, 0.493 ahead

The registers' spread fell from 0.98 to 0.65 ns. The SRAMs were still
off their aim, since the bands' taps were aimed on the estimate too. A
clock report on the global route's parasitics, tried in this trial,
read the registers at 3.05 to 4.29 ns, far from the extraction, and was
taken out of the global-route stage.

The final stage of that trial (first version of the re-aim, stages of
an assumed 0.09 ns) moved the taps of slots 0, 1 and 3 and put one
stage ahead of slot 2, one ahead of u_part3 and two ahead of u_part1.
The sign-off's extraction gave the lines below.

.. code-block:: text

   ok    clk register skew              0.666 ns
   ok    clk SRAM u_ring/g_slot[0].u_sram.u_macro/A_CLK 2.615 ns, 0.410 ns ahead (0.30 to 0.50)
   ok    clk SRAM u_ring/g_slot[1].u_sram.u_macro/A_CLK 2.612 ns, 0.412 ns ahead (0.30 to 0.50)
   ok    clk SRAM u_ring/g_slot[3].u_sram.u_macro/A_CLK 2.580 ns, 0.445 ns ahead (0.30 to 0.50)
   ok    clk SRAM u_ring/g_slot[2].u_sram.u_macro/A_CLK 2.668 ns, 0.357 ns ahead (0.30 to 0.50)
   clock tree slow: PASS
   clock tree fast: PASS
   flat timing func slow: PASS    (setup +0.281 ns, hold +0.062 ns)
   FAIL  port_clocks                7 of 1540 register-to-register port paths with registers more than 0.3 ns apart

The trial's top sign-off passed 29 checks and failed ``record``
(``setup_slack_ns: 0.28139, recorded as 0.74622 (within 0.17)``). Its
worst setup path runs inside the spine, from u_ahb/write_index[1] to
u_ahb/hrdata[18], through two hold delay cells (1.81 ns between them),
with the capturing register clocked 0.277 ns before the launching one
on two leaves of the spine's tree. The column does not touch that tree.

Each stage took 0.105 to 0.113 ns (u_part1's pin moved 0.209 ns,
u_part3's 0.113 ns), and u_part1's two put its registers past the middle
of its range. Its port paths then read the partition's register up to
0.353 ns after the top's (st_ready). The stage is taken as 0.11 ns now,
the tolerance is 0.03 ns, and a partition's tap may also move to a tree
net, which gives finer steps than a stage. On the same route stage the
revised procedure gives u_part1 and u_part3 one stage each and makes the
same SRAM moves.

5 Trial B: the committed procedure
==================================

Commit 692f0e3's flow ran from the tree stage on, at THREADS=6, on the
same placement (its folder's stamps named another folder, so the tree,
global-route and route stages ran again). The route stage read the
same clock as trial A's to the picosecond. The final stage reported
the lines below.

.. code-block:: text

   u_part0   273 register pairs, partition register less top register -0.250 to +0.175 ns
   u_part1   273 register pairs, partition register less top register -0.387 to +0.106 ns
   u_part2   273 register pairs, partition register less top register -0.236 to +0.167 ns
   u_part3   273 register pairs, partition register less top register -0.354 to +0.114 ns

   ==== Early taps aimed again ====
   u_ring/g_slot\[3\].u_sram.u_macro        -0.093 ns from its aim on clk_pad_1912059, moved to sg13g2_buf_4 on clk_southeast_1_regs, +0.006 predicted
   u_ring/g_slot\[1\].u_sram.u_macro        +0.233 ns from its aim on clknet_0_clk_southeast_3_regs, moved to sg13g2_buf_8 on clknet_0_clk_southeast_3, -0.001 predicted
   u_ring/g_slot\[0\].u_sram.u_macro        +0.234 ns from its aim on clknet_0_clk_southeast_3_regs, moved to sg13g2_buf_8 on clknet_0_clk_southeast_3, -0.001 predicted
   u_part2                                  -0.035 ns from its aim, kept
   u_part0                                  -0.038 ns from its aim, kept
   u_ring/g_slot\[2\].u_sram.u_macro        -0.067 ns from its aim, stages added: 1
   u_part3                                  -0.120 ns from its aim, stages added: 1
   u_part1                                  -0.140 ns from its aim, stages added: 1

No partition tap found a tree net within 200 um that did better. The
sign-off's extraction of this database (``signoff run --only
parasitics``, its own folder) and the project's checks on it gave the
lines below.

.. code-block:: text

   ok    clk register skew              0.674 ns
   ok    clk SRAM u_ring/g_slot[0].u_sram.u_macro/A_CLK 2.605 ns, 0.415 ns ahead (0.30 to 0.50)
   ok    clk SRAM u_ring/g_slot[1].u_sram.u_macro/A_CLK 2.603 ns, 0.417 ns ahead (0.30 to 0.50)
   ok    clk SRAM u_ring/g_slot[3].u_sram.u_macro/A_CLK 2.575 ns, 0.445 ns ahead (0.30 to 0.50)
   ok    clk SRAM u_ring/g_slot[2].u_sram.u_macro/A_CLK 2.663 ns, 0.357 ns ahead (0.30 to 0.50)
   clock tree slow: PASS
   clock tree fast: PASS
   flat timing func slow: PASS     (setup +0.265 ns)
   flat timing func fast: PASS     (hold +0.023 ns)
   flat timing shift slow: PASS
   flat timing shift fast: PASS
   ok    port_clocks                0 of 1540 register-to-register port paths with registers more than 0.3 ns apart   (func, slow and fast)
   ok    port_clocks                0 of 1536 register-to-register port paths with registers more than 0.3 ns apart   (shift, slow and fast)

scripts/port_summary.py on its port_slack.tsv gave the partition
register less the top register as below (func, ns).

.. code-block:: text

   u_part0   slow -0.229 (rst_n) to +0.215 (cfg_rdata[7]) | fast -0.015 (bc_data[46]) to +0.170 (cfg_rdata[7])
   u_part1   slow -0.269 (bc_data[46]) to +0.248 (st_ready) | fast -0.034 (bc_data[46]) to +0.189 (cfg_rdata[7])
   u_part2   slow -0.256 (rst_n) to +0.185 (cfg_rdata[7]) | fast -0.029 (bc_data[46]) to +0.148 (cfg_rdata[7])
   u_part3   slow -0.237 (cfg_wdata[10]) to +0.252 (st_ready) | fast -0.016 (cfg_wdata[10]) to +0.192 (st_ready)

The widest pair stands 0.031 ns inside the limit (u_part1's bc_data[46]).
The full sign-off of the top was not run on trial B. Run release-3
runs it.

6 In release 1.2
================

Run release-3 built the top with this flow from
an empty folder. Its final stage moved all four ring SRAM taps and put
one stage ahead of u_part1's and u_part3's taps. On the sign-off's
extraction the ring SRAMs lead by 0.369 to 0.373 ns, the top's clock
check passes at both corners, and port_clocks passes in all four runs
(widest 0.267 ns). The register skew is 0.902 ns at slow. The latest
73 registers are the broadcast stage-1 registers of the next section's
clock gate, and the rest lie within 2.511 and about 3.2 ns.

7 Left as they are
==================

- The trunk net that feeds two band roots (through the gap between
  slots 2 and 1 and the channel under slot 0) drives its far pins with
  0.88 ns of slew at slow (clk_pad_1812062/A, trial A). The SDC sets
  no limit on a clock path inside the tree, and the sign-off's
  clock-pin slew check at typical passed on trial A's top.
- The placer left the broadcast stage-1 clock gate (u_bcast/u_s1_gate)
  in the gap between slots 2 and 1, 670 um from its registers at the
  spine's east end. It stands beside them after the tree stage, but its
  clock pin was grouped where the placer had left it, so its clock
  comes from that band's tree through a far-sink buffer.
- The port ranges leave little room. They are about 0.53 ns wide at
  slow against the 0.6 ns allowed, so the taps must land within about
  0.035 ns of the middle, and the final stage's aim, made from the
  partition view's port offsets, read the upper end of u_part1's range
  0.04 ns lower than the flat run did in trial A (its lower end within
  1 ps).
- The reset port (rst_n) is left out of the aim, and sets the lower end
  of u_part0's and u_part2's ranges in the flat run.
