.. ----------------------------------------------------------------------
.. part-route-1.rst: first partition tree, routing and sign-off
.. ----------------------------------------------------------------------

=====================================
Partition to GDS, first pass
=====================================

1 Runs
======

The partition was taken from its placement (run part-place-3, with the
supply pins now inside the outline) through ``make THREADS=8 cts-part
grt-part route-part final-part views-part``, and the sign-off was run
whole (``make signoff-part``). The stages gave the figures below. Slack
before the final stage comes from the flow's estimates, and after it
from the flow's own extraction with the kit's nominal rules.

.. list-table:: Stage figures
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow / fast (ns)
     - Other
   * - clock tree
     - +0.064
     - +0.072 / +0.051
     - registers 1.542 to 1.825 ns at slow, SRAM clock pins 0.36 to 0.44 ns ahead, 337 hold buffers
   * - global route
     - -0.147
     - +0.155 / +0.038
     - overflow 0, 79 diodes and 50 jumpers
   * - detailed route
     - 
     - 
     - 0 violations, first pass 10:41 on 8 threads
   * - final, before repair
     - -0.853
     - -0.127 / -0.050
     - 
   * - final, after repair (try 4)
     - +0.058
     - +0.121 / +0.038
     - 274 nets rerouted, 0 antenna violations, 53.1% utilization

The kit's magic extraction rules gave about three times the wire
capacitance of its pattern rules through OpenRCX (688 pF against
218 pF), so the flow extracts with the pattern rules at every corner.
Sign-off takes those rules times 1.12 at the slow corner, and there the
flow's final slack read about 0.47 ns too high on the read-back paths.
Repair with a 40% slew margin (try 3) or a 0.45 ns setup margin (try 5)
made the design worse, and try 4 was kept.

2 Sign-off of try 4
===================

``signoff run signoff/vsa_part.toml`` (whole, both modes, every corner)
ended in SIGNOFF FAIL. Gate-level simulation, equivalence, RTL
comparison, structure, crossings, placement, macros, the grid, routing,
antennas, power, IR drop, DRC, LVS, corners and parasitics passed, and
failed only because their pending rows were no longer needed. The real
misses::

    fail setup/func/slow_1p08V_125C: -0.41389 ns, u_pctl/cfg_addr_q[5] to u_pctl/cfg_rdata[0]; 13 of 6872 endpoints
    fail slew/func/slow_1p08V_125C: 15 pins over; worst u_peak/dr_data[31]/D 3.439 ns (at most 2.507)
    fail slew/func/typ_1p20V_25C: 9 pins over; worst u_fstore/u_odd.u_macro/A_DIN[13] 0.8911 ns (at most 0.476)
    fail slew/func/typ_1p20V_25C: 160.05 ps (at most 150), u_pctl/node_data[9]/CLK; 1 of 2122 pins over

Its other figures were hold +0.028 ns (fast) and +0.177 ns (slow),
clock latency 1.825 ns (slow) and 0.782 ns (fast), skew 0.416 ns, port
skew 0.248 ns, IR drop 0.046%, 23.0 mW and 1.32 m of wire.

3 Fixes
=======

The read-back path ran from the register bus in the port strip through
the node table's multiplexer in the frame band and back, about 1 mm
each way. The node table's readback is now registered beside the table,
and cfg_rvalid follows cfg_valid by 3 cycles. One data register fed both
frame stores, whose A_DIN pins lie 557 um apart across the west
corridor, and each store now has its own. The slew on u_peak's drain
output registers and the one clock pin at 160 ps were not addressed in
this pass.

4 Not checked
=============

DRC density was not checked by the sign-off run ("density was not
checked"). The SRAMs are black boxes in DRC and LVS. No decap cells were
inserted.

5 Run part-route-2
==================

The partition was built again from the changed RTL at commit 00f6a32
(``make BUILD=... THREADS=8 final-part`` in a build folder of its own,
so that the top's run on the try-4 views was left alone), and signed
off whole from a checkout of that commit. The lock check could not see
the specification's copies from there and was not applicable. Every
other check ran. The verdict was SIGNOFF OPEN with 24 checks passed,
DRC and LVS among them::

    fail setup/func/slow_1p08V_125C: -0.93818 ns, scan_en to u_pctl/cfg_addr_q[1]/SCE; 102 of 7130 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.000305 ns, u_fstore/fs_odd_din_q[30] to u_fstore/u_odd.u_macro/A_DIN[30]
    fail slew/func/slow_1p08V_125C: 20 pins over; worst u_fstore/u_even.u_macro/A_DIN[14] 1.401 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 191.54 ps (at most 150), u_peak/vb_b_dout_q[33]/CLK; 1 of 2208 pins over

The table compares the two passes.

.. list-table:: Sign-off figures of the two partition passes
   :header-rows: 1

   * - Figure
     - part-route-1 (try 4)
     - part-route-2
   * - Worst setup, func slow (ns)
     - -0.414 (register read-back)
     - -0.938 (scan_en to SCE)
   * - Worst hold, fast (ns)
     - +0.028
     - -0.0003
   * - Slew pins over, slow
     - 15
     - 20
   * - Clock-pin slew, typical (ps)
     - 160.05
     - 191.54
   * - Utilization
     - 53.1%
     - 53.9%
   * - IR drop
     - 0.046%
     - 0.054%
   * - Power (mW)
     - 23.0
     - 23.2

The read-back path no longer appears. The worst setup path is now the
functional-mode budget of 4.0 ns on scan_en, which reaches about 2,200
scan enables through its buffer tree. The frame stores' A_DIN pins
still miss the slew limit, so the separate data registers were not
placed beside their SRAM. Both are for the next pass, with the one
clock pin over 150 ps.

