.. ----------------------------------------------------------------------
.. clean-build-1.rst: both levels built by make from a clean checkout
.. ----------------------------------------------------------------------

=============================================================
Both levels from a clean checkout (part-route-4, top-route-3)
=============================================================

Each build below was made with ``make signoff-build THREADS=8`` in a
fresh clone of the repository whose build folder began empty. When a
build stopped or a result was read and its cause fixed, the fix was
committed and pulled into the same clone, and make redid the stages
whose inputs' content had changed. The last commit's build is the run
of this record, part-route-4 and top-route-3.

1 Trials
========

The builds that stopped or were read before the last commit are listed
below, with the cause found and the fix made.

.. list-table:: Trials
   :header-rows: 1

   * - Commit
     - Stage, figure
     - Cause found
     - Fix
   * - 6362db1
     - top final stage, whose full route after the repair overflowed by
       one Metal5 gcell (capacity 12, demand 13) and stopped (GRT-0116),
       where the working folder's build (top-route-2) had none. Allowing the
       overflow made the detailed router refuse the guides (DRT-0352).
     - the 10% Metal5 reserve of the top, which eases detailed routing
     - an overflowing final route is routed again with half the reserve,
       and this build then reached GDS (sign-off below)
   * - 6362db1
     - sign-off of that build, top SIGNOFF FAIL, setup -1.078 ns at slow,
       hold -0.370 ns (a scan path from u_ring to u_encoder), clock-pin
       slew 500 ps on one register, 12 slew pins, 5 antenna nets. The
       flow's own final report had read -0.434 ns and -0.417 ns, and
       +0.083 ns and -0.061 ns on the routed database before the repair.
     - the final stage destroyed every wire and routed the design again,
       clock trees included
     - the repair's changes are routed incrementally, and an overflowing
       incremental route falls back to a full route that keeps the clock
       nets' wires
   * - 6362db1
     - the flow's final report of top-route-2 read +0.064 ns of slow
       setup where the sign-off read -0.498 ns on the same database
       (u_bcast/_1111_ drove 0.301 pF in the flow, 0.337 pF in the
       sign-off)
     - the sign-off extracts the slow corner with 1.12 times the nominal
       capacitance and the fast corner with 0.88 times (C_UNIT of its
       SPEFs), and times with the flow platform's standard-cell Liberty
       (revision 0.1.3), where the flow read one nominal SPEF at every
       corner with the kit's (0.1.4)
     - every corner's estimate and every reading of an extracted SPEF
       take the sign-off's factor, and the flow reads the platform's
       standard-cell views. A fresh session then read -0.498 ns on
       top-route-2's database, the sign-off's figure.
   * - a7862fa
     - partition placement, RSZ-0169, an SRAM output's max_capacitance
       read as 0 pF
     - the platform's SRAM views state it in farads under a pF unit
     - the SRAMs keep the kit's views, which equal the sign-off's copies
   * - f530689
     - partition final stage, RSZ-3009 in the hold repair on
       u_peak/parity_error
     - the output port buffers had been marked dont_touch, and that
       register's only load was one of them
     - port buffers are kept by -skip_buffer_removal on every setup
       repair at both levels instead
   * - a959b8a
     - partition final database, recovery -0.310 ns at slow behind a
       buf_1 on 0.176 pF in the reset tree
     - the final repairs timed every new net by wire-load models
       (EST-0027), because no estimate had been made before the route's
       SPEF was read
     - both final stages estimate placement parasitics before reading
       the SPEF, and a setup repair follows the second electrical repair
   * - 6726d58
     - partition final database, hold -0.050 ns at fast on a frame store
       A_DIN, behind a slew buffer of the second electrical repair
     - hold had been repaired before the last two repairs
     - hold is repaired last
   * - 2c7d4a3
     - partition sign-off OPEN with setup +0.429 ns and hold -0.0152 ns
       at fast (u_peak bank B A_DIN[33]), as the flow read. The top
       global route overflowed by one Metal5 gcell in the southeast
       (FLW-0061).
     - a hold margin of 0.1 ns lost 0.115 ns to routing, and the top's
       Metal5 reserve overflowed as in the first trial
     - last hold repair at 0.15 ns, and an overflowing top global route
       is routed again with half the reserve
   * - trial on 6362db1's routed top
     - incremental final route overflowed by 59 gcells, and the
       fallback full route kept the clock wires and routed with 0
       violations. Final slow setup +0.030 ns, fast hold -0.084 ns, and
       4 nets over the antenna ratio after one round of antenna repair.
     - rerouted nets and the antenna buffers' own inputs break the rule
       again
     - up to three rounds of antenna repair in the top's final stage
   * - c157fd3
     - top final stage, where the incremental route of the repair
       overflowed by 206 gcells, the fallback route kept the clock
       wires, and the antenna repair stopped on EST-0104 (inconsistent
       parasitics state) at its first buffer
     - the placement estimate that the repair now makes. A short session
       on the routed top reproduced the stop with the estimate, with or
       without a later global-routing or placement estimate, and passed
       without it
     - the final stage runs in two sessions, the repair and its route
       first, then antennas, fill, views and extraction

