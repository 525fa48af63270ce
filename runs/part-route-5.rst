.. ----------------------------------------------------------------------
.. part-route-5.rst: partition release under the second budgets
.. ----------------------------------------------------------------------

================================
Partition release (part-route-5)
================================

The partition was built once under the second budget set (run
rebudget-1) with the area and clock changes below, in a fresh clone
whose build folder began empty, by ``make final-part THREADS=8``. The
sign-off then found two misses, both fixed in the final stage and the
bench, and make redid only the final stage. The build at commit
``be5b78e`` is the partition's release, and every top run after it
uses its views.

1 Utilization
=============

Run part-route-4 placed 16,216 cells on 55.0% of the core against the
specification's 53% (accepted 52.5% to 53.5%, measured by the
project's check on the final database). Its cells, sorted by the step
that made them (``scripts/area_by_kind.tcl``), pointed at three causes
that were not needed for timing:

- ``repair_tie_fanout`` gave every tied pin its own cell, 1,805 ties
  (13,100 um2) for the reset-less registers and the SRAMs' BIST, mask
  and second-port pins.
- The tree builder put each geometry node's two gated clocks, 10 or 11
  registers each, behind three root buffers (buf_16), 306 cells and
  13,900 um2.
- Leaf clusters of 8 registers were driven by buf_8 (183 cells).

The trials judged the fixes at the tree and global-route stages.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - part-trial-B, part-trial-C
     - the tree built with buf_16/buf_8 and buf_8/buf_4 as root and
       tree buffers, without dummy loads
     - 357 and 361 registers ended over 120 um from their clock driver
       (39 before), and their own buffers took back the saving. The
       area after the tree was 772,737 and 765,534 um2 against 765,299.
   * - part-trial-D
     - ties shared by up to eight neighbouring loads, and the gated
       clocks' buffers resized to buf_4 after the tree
     - 756,271 um2 at global route (53.49%) against 774,081
   * - first sharing after placement
     - ties shared after timing-driven placement
     - repair_design crashed on a stale pin (signal 11, then ORD-2018).
       The ties are shared at the floorplan, with the registers in
       netlist order.

The release uses ``flow/ties.tcl`` at both levels (one copy), the gated
buffers on buf_4, and leaf clusters and far-sink buffers on buf_4.
Sign-off found four of the 292 resized buffers too weak for their
registers (154 to 203 ps of clock-pin slew at typical against 150), so
the final stage now swaps each buf_4 clock driver whose pins see more
than 0.20 ns at slow on the routed wires to buf_8 (four in the
release).

The table gives the cells of both builds by origin (area in um2, share
of the 1.414 mm2 core).

==============  ========  =========  ========  =========
Origin          part-route-4         part-route-5
--------------  -------------------  -------------------
                Cells     Area       Cells     Area
==============  ========  =========  ========  =========
Synthesis       9,800     212,840    9,800     212,680
Clock tree      709       22,834     796       12,695
Hold padding    807       13,236     841       13,799
Placement       1,949     16,914     2,034     18,373
Electrical      821       9,520      915       9,689
Setup           156       1,613      67        748
Antenna         166       922        168       969
Ties            1,805     13,100     227       1,648
Port buffers    3         44         2         29
Total           16,216    291,023    14,850    270,629
Utilization               55.00%               53.56%
==============  ========  =========  ========  =========

The release misses the accepted band by 0.06 points (about 850 um2).
What remains above the synthesized logic is hold padding on the port
inputs, whose -0.35 ns minimum budget asks about 0.6 ns of delay at
fast on every input (841 delay cells), and the fanout limit of 8, which
the placement and electrical repairs meet with 2,949 buffers. Neither
was cut. The item stays in ``signoff/pending``.

2 SRAM clock lead
=================

Each SRAM clock pin is tapped from the register tree at the slow
corner, 0.40 ns ahead of the registers' mean. The tap now also tries a
weaker and a stronger buffer on the four best nets and reaches 300 um.
On the tree's placement estimate the leads were 0.407, 0.461, 0.298
and 0.409 ns. On the sign-off's extraction (project's clock check) they
are below.

=========================  ================  ================
SRAM                       part-route-4      part-route-5
=========================  ================  ================
u_fstore/u_even            0.472             0.417
u_fstore/u_odd             0.322             0.487
u_peak/u_bank_a            0.284             0.185
u_peak/u_bank_b            0.284             0.296
=========================  ================  ================

Bank A's tap net grew 0.36 ns from the estimate to the extraction, the
registers' mean 0.25 ns, so the bank still misses 0.3 ns. Its hold
(the sign-off's worst, A_DIN at fast) passes at +0.021 ns.

3 Sign-off
==========

The first whole sign-off of the release failed two checks.

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
           fail slew/func/typ_1p20V_25C: 203.43 ps (at most 150), u_geom/g_node[4].law_q[3]$_DFF_PN0_/CLK; 8 of 2208 pins over
   FAIL  power        2 of 3 items passed
           fail period: no clock of the mode func runs in the workload test=workload

The clock slew came from the resized gated buffers (section 1). The
power check took the activity of the last partition copy that the
bench elaborates, which was the stand-alone partition of the
partition-port run with its clock held low. The bench now declares that
copy ahead of the top. The second run passed every check but
``record``, whose figures had been recorded from part-route-4, and a
run with ``--record`` wrote the release's figures. The table compares
the two builds.

=============================  ================  ================
Figure                         part-route-4      part-route-5
=============================  ================  ================
Verdict                        SIGNOFF PASS      SIGNOFF PASS
Setup, slow                    +0.175 ns         +0.857 ns
Hold, fast                     +0.015 ns         +0.021 ns
Clock skew                     0.422 ns          0.522 ns
Clock-pin slew                 59.7 ps           118.2 ps
Power                          23.49 mW          22.60 mW
IR drop                        0.045%            0.041%
Wire                           1.44 m            1.47 m
Mutants (control)              28/30 (18/20)     29/30 (20/20)
Lines, branches                98.0%, 97.3%      100%, 100%
=============================  ================  ================

The partition's scan shift and four-state reset simulations run with
the top (``make own-checks``) and were not checked here.
