.. ----------------------------------------------------------------------
.. release-3.rst: release 1.2 from one clean make signoff
.. ----------------------------------------------------------------------

===============================
Release 1.2 (release-3)
===============================

Release 1.2 builds the top on the partition's second release (run
part-route-6, runs/part-route-6.rst), under the same budgets, with the
top's clock changes of runs/top-route-8.rst.

1 The run
=========

``make signoff THREADS=8`` at commit ``692f0e3`` in a fresh clone whose
build folder began empty. It ran through in 112 min 41 s and exited 0:

.. code-block:: text

   ok    partition inputs match the release, digest a813c812e5317e50be6dde923807d268
   SIGNOFF PASS vsa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS vsa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   make signoff exit 0

The partition's final DEF equals part-route-6's (and release-2's) byte
for byte. The top's record check passed on the figures recorded for
release 1.1 (setup +0.875 ns against +0.746 ns recorded, within
0.17 ns). The release bars were then run on the same build, each level
in a folder of its own:

.. code-block:: text

   signoff run signoff/vsa_part.toml --release --out build/release/vsa_part
   SIGNOFF PASS vsa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/vsa_top.toml --release --out build/release/vsa_top
   SIGNOFF PASS vsa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The commits after 692f0e3 change records, documents and one report
script (scripts/port_summary.py), which make does not run; no input of
the build changed.

2 Sign-off figures
==================

=============================  ===================  ===================
Figure                         vsa_part             vsa_top
=============================  ===================  ===================
Setup, slow (ns)               +0.574               +0.875
Hold, fast (ns)                +0.023               +0.011
Power, typical (mW)            22.49                115.44
IR drop, worst rail            0.030%               0.118%
Clock-pin slew, typical (ps)   117.9                81.8
Router violations              0                    0
Placed cells                   14,521               19,587
Mutants (control)              29 of 30 (20 of 20)  30 of 30 (18 of 20)
Lines and branches             100% and 100%        99.5% and 99.0%
=============================  ===================  ===================

The top's placed cells are those of its final netlist, fill and decap
aside, less its 8 macros (19,911 in release 1.1).

3 Clock
=======

The final stage's report, on the route stage's extraction at slow:

.. code-block:: text

   clk registers 3360, mean 2.853, min 2.512, max 3.400 ns
   u_ring/g_slot\[0\].u_sram.u_macro/A_CLK  2.304 ns, 0.548 ahead
   u_ring/g_slot\[1\].u_sram.u_macro/A_CLK  2.304 ns, 0.548 ahead
   u_ring/g_slot\[2\].u_sram.u_macro/A_CLK  2.320 ns, 0.532 ahead
   u_ring/g_slot\[3\].u_sram.u_macro/A_CLK  2.313 ns, 0.540 ahead
   u_part0   273 register pairs, partition register less top register -0.243 to +0.170 ns
   u_part1   273 register pairs, partition register less top register -0.374 to +0.108 ns
   u_part2   273 register pairs, partition register less top register -0.219 to +0.168 ns
   u_part3   273 register pairs, partition register less top register -0.356 to +0.129 ns

   ==== Early taps aimed again ====
   u_ring/g_slot\[3\].u_sram.u_macro        -0.140 ns from its aim on clk_pad_1912068, moved to sg13g2_buf_8 on clknet_0_clk_southeast_1_regs, +0.051 predicted
   u_ring/g_slot\[2\].u_sram.u_macro        -0.132 ns from its aim on clk_southeast_1_regs, moved to sg13g2_buf_8 on clknet_0_clk_southeast_1_regs, -0.005 predicted
   u_ring/g_slot\[1\].u_sram.u_macro        -0.148 ns from its aim on clknet_0_clk_southeast_3_regs, moved to sg13g2_buf_16 on clknet_2_0_0_clk_southeast_3_regs, +0.047 predicted
   u_ring/g_slot\[0\].u_sram.u_macro        -0.148 ns from its aim on clknet_0_clk_southeast_3_regs, moved to sg13g2_buf_16 on clknet_2_0_0_clk_southeast_3_regs, +0.022 predicted
   u_part2                                  -0.025 ns from its aim, kept
   u_part0                                  -0.036 ns from its aim, kept
   u_part3                                  -0.113 ns from its aim, stages added: 1
   u_part1                                  -0.133 ns from its aim, stages added: 1

The route stage of this build read the tree differently from the
trials of top-route-8 on the same flow (registers' mean 2.853 against
3.014 ns, the ring SRAMs 0.53 to 0.55 ns ahead against 0.17 to
0.49 ns); the final stage's aim brought both to the plan.

The project's clock check on the sign-off's extraction:

.. code-block:: text

   top, slow
   ok    clk insertion                  registers 2.511 to 3.413 ns, mean 2.861 ns (3360)
   ok    clk register skew              0.902 ns
   ok    clk SRAM u_ring/g_slot[0].u_sram.u_macro/A_CLK 2.488 ns, 0.373 ns ahead (0.30 to 0.50)
   ok    clk SRAM u_ring/g_slot[1].u_sram.u_macro/A_CLK 2.488 ns, 0.373 ns ahead (0.30 to 0.50)
   ok    clk SRAM u_ring/g_slot[2].u_sram.u_macro/A_CLK 2.493 ns, 0.369 ns ahead (0.30 to 0.50)
   ok    clk SRAM u_ring/g_slot[3].u_sram.u_macro/A_CLK 2.493 ns, 0.369 ns ahead (0.30 to 0.50)
   note  clk u_part2/clk                1.090 ns, registers inside at 2.814 ns, -0.047 ns from the top's mean
   note  clk u_part0/clk                1.092 ns, registers inside at 2.816 ns, -0.045 ns from the top's mean
   note  clk u_part1/clk                1.162 ns, registers inside at 2.886 ns, +0.025 ns from the top's mean
   note  clk u_part3/clk                1.156 ns, registers inside at 2.881 ns, +0.020 ns from the top's mean
   note  clk slew                       worst 0.573 ns at clk_far_buffer_14/A; the SDC sets no clock-path limit
   clock tree slow: PASS
   top, fast: registers 1.124 to 1.648 ns, skew 0.524 ns, SRAMs 0.140 to 0.142 ns ahead
   clock tree fast: PASS
   partition, slow: registers 1.773 to 2.312 ns, skew 0.539 ns, SRAMs 0.364 to 0.432 ns ahead
   clock tree slow: PASS
   clock tree fast: PASS

What sets the top's register skew: the 73 registers over 3.2 ns are
the broadcast stage-1 registers behind u_bcast/u_s1_gate (latest
u_bcast/bc_s1_data_q[26] at 3.413 ns). The placer had left that clock
gate in the gap between ring slots 2 and 1, 670 um from its registers
at the spine's east end; the tree stage grouped its clock pin with
that band, and the far-sink buffer that reaches it across the gap
(clk_far_buffer_14, with the tree's worst slew, 0.573 ns) makes them
late. The other registers span 2.511 to about 3.2 ns; the earliest are
the encoder's (u_encoder/lower_bound[19] at 2.511 ns). No limit of the
specification binds the register skew itself; timing, port_clocks and
the SRAM leads pass with it.

4 Flat timing and port slack
============================

Summary lines on the sign-off's extraction of both levels, the
partition in all four placements:

.. code-block:: text

   flat timing func slow: PASS     setup +0.868 ns, hold +0.024 ns
   flat timing func fast: PASS     setup +2.478 ns, hold +0.011 ns
   flat timing shift slow: PASS    setup +5.817 ns, hold +0.024 ns
   flat timing shift fast: PASS    setup +7.463 ns, hold +0.011 ns
   ok    port_slack                 800 partition pins, 788 with paths, 0 negative slacks   (func, slow and fast)
   ok    port_slack                 800 partition pins, 784 with paths, 0 negative slacks   (shift, slow and fast)
   ok    port_clocks                0 of 1540 register-to-register port paths with registers more than 0.3 ns apart   (func, slow and fast)
   ok    port_clocks                0 of 1536 register-to-register port paths with registers more than 0.3 ns apart   (shift, slow and fast)

scripts/port_summary.py on the four port_slack.tsv:

==========  ==========  =========  ===========  ==========  ===========================  ===========================
Instance    func setup  func hold  shift setup  shift hold  Slow                         Fast
==========  ==========  =========  ===========  ==========  ===========================  ===========================
u_part0     +1.795      +0.515     +26.256      +0.515      -0.251 (rst_n) to            -0.035 (bc_data[46]) to
                                                            +0.203 (cfg_rdata[7])        +0.156 (cfg_rdata[7])
u_part1     +1.867      +0.570     +25.902      +0.571      -0.240 (bc_data[46]) to      -0.014 (bc_data[46]) to
                                                            +0.261 (st_ready)            +0.196 (st_ready)
u_part2     +1.814      +0.511     +26.265      +0.511      -0.259 (rst_n) to            -0.028 (bc_data[46]) to
                                                            +0.194 (cfg_rdata[7])        +0.149 (cfg_rdata[7])
u_part3     +1.859      +0.533     +26.102      +0.533      -0.222 (cfg_wdata[10]) to    -0.008 (cfg_wdata[10]) to
                                                            +0.267 (st_ready)            +0.198 (bc_data[2])
==========  ==========  =========  ===========  ==========  ===========================  ===========================

The last two columns give the partition register's clock arrival less
the top register's over the worst setup and hold path of each port
(func). The widest pair stands 0.033 ns inside the 0.3 ns limit
(u_part3's st_ready).

5 Own checks
============

.. code-block:: text

   scan shift: PASS                  (2 partition and 12 top chains)
   clock tree slow: PASS             (partition and top)
   clock tree fast: PASS             (partition and top)
   utilization: PASS                 (partition 53.13%, accepted 52.5 to 53.5%)
   channels: PASS                    (39.84 um)
   tm2 spacing: PASS
   flat timing: PASS                 (func and shift, slow and fast)
   port slack: PASS                  (port_slack and port_clocks in all four runs)

6 Strict antenna deck
=====================

The stricter copy of the kit's antenna deck from 'signoff help
closing' (a diode joined only through a higher metal not counted) ran
on the top's GDS in about 12 minutes. It flags 14 gates at cumulative
ratios of 201.25 to 204.25 against 200, none over the 220 that may
stand: 8 inside the partition's layout (the same 8 as in release 1.1)
and 6 in the top's own cells. In release 1.1 it flagged 16, two of them
over 220 (226.63 at worst). The sign-off's own antenna check passes
them all.

7 Hand-off
==========

``make handoff`` on this build wrote 40 files, with the view check
passing (``view check: PASS``).
