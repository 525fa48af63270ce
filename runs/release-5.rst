.. ----------------------------------------------------------------------
.. release-5.rst: release 1.3 rebuilt, the top signed off
.. ----------------------------------------------------------------------

=======================
Release 1.3 (release-5)
=======================

Release 1.3 was first built as run release-4 (commit 76a2dd6), which
rebuilt the same from its commit but was not signed off. Its top missed
setup at slow by 0.039 ns on the hready input, and the project's flat
timing and port_clocks checks missed at slow. This record gives the
cause of each miss, the changes to the top's tree and final stages, and
the second build of release 1.3 (run release-5). The RTL, the budgets
and the partition's release (run part-route-6) are unchanged.

1 Causes of the misses in run release-4
=======================================

1.1 The port reference register
-------------------------------

The top's SDCs count every port budget from the register whose clock
arrives nearest the registers' mean (``at_mean_arrival``). The register
is picked when the file is read. The sign-off reads its extraction
first, and the final stage read the constraints before it. On the same
final database the hready path therefore began from two different
registers:

.. code-block:: text

   flow, final stage      3.321   3.321   clock network delay (propagated)
                          4.700   8.021 ^ input external delay
                                  0.118   slack (MET)
   sign-off               3.4778 ^ u_drain/skid_data[25]$_DFFE_PN0P_/CLK
                          4.7000  8.1778 ^ input external delay
                                  -0.0388 slack (VIOLATED)

The flow's reference register was clocked 0.157 ns before the
sign-off's, which is the whole difference between the two slacks. The
same early reference made the hready input look short of hold at fast,
so the hold repair put a 0.70 ns delay cell on it (hold12938,
sg13g2_dlygate4sd3_1). Release-4's record put the miss down to the
trunk's path round the ring column, which was wrong.

1.2 The partitions' registers against the view
----------------------------------------------

port_clocks compares the clock arrivals of the two registers on each
port path in flat timing. The final stage predicts the partition's
side from its clk pin arrival and the view's mean register arrival
(1.724 ns at slow). The view is written with an ideal clk source,
whereas a tap at the top drives the pin with slew that slows the
partition's root buffer (clkbuf_0_clk/A read 0.270 ns of slew flat).
On run release-4's sign-off parasitics the registers' mean read:

==========  ================  ===========  ===========  ==========
Placement   clk slew at pin   View-based   Flat         Difference
==========  ================  ===========  ===========  ==========
u_part0     0.174 ns          3.349 ns     3.385 ns     +0.036 ns
u_part1     0.099 ns          3.382 ns     3.401 ns     +0.019 ns
u_part2     0.173 ns          3.319 ns     3.355 ns     +0.036 ns
u_part3     0.099 ns          3.396 ns     3.416 ns     +0.020 ns
==========  ================  ===========  ===========  ==========

The difference is 0.21 times the pin's slew. Without it the stage read
u_part3's widest pair at +0.279 ns, inside its 0.29 ns guard, where
flat timing put st_ready at 0.313 ns. With the difference added, the
stage's pairs and flat timing's still differ by up to 0.014 ns, from
the two extractions of the top.

1.3 Clock buffers without a load
--------------------------------

The tree stage moves each clock gate more than 0.08 ns off its group's
mean to another tree net. Where the gate was the only load of its net,
the buffer that drove it was left driving nothing, the extraction gave
that net no entry, and flat timing's annotation failed on
clk_far_buffer_22 and u_ahb/delaybuf_4_clk_spine.

2 Changes
=========

* The final stage reads the constraints after the extraction in each of
  its sessions (flow/top/final.tcl), as the sign-off does.
* A partition's predicted register mean is the pin arrival plus the
  view's mean plus 0.21 times the pin's slew at slow
  (``partition_arrival`` in flow/top/taps.tcl). The rounds of aiming on
  the routed wires keep port pairs 20 ps inside the 300 ps, against
  10 ps before (specification, section 4.3).