2 Partition, part-route-4
=========================

The partition of commit 7030546 (unchanged since, up to the last
commit) was built from synthesis to GDS in the clean clone. The flow's
own figures are below (slow setup, and hold at slow and fast, with 5%
OCV, the specification's uncertainty and the sign-off's capacitance
factors).

.. list-table:: Stage figures
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow / fast (ns)
     - Other
   * - placement (ideal clock)
     - +0.003
     - 
     - 
   * - clock tree
     - +0.026 (recovery +0.087)
     - +0.142 / +0.050
     - 
   * - global route (estimate with capacitance raised 1.85 times)
     - -3.236
     - -0.148 / -0.293
     - 0 overflow
   * - detailed route, extracted
     - +1.002 (recovery), +1.035
     - -0.134 / -0.074
     - 0 router violations
   * - final, extracted
     - +0.153 (recovery), +0.984
     - +0.046 / +0.015
     - 1,217 nets rerouted, 13 reset pins padded for removal, 3 output
       buffers, 0 antenna violations, 55% of the core

``signoff run signoff/vsa_part.toml --record`` (whole) ended in SIGNOFF
FAIL with one item, because the pending row of the partition's slack
had nothing left under it. The row was removed and the figures
committed, and the next whole run, ``signoff run
signoff/vsa_part.toml``, ended in **SIGNOFF PASS vsa_part: 28 passed**
(not applicable: lock, frozen, rebuilt, levels, goals, faults). Its
figures are below.

=============================  ======================================
Figure                         part-route-4
=============================  ======================================
Setup, slow                    +0.175 ns
Hold, fast                     +0.0146 ns
Recovery and removal           met
Timed endpoints                12,284
Placed cells                   16,216
Cell area                      291,023 um2, utilisation 55.0%
DRC, LVS                       0 violations, clean
Antenna nets                   0
Electrical violations          0
Power                          23.49 mW (typical, workload run)
IR drop                        0.045% (0.54 mV)
Clock latency, skew            1.930 ns, 0.422 ns
Port skew                      0.227 ns
Clock-pin slew                 59.7 ps
Wire                           1.44 m
Mutants (control)              28 of 30 (18 of 20)
Lines, branches                98.0%, 97.3%
=============================  ======================================

3 Top, top-route-3
==================

The top of commit 809a967 (unchanged since, up to the last commit) was
built on part-route-4's views in the same clone, with placement and the
tree stage at commit c782e5d, global route onward at the commits named
in section 1, and the last stage at 809a967. Each stage's inputs are
those of the last commit, as the content stamps show. The flow's own
figures are below.

.. list-table:: Stage figures (slow setup with 5% OCV and 0.25 ns of
   uncertainty and the sign-off's capacitance factors, and hold at slow
   and fast)
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow / fast (ns)
     - Other
   * - placement (ideal clock)
     - -0.214
     - 
     - 237 port buffers
   * - clock tree
     - -0.227
     - +0.159 / +0.051
     - 
   * - global route (estimate with capacitance raised 1.85 times)
     - -0.613
     - -0.516 / -0.709
     - 0 overflow placed and after the repair
   * - detailed route, extracted
     - +0.733
     - -0.113 / -0.199
     - 0 router violations, 3,655 decap cells
   * - final, extracted
     - +0.648
     - +0.222 / +0.043
     - 1,297 nets changed by the repair, whose incremental route
       overflowed by 206 gcells, so the signal nets were routed again
       with the clock wires kept. 1 antenna buffer, 0 antenna nets, 0
       router violations.

4 Sign-off of the top
=====================

``signoff run signoff/vsa_top.toml --record`` (whole, both modes, every
corner) ended in SIGNOFF FAIL with 25 checks passed. Three of its
failures were pending rows with nothing left under them (the top's
antenna, slack and levels rows), which were removed. The one miss is
below::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_encoder/upper_bound[9]$_DFF_PN0_/D 2.731 ns (at most 2.507), u_encoder/_2773_/Y 2.727 ns (at most 2.507)

