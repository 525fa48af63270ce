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
part-route-3. The trials are listed below.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Stage, figure
     - Cause found
     - Fix
   * - 1
     - placement overflow estimate 760 (top-place-11), global route 41
       gcells over in the spine (top-route-1)
     - the spine's Metal3 and Metal5 one track short per gcell
     - the top keeps back 30% of Metal3 and 10% of Metal5 (50% and 15%
       in the partition). A region adjustment over the spine alone was
       tried on the partition first and reported 50 times the true
       resource, so the setting covers the whole top
   * - 2
     - clock tree with partitions within 0.044 ns of the mean at slow
       and ring SRAMs 0.382 to 0.390 ns ahead. Global route 0 overflow,
       slow setup -1.909 ns after a full route that followed the repair
       (+0.060 ns before it).
     - the full route moved long nets the repair had sized for
     - the repaired design is routed incrementally and that route is
       judged
   * - 3
     - detailed route, DRT-0073, no access point for u_part0/bc_addr[0]
       and u_part2/bc_addr[0]
     - the abstract's obstructions reached 0.22 um past the outline. In
       an empty block with one instance the first connected pin of the
       instance failed the same way, and passed once the obstructions
       ended at the outline
     - obstructions clipped to the outline when the views are written
   * - 4
     - routed and extracted, slow setup -4.002 ns against -0.527 ns at
       global route. The final stage's incremental route left congested
       guides (DRT-0352).
     - the global-route estimate gave the 401 nets over 300 um 1/1.89
       of the extraction's capacitance (median). The repair on the
       routed wires went through an incremental route that failed.
     - capacitance raised 1.85 times in the estimates of both levels.
       The top's final stage routes the repaired design again whole.
   * - 5
     - placement -1.863 ns, tree -2.266 ns, global route GRT-0229 (an
       edge's usage read 65,532)
     - AHB read paths out to each register's next-state logic and back
       (two 1 mm wires on small gates in one cycle), and the router's
       usage underflow during an incremental repair
     - the AHB slave forwards a completing write locally (RTL, same
       values, bench 12 of 12). Non-default rules are taken off before
       global routing.
   * - 6
     - placement with wires over 400 um buffered, -1.269 ns, then
       -0.292 ns once 58 chained rebuffers were removed. Global route
       overflowed by 3,444 gcells.
     - 4,113 wire buffers, many moved off the partitions to the spine's
       edges
     - wire-length buffering off by default, rebuffer chains removed
       after every setup repair
   * - 7
     - an AHB-Lite fence in the spine's middle band, DPL-0036 on the
       drain's cells
     - the west end has no room left for the drain's storage
     - no unit fence. Without it and without wire buffering the tree
       stage read -0.746 ns.

2 Run
=====

The top was built in the build folder with ``make THREADS=8 gds-top``
with the flow of commit ee020be (synthesis to GDS, 59 minutes with the
partition's sign-off beside it), on the views of part-route-3. The
flow's figures by stage are below.

.. list-table:: Stage figures (slow setup with 5% OCV and 0.25 ns of
   uncertainty, and hold at slow and fast)
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow / fast (ns)
     - Other
   * - placement (ideal clock)
     - -0.525
     - 
     - overflow estimate 410 (3 iterations), 65 chained rebuffers removed
   * - clock tree
     - -1.257
     - +0.121 / +0.050
     - registers 2.870 to 3.214 ns at slow, partitions -0.075 to
       +0.020 ns from the top's mean at slow and +0.052 to +0.093 at
       fast, ring SRAMs 0.364 to 0.419 ns ahead at slow
   * - global route
     - -1.609
     - +0.207 / -0.170
     - 0 overflow placed and after repair, 962 partition-edge diodes and
       3 more from the repair
   * - detailed route, extracted
     - +0.165
     - -0.044 / -0.064
     - 0 router violations, 3,649 decap cells
   * - final, extracted
     - +0.064
     - +0.203 / -0.045
     - 1,448 nets changed by the repair and the design routed again
       whole, 0 router violations, 5 antenna buffers, 1 net still over
       the ratio, 64% of the rows

The estimates at global route (capacitance raised 1.85 times) read
1.8 ns worse than the extraction of the routed top. The raise was
measured on long nets of the top's trial and is pessimistic for the
shorter nets that dominate the worst paths here.

3 Net names
===========

The sign-off's Yosys reads of the top's final netlist stopped on
``Failed to detect width for identifier \tie_L_LO_62``, because
placement had named each tie net after its tie cell. Placement now names
them apart, and the final stage renames any net that shares an
instance's name (flow/repair.tcl). To save a rerun of the final stage,
the same procedure was run once on build/vsa_top/7_final.odb of this
run, outside make (``read_db``, ``rename_clashing_nets``, then
``write_db``, ``write_def`` and ``write_verilog`` as final.tcl writes
them), and 471 tie nets were renamed. The layout and the GDS are
unchanged by it. The flow's 7_final.spef was extracted before the
rename, so it no longer names those nets.

4 Sign-off
==========

``signoff run signoff/vsa_top.toml -j 10 --record`` (whole, both modes,
every corner, patience 4) took 24 minutes and ended in SIGNOFF FAIL
with 9 checks passed. Most failures were pending rows with nothing left
under them, and were removed. Gatesim, size, equiv, rtl, placement,
macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics,
clocks and record all passed. The misses::

    fail unread_input: 41 unread inputs not listed under [[allow]] what = "unread_input": haddr[16] ... and 36 more
    fail unlisted/func: 618 crossings with no [[crossing]] entry: fl_rst_n (asynchronous) to u_rst_link.stage2 (fl_clk), ...
    fail other/rst_n: u_ahb.capture_valid: matches no crossing that an earlier entry has not taken
    fail nets: 1 nets break an antenna rule: u_bcast/net11789 on Metal3 at u_bcast/_1206_/A2 (ratio 613.65, at most 200.00)
    fail setup/func/slow_1p08V_125C: -0.49799 ns (at least 0), u_bcast/pipe_slot[5]$_DFF_PN0_/Q to u_bcast/bc_s1_data_q[32]$_DFF_P_/D; 8 of 8611 endpoints miss
    fail output_hold/func/fast_1p32V_m40C: -0.019292 ns (at least 0), u_drain/vo_data[60]$_DFFE_PN0P_/Q to vo_data[60]; 5 of 113 endpoints miss
    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_drain/_3740_/A0 4.157 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_bcast/slice_bin[0]$_DFFE_PN0P_/Q 621.4 fF (at most 300)
    fail port_buffers: 142 ports meet logic with no buffer or pad between: enc_a, enc_b, fl_ready, fl_rst_n, fl_valid and 137 more
    fail levels vsa_part: build/signoff/vsa_part/report.json says FAIL

The unread inputs are the AHB-Lite inputs that the interface definition
(sections 3.2 and 4) leaves unused, and the crossings are the two reset
synchronizers, the intake FIFO's pointers, toggles and words, and the
AHB slave's flags cleared by rst_n (access_valid, where the entry named
capture_valid). Both now have entries in signoff/vsa_top.toml, and a
partial run (``--only crossings,structure`` in a folder of its own)
passed them. They have not been through a whole run yet. The other
misses stand in signoff/pending.

The run's other figures were 51,754 cells over both levels, 13,428
synthesized in the top (12,554 logic) and 3,920 registers, 64.4% of
the top's rows, 119.0 mW, IR drop 0.133% (1.60 mV), 0 DRC violations,
clock latency 3.218 ns, skew 1.324 ns, port skew 0.303 ns, clock-pin
slew 121.8 ps and 2.43 m of wire. The run appended the top's figures
to runs/signoff.csv.

5 Open
======

- Setup at S1's data registers (-0.498 ns), where the ring's slot
  multiplexer drives about 1 mm to S1 from small gates.
- Output hold on vo_data (-0.019 ns) and hold -0.045 ns at fast inside
  the top after the final stage's full reroute.
- Port buffers on all 142 top ports, 6 slew and 6 capacitance pins,
  and one antenna net.
- Clock skew. On the sign-off's parasitics the top's registers spread
  from 2.890 to 4.214 ns at slow (0.34 ns at the tree stage), and the
  partitions' registers arrive 0.66 to 0.82 ns before the top's mean,
  beyond the specification's 300 ps. The ring SRAM taps are 0.309 to
  0.441 ns ahead, within 0.3 to 0.5.