* The final stage runs a third session between repair and close, an
  ECO on the routed database. It extracts the database that the rounds
  of aiming leave, reads the constraints on that extraction, and then
  gives any delay cell through which setup has under 0.1 ns at slow the
  fastest delay cell that keeps 0.05 ns of hold through it, and pads
  each endpoint under 0.01 ns of hold (with 0.5 ns of setup or more)
  with a delay cell sized for 0.05 ns. The changed nets are routed
  incrementally. The rounds move taps after the hold repair has sized
  its cells, so the hold of the ring SRAMs' data inputs and the setup
  behind a delay cell can move after it.
* The hold repair of the repair session keeps 0.05 ns of setup.
* The tree stage removes every clock buffer that its gate moves leave
  without a load, and any buffer ahead of it that is then idle
  (flow/top/cts.tcl).

An insertion in the ECO session first stopped on EST-0104, both after a
master swap on an extracted net and with the placement estimate made
before ``global_route -start_incremental``. The session undoes its
trial swaps and reads the extraction again, and makes the placement
estimate after the incremental route has started.

3 Trials
========

Trial f2 ran the final stage alone on run release-4's routed database
with the first two changes. The hold repair still put its delay cell on
hready, and after the rounds the path had 0.035 ns of setup. A faster
delay cell (sg13g2_dlygate4sd1_1) gave it 0.437 ns and kept 0.154 ns of
hold, which led to the ECO session.

Trial f1 built the top from run release-4's placement with every change
(THREADS=8), and was signed off and checked like a release. Its repair
session ran an earlier form of the stage, which tried the delay cells
inside that session and changed none, and its ECO and close sessions
were then run by hand with the stage as released. The ECO session
found:

.. code-block:: text

   Slack after the rounds of aiming, extracted
   slow  setup wns 0.008 tns 0.000   hold wns -0.001 tns -0.001
   fast  setup wns 2.158 tns 0.000   hold wns -0.004 tns -0.020
   hold12987 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, setup 0.011 to 0.414 ns, hold 0.147 ns
   hold13193 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, setup 0.008 to 0.416 ns, hold 0.332 ns
   u_ring/g_slot[1].u_sram.u_macro/A_DIN[43] hold -0.004 ns, setup 7.651 ns, sg13g2_dlygate4sd1_1 added
   delay cells changed: 2, added: 35

The sign-off then read setup +0.413 ns at slow and hold +0.0096 ns at
fast, within 1 ps of the stage's own figures, and every own check
passed (flat timing in both modes at both corners, port_clocks with the
widest pair 0.277 ns, u_part1's st_ready). It failed only the pending
row of the setup miss, under which nothing failed any more, and the
record of run release-4.

4 The release run
=================

``make signoff THREADS=8`` ran at commit 4d29c75 in a fresh clone whose
build folder was empty, in one go (119 minutes). The partition's final
DEF equals part-route-6's byte for byte (MD5 83b74f99). The top's
sign-off in that run failed only its record, which still held run
release-4's setup of -0.039 ns, and the make exited 2 for that reason:

.. code-block:: text

   ok    partition inputs match the release, digest a813c812e5317e50be6dde923807d268
   SIGNOFF PASS vsa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.41301, recorded as -0.038781 (within 0.17)
   SIGNOFF FAIL vsa_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
   own checks: 7 passed

The top's record was then renewed on this build (``signoff run
--record``), and both levels were run under the release bars, each with
its own folder:

.. code-block:: text

   signoff run signoff/vsa_top.toml --record --out build/record/vsa_top
   SIGNOFF PASS vsa_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   signoff run signoff/vsa_part.toml --release --out build/release/vsa_part
   SIGNOFF PASS vsa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/vsa_top.toml --release --out build/release/vsa_top
   SIGNOFF PASS vsa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