and the same in shift mode. It stands in signoff/pending
(vsa_top:electrical). The final stage's repair ran on the route stage's
wires, and the signal nets were routed again after it (section 3), so
nothing repaired the slew of the new wires.

The run's figures are below. It wrote the top's figures to
runs/signoff.csv. A whole run without --record followed on the updated
pending list (section 6).

=============================  ======================================
Figure                         top-route-3
=============================  ======================================
Setup, slow                    +0.423 ns
Hold, fast                     +0.0434 ns
Recovery and removal           met
Timed endpoints                18,560
DRC, LVS                       0 violations, clean
Antenna nets                   0
Port buffers                   every port buffered
Cells                          51,754 over both levels, 19,832 placed
                               in the top, 3,920 registers
Row utilization                64.3% of the top's rows
Power                          119.0 mW
IR drop                        0.072% (0.87 mV)
Clock latency, skew            3.118 ns, 0.634 ns
Port skew                      0.208 ns
Clock-pin slew                 71.7 ps
Wire                           2.39 m
Mutants (control)              100% (90%)
Lines, branches                98.8%, 98.2%
=============================  ======================================

5 Own checks (flat-timing-2)
============================

The project's own checks ran in the clean clone on the final databases
and the sign-off's extracted parasitics of both levels (``make
check-utilization check-tm2 check-scan-shift flat-timing port-slack
check-clock-tree``). Their results are below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func
     - PASS with setup +0.717 ns at slow and hold +0.015 ns at fast.
       Every loaded driver is annotated (the four partly annotated
       drivers of flat-timing-1, u_peak\/port_buffer_011403/X in each
       placement, a name with an escaped divider, have no counterpart in
       part-route-4).
   * - flat timing, shift
     - PASS with setup +5.448 ns at slow and hold +0.015 ns at fast
   * - port slack, four placements
     - 800 partition pins, 788 with paths (784 in shift), no negative
       slack in either mode at either corner
   * - port clocks
     - FAIL at slow, where 189 of 1,544 register-to-register port paths
       (183 of 1,536 in shift) have their registers more than 0.3 ns
       apart, at most 0.566 ns (u_part1). PASS at fast.
   * - clock tree, partition
     - registers 1.735 to 2.157 ns at slow (skew 0.422 ns), frame store
       SRAMs 0.322 and 0.472 ns ahead, bank A and B 0.284 ns ahead (FAIL
       against 0.3 to 0.5)
   * - clock tree, top
     - registers 2.896 to 3.530 ns at slow (skew 0.634 ns), ring SRAMs
       0.363, 0.228, 0.098 and -0.140 ns ahead (three FAIL against 0.3
       to 0.5), and the partitions' registers 0.464 to 0.600 ns before
       the top's mean (0.189 to 0.226 ns at fast)
   * - utilization
     - FAIL, partition 55.00% of its core against 53% (52.5 to 53.5%
       accepted)
   * - channels
     - PASS, 39.84 um between the partitions of each pair
   * - TopMetal2 spacing
     - PASS, 64 shapes, closest 90.00 um apart
   * - scan shift
     - PASS, 2 partition chains and 12 top chains shift with 0 wrong
       bits

The worst port slack of each instance is below (func, setup at slow
and hold at fast).

==========  ==========  =========
Instance    Setup (ns)  Hold (ns)
==========  ==========  =========
u_part0     +2.154      +0.393
u_part1     +2.053      +0.401
u_part2     +2.147      +0.432
u_part3     +2.016      +0.393
==========  ==========  =========

6 Verdicts and what is open
===========================

With the updated pending list, ``signoff run signoff/vsa_top.toml``
(whole, without --record) ended in **SIGNOFF OPEN vsa_top: 29 passed;
open: electrical** (not applicable: lock, frozen, rebuilt, faults). The
partition's whole run ended in SIGNOFF PASS (section 2). ``.ci/run``
passed from a clean clone of commit 9aac1ee with an empty HOME (ci: 4
passed, 0 failed), after the floorplan check was mended. In the clean
checkout's placement the last flop of chain 1 drives its own output
port and, through a buffer, scan_out[1], and the check had read only
the first port it met.

These items stay open, each in signoff/pending with its figure:

- the top's 4 slew pins (section 4)
- port clocks at slow and the SRAM clock leads (section 5)
- partition utilization 55.0% against 53%
- the single rebudget
- two control mutants that survive