With the renewed record committed (5efc254, which changes no build
input), ``make signoff THREADS=8`` ran again in the same clone and build
folder (38 minutes). No stage of either level ran again: the
partition's views and port-register table were written anew from the
new sign-off extraction, with the same content, so the top's stamps
held and its final DEF stayed as it was (MD5 254cf2d4). Both levels
then sign off:

.. code-block:: text

   SIGNOFF PASS vsa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS vsa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   own checks: 7 passed

A second build of the top from the same commit (``make
signoff-top-build THREADS=8`` in another clone, on a copy of this
partition build, 47 minutes) and trial f1 gave the same final DEF:

.. code-block:: text

   254cf2d47db7806fbca5d50b1061e8c2  release-5       build/vsa_top/7_final.def
   254cf2d47db7806fbca5d50b1061e8c2  second build    build/vsa_top/7_final.def
   254cf2d47db7806fbca5d50b1061e8c2  trial f1        build/vsa_top/7_final.def

The placed, tree and global-route databases of the three builds are
equal too (MD5 666336b6, 975bf84a and cd5bb20b).

The project's own checks on this build:

==========================  ========  ===========================================
Check                       Result    Figure
==========================  ========  ===========================================
scan shift                  pass      2 partition and 12 top chains
utilization and channels    pass      53.13%, 39.84 um
TopMetal2 spacing           pass      no violation
clock trees, both levels    pass      ring SRAMs 0.414 to 0.420 ns ahead at slow
clock-path slew             pass      0.187 ns slow, 0.128 typ, 0.100 fast
flat timing, func           pass      setup +0.380 ns slow, hold +0.010 ns fast
flat timing, shift          pass      setup +5.266 ns slow, hold +0.010 ns fast
port slack, four runs       pass      800 pins, none negative
port_clocks, slow and fast  pass      none of 1,540 (func) and 1,536 (shift) over
==========================  ========  ===========================================

Each placement's widest register pair across its ports, partition
register less top register, stands as follows in flat timing (func):

==========  =========================  ========  =========================  ========
Placement   Slow                       Margin    Fast                       Margin
==========  =========================  ========  =========================  ========
u_part0     -0.195 to +0.210 ns        90 ps     -0.006 to +0.213 ns        87 ps
u_part1     -0.126 to +0.277 ns        23 ps     +0.056 to +0.246 ns        54 ps
u_part2     -0.222 to +0.189 ns        78 ps     -0.028 to +0.152 ns        148 ps
u_part3     -0.228 to +0.226 ns        72 ps     +0.030 to +0.230 ns        70 ps
==========  =========================  ========  =========================  ========

``make handoff`` then wrote 44 files from this build, and its view check
passed.

A clean ``make signoff THREADS=8`` at commit e7a4f52, made as a new user
would make it on another machine of the same kind (a fresh clone and an
empty build folder), gave the same release in 238 minutes and exited 0:

.. code-block:: text

   83b74f99...  partition final DEF, as part-route-6
   254cf2d4...  top final DEF, as above
   SIGNOFF PASS vsa_part: 30 passed (the lock included)
   SIGNOFF PASS vsa_top: 31 passed (the lock included)
   top setup +0.413 ns at slow, hold +0.0096 ns at fast
   own checks: 7 passed

The strict antenna deck of 'signoff help closing' was run on the top's
GDS of this build (10 minutes). It flags 16 gate shapes, at
cumulative ratios of 201.25 to 261.67 against 200. Two gates lie over the 220
that may stand, both inside the partitions near their port edge, on
nets that the top's wires join through the partition pins: 261.67 on
Metal4 at (1887.98, 1396.67) in u_part1 and 221.12 at (1796.78,
1756.69) in u_part3. The kit's deck, which the sign-off runs, passes
them. Release 1.2's top GDS had 14 such gates at 201.25 to 204.25.

5 Before and after
==================

The figures below are from the sign-off and own checks of each run.
Power is at typical with the bench's activity.

================================================  ====================  ====================  ====================
Figure                                            Release-3             Release-4             Release-5
================================================  ====================  ====================  ====================
Top setup / hold at sign-off                      +0.875 / +0.011 ns    -0.039 / +0.012 ns    +0.413 / +0.0096 ns
Flat timing setup, func slow                      +0.868 ns             -0.097 ns             +0.380 ns
Widest port register pair at slow, flat           0.267 ns              0.313 ns              0.277 ns
Top register skew, slow / fast                    0.902 / 0.524 ns      0.800 / 0.309 ns      0.878 / 0.356 ns
Worst clock-path slew, slow / typ / fast          0.573 / 0.481 /       0.201 / 0.147 /       0.187 / 0.128 /
                                                  0.413 ns              0.116 ns              0.100 ns
Delay cells of the top                            683                   498                   542
Top's own cells and cell area                     19,587, 443,844 um2   19,391, 429,906 um2   19,463, 430,401 um2
Clock network, registers, combinational power     11.75, 9.35, 1.56 mW  9.99, 9.34, 1.54 mW   9.83, 9.34, 1.53 mW
SRAMs, partitions, total power                    2.80, 89.97,          2.80, 89.97,          2.80, 89.97,
                                                  115.44 mW             113.64 mW             113.47 mW
Final stage overflow, nets rerouted round it      5 gcells, 12,687      0, none               0, none
================================================  ====================  ====================  ====================

The top's cells by the step that made them (scripts/area_by_kind.tcl)
in release-5's final database are given below. The ECO session's 35
delay cells and the late hold ECO's three count as hold_eco.

.. code-block:: text

   kind                 cells    area um2  % core
   synthesis            12558    327047.4    3.14
   clock_tree            1429     39397.9    0.38
   port_buffer            237      3440.1    0.03
   electrical            3054     39862.4    0.38
   setup                  145      2890.3    0.03
   hold_cts               334      5454.1    0.05
   hold_final_repair      170      2772.4    0.03
   hold_eco                38       557.0    0.01
   antenna               1043      5677.3    0.05
   tie                    455      3302.2    0.03
   total                19463    430401.1    4.13

The top's own cell area and its clock network's power stay below
release-3's. Against release-4 the cell area grew by 495 um2, mostly by
the ECO session's delay cells.

6 Pictures and repeated code
============================

The README's floorplan and runs/vsa_top_route.png and
runs/vsa_part_route.png are drawn from this run's grid and final
databases by scripts/layout_png.py. The top's grid database equals
release-4's (MD5 2ad5e9e5), so the floorplan changes only in its title.

``duplicates --change --base 1789cb4`` finds one repeat that this
release added: the ECO session opens with the same five commands as the
repair session (placement estimate, extraction, constraints and slack
line, flow/top/final.tcl). They stay as plain flow commands, since each
session reads its own extraction.

7 Open items
============

* Mutant survivors as before (partition 29 of 30, top control 18 of 20).
* The top's register skew rose from 0.800 to 0.878 ns at slow against
  run release-4, since the tree stage now removes three idle clock
  buffers (clk_far_buffer_22, u_ahb/delaybuf_4_clk_spine and
  clk_slew_1512056) and the tree below them came out otherwise.
* A partition's tap is still corrected by a whole buf_8 stage at most
  once a round. The widest register pair stands 23 ps inside the 300 ps.
* The ECO session pads 35 ring SRAM data inputs that the rounds of
  aiming leave short of hold.
* The tree stage moves some clock gates again after placement (up to
  62.7 um, within the rule), and the floorplan check judges only the
  placed database.
* The partitions' clkbuf_0_clk/A at 0.271 ns at slow, over the top's
  clock-path limit, for the partition's next release.
* Two partition input gates over the strict antenna deck's 220 (261.67
  and 221.12), on nets that the top joins through u_part1's and
  u_part3's pins. Why the top's diodes beside the partition inputs do
  not bring them under the limit was not analysed.
