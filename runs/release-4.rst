.. ----------------------------------------------------------------------
.. release-4.rst: release 1.3, a top that rebuilds the same
.. ----------------------------------------------------------------------

=======================
Release 1.3 (release-4)
=======================

Release 1.3 builds the top again on the partition's second release (run
part-route-6), under the same budgets. Release 1.2's top had not
rebuilt from a clean checkout. This record gives the cause, the changes
to the top's clock and final stage, and the release run.

1 The rebuild of release 1.2
============================

``make signoff THREADS=8`` at commit 13b11f7, whose build inputs are
those of 692f0e3 (release 1.2, run release-3), was run in a fresh clone
with an empty build folder on another machine of the same kind. It ran
131 minutes and exited 2. The partition repeated run release-3 exactly,
and the top did not:

.. code-block:: text

   SIGNOFF FAIL vsa_top (not signed off): 29 passed; failed: clocks, record
     fail port_skew/func/slow_1p08V_125C/clk: 0.5665 ns (at most 0.5), 2 of 210 port registers over
     fail port_skew/func/typ_1p20V_25C/clk: 0.51843 ns (at most 0.5)
     fail setup_slack_ns: 0.16705, recorded as 0.74622 (within 0.17)
   own clock check, top, slow:
     FAIL  clk SRAM u_ring/g_slot[0..2] 0.557 to 0.562 ns ahead (0.30 to 0.50)
     note  clk slew             worst 1.048 ns at clk_trunk_6/A

Flat timing, port slack in four placements, port_clocks, scan shift,
utilization, channels and TopMetal2 spacing passed in that build.

1.1 Where two builds part
-------------------------

The top was built twice here from 13b11f7 at THREADS=8, side by side
(builds d1 and d2), from the same synthesized netlist (MD5 66421d66 in
both and in release-3). Every stage's output was compared by content,
the database through a DEF written from it and the stage's report. The
floorplan databases already differed in 419 bytes, while their DEFs
were equal. The placed DEFs differed in 374 lines, all in the fences'
member lists and positions and in one scan net that follows them:

.. code-block:: text

   fence             lines that differ
   station_s1        21
   station_u_part0   35
   station_u_part1   27
   station_u_part3   40
   <  u_bcast/bc_s1_data_q\[13\]$_DFF_P_ ... PLACED ( 1912320 1576260 ) N  + REGION station_s1
   >  u_bcast/bc_s1_data_q\[13\]$_DFF_P_ ... PLACED ( 1912320 1580040 ) FS + REGION station_s1

The fence script (flow/top/regions.tcl) made each fence's member list
with ``lsort -unique`` on OpenDB handles. A handle is a SWIG string of
the object's address, so the list came out in an order that depends on
where the allocator put each instance, which differs from run to run.
The regions kept that order, and the legalizer placed a fence's
registers in it. The floorplan script sorted the partitions the same
way, and the tree stage the rst_n nets. All three now sort by name
(commit 9a75f6b).

After the change two builds from scratch (d3 and d4) gave floorplan,
grid and placed databases equal byte for byte. The later stages were
then run twice from one placed database (d1 and d2 again): the tree,
global route, route and final databases came out equal byte for byte,
and the final DEFs too (MD5 7116326a). The two route SPEFs differ in
their ``*DATE`` line alone. The route stages ran at 8 threads with a
third route beside them (load average 21), so the detailed router
repeats under load at a fixed thread count. No tool step needed a
thread count of its own. The extraction that the final stage runs in a
session of its own had no ``-threads`` and now has ``-threads 1``.

1.2 Why a different placement missed the plan
---------------------------------------------

Build d1 carried 13b11f7's flow on a placement of its own, as the other
machine had. Its route stage's extraction read the registers from 2.870
to 4.350 ns at slow (mean 3.376 ns), against 2.511 to 3.413 ns in
release-3. The latest registers, station S1's, hang behind the trunk:

.. code-block:: text

   Fanout  Cap    Slew   Delay  Time
        2  0.698  0.090  0.219  1.114 ^ clk_trunk_5/X (sg13g2_buf_16)
        3  0.540  0.135  1.042  2.156 ^ clk_trunk_6/X (sg13g2_buf_16)
        2  0.432  0.122  0.624 11.074 ^ clk_root_southeast_2/X (sg13g2_buf_16)

The net from clk_trunk_5 (2,017, 1,572) to clk_trunk_6 (2,019, 1,194)
was routed east along Metal5 at y = 1,574 to x = 3,020, down Metal4 to
y = 799, west on Metal3 and up again: about 3.5 mm of wire for 380 um
between its pins. The strip between u_part1 and the ring SRAMs, where
the trunk ran, carries the ring's data to the spine and had no room
left. d1's final database read 1.150 ns of slew at clk_trunk_6/A, as
the other machine's read 1.048 ns. The final stage's re-aim predicts a
moved tap from the arrival at its new net and the delay that the tap
had on its old one. Behind a trunk whose slew is 1 ns the tap's delay
changes with the net that it moves to, which is how a prediction within
0.006 ns could land 0.15 ns off. In two trials of the new flow on
another placement (e5, e6) the same trunk nets read 0.43 to 0.53 pF,
with clock nets above the leaves restricted to Metal4 to TopMetal1 in
e6, so the layers alone do not keep the trunk out of the strip.

The trunk now comes down 40 um east of the column (flow/top/cts.tcl),
where the router had taken it on its detours. On trial e7's global
route no trunk pin read more than 0.183 ns of slew at slow.

2 A clock plan that holds on any route
======================================

The final stage aims the taps once on the route stage's extraction, as
before, and then extracts the routed top in a session of its own and
measures the plan on that extraction (``clock_plan_faults`` in
flow/top/taps.tcl): every ring SRAM 0.31 to 0.49 ns ahead of the
registers' mean, every partition's register pairs across its ports
within 0.29 ns of each other, and no clock pin over 0.22 ns of slew,
all at slow and 10 ps inside the bounds that the own clock check,
port_clocks and the SDC hold. A round that finds a fault moves taps
outside the incremental route, then repairs slew and adds stages inside
it, and routes. After three rounds the round nearest the bounds goes
on, and the close phase checks the plan again on its own extraction
without the guard (FLW-74), so no tree outside the plan reaches the
sign-off.

A partition's clk pin loads the net that its tap hangs from. Moving its
tap off a group root's pad net sped that group up, and the registers'
mean moved 0.1 ns the other way (3.365 to 3.267 ns in trial e8), which
the move's prediction leaves out. The first aim therefore corrects half
of a partition's error, each round adds one stage at most, and a tap
under half a stage off its aim takes the drive (buf_2 to buf_16) that
brings it nearest. In the release the first round was enough:

.. code-block:: text

   ==== Clock plan on the routed wires, round 0 ====
   registers' mean 3.359 ns
   u_part0                  273 register pairs -0.296 to +0.205 ns
   u_part3                  273 register pairs -0.315 to +0.103 ns
   u_part3                                  -0.106 ns from its aim, stages added: 1
   u_part0                                  -0.047 ns from its aim, tap now sg13g2_buf_8, +0.006
   ==== Clock plan on the routed wires, round 1 ====
   registers' mean 3.312 ns
   u_part0                  273 register pairs -0.252 to +0.250 ns
   u_part1                  273 register pairs -0.137 to +0.266 ns
   u_part2                  273 register pairs -0.282 to +0.203 ns
   u_part3                  273 register pairs -0.139 to +0.279 ns
   u_ring/g_slot\[0..3\]    0.383, 0.384, 0.316, 0.378 ns ahead
   worst clock slew 0.201 ns at clk_pad_1812081/A
   faults: none

Four faults of the rounds were found in trials and mended before the
release:

* A move reconnected the tap and left the stages that the first aim had
  put ahead of it driving nothing, and the detailed router stopped on
  their net (``DRT-0222 Pin clk_tap_reaim_5_012795/X is not visited by
  any guide``, trials e5 and e7). A move now carries those stages.
* A stage inserted on a net that the extraction annotated stopped the
  stage with EST-0104 (trial e7). Stages now go in on the placement
  estimate, and a stopped edit is reported and measured in the next
  round.
* remove_buffers after a route in the same session crashed the router
  (signal 11, trial e8). The rounds remove no stage.
* With whole corrections the rounds swung u_part3 from -0.32 to
  +0.36 ns (trial e8), and with halved ones they left u_part2 0.05 ns
  off its aim with no stage or move to make (trial e9), hence the
  rules above.

3 Clock gates with their registers
==================================

Placement now ends by moving each of the top's 37 clock gates to the
legal site nearest its sinks' centroid, inside their bounding box and
in their fence where they share one (flow/top/clock_gates.tcl). The
rule and its bound, the depth of the deepest station fence (64.26 um,
station S1), are given in the specification, section 4.4. The top's
floorplan check holds every gate to it on the placed database, and CI
runs it twice: as built, where it passes, and with u_bcast/u_s1_gate
moved 500 um west in the session, where it must fail
(``check-top-bad``):

.. code-block:: text

   MISS clock gate u_bcast/u_s1_gate.u_cell lies 502.042 um from its sinks' centroid, over 64.260 um

The check fails on release-3's own placement too (52 misses, u_s1_gate
706.6 um away). The distance from each gate to its sinks' centroid is
given below in um, as made by scripts/gate_distances.tcl, for release-3
(r3) and this release (r4), after placement and in the final database.
The tree stage moves some gates again (up to 62.7 um in both releases),
within the rule's bound.

===============================  =====  ========  ========  ========  ========
Clock gate                       Sinks  r3 place  r3 final  r4 place  r4 final
===============================  =====  ========  ========  ========  ========
u_ahb/g_pair[0].u_gate              25     298.6      22.2       2.0      21.5
u_ahb/g_pair[1].u_gate              25     186.9      30.9       3.6      21.0
u_bcast/g_part[0].u_s2_gate         73     604.1      38.9      11.5      11.5
u_bcast/g_part[1].u_s2_gate         73      70.3      24.3       3.9       3.9
u_bcast/g_part[2].u_s2_gate         73     609.2      24.0       0.6       0.6
u_bcast/g_part[3].u_s2_gate         73      91.7      26.3       1.3       1.3
u_bcast/u_s1_gate                   73     706.6      50.0       3.5      14.0
u_drain/g_entry[0].u_gate           65     577.2       9.2       7.4      13.8
u_drain/g_entry[1].u_gate           65     575.5      15.5       9.3      19.0
u_drain/g_entry[2].u_gate           65     580.8      12.5       4.8      23.5
u_drain/g_entry[3].u_gate           65     599.6      11.1      13.0      16.7
u_drain/g_entry[4].u_gate           65     600.1      11.9      20.1      18.5
u_drain/g_entry[5].u_gate           65     602.1      28.6       6.2      26.6
u_drain/g_entry[6].u_gate           65     602.3      16.6       0.8      19.3
u_drain/g_entry[7].u_gate           65     611.7      31.0       1.8      31.0
u_drain/g_entry[8].u_gate           65     632.0      44.4       5.6      51.6
u_drain/g_entry[9].u_gate           65     626.9      36.2       0.4      51.1
u_drain/g_entry[10].u_gate          65     627.7      62.7       4.2      62.7
u_drain/g_entry[11].u_gate          65     622.6      40.1       1.4      57.8
u_drain/g_entry[12].u_gate          65     619.2      43.3       3.0      43.3
u_drain/g_entry[13].u_gate          65     622.0      49.4       8.4      44.3
u_intake/g_entry[0].u_gate          65     178.1      57.4       3.7      57.4
u_intake/g_entry[1].u_gate          65     171.8      50.9       5.9      50.9
u_intake/g_entry[2].u_gate          65     178.6      18.0       4.0      18.0
u_intake/g_entry[3].u_gate          65     176.6      11.0       1.1      11.0
u_intake/g_entry[4].u_gate          65     173.4      49.1       5.4      49.0
u_intake/g_entry[5].u_gate          65     170.8      35.0       0.5      35.0
u_intake/g_entry[6].u_gate          65     178.8      20.4       8.7      20.4
u_intake/g_entry[7].u_gate          65     204.3      12.4       8.5      12.4
u_ring/g_slot[0].u_capture_gate     64      67.0      14.6       5.4      14.6
u_ring/g_slot[0].u_din_gate         64      61.4      11.5       2.0      11.5
u_ring/g_slot[1].u_capture_gate     64     219.8      14.0       0.6       9.7
u_ring/g_slot[1].u_din_gate         64       6.0       2.3       0.7       2.3
u_ring/g_slot[2].u_capture_gate     64      68.8      23.2       5.7      23.2
u_ring/g_slot[2].u_din_gate         64      56.9      16.5       0.9      16.5
u_ring/g_slot[3].u_capture_gate     64      37.9      12.1       4.9      12.1
u_ring/g_slot[3].u_din_gate         64      26.1      18.2       3.1      18.2
===============================  =====  ========  ========  ========  ========

A gate is a sink of its group's tree, so its registers arrive later
than the group's other registers by the gate's delay and its own
branch, 0.42 ns for u_part0's cfg\_ station in a trial. The tree stage
now measures each gate's registers against the group's mean and moves
the gate's clock input to the tree net that brings them nearest it. In
the release's tree stage four gates moved (u_bcast/u_s1_gate from
+0.223 to +0.024 ns, g_part[1].u_s2_gate from +0.159 to -0.025 ns).

4 Clock-path slew
=================

Both top SDCs hold every clock path to 0.23 ns
(``set_max_transition -clock_path``). The figure is the sign-off's
150 ps at register clock pins at typical times 1.54, the ratio of the
platform Liberty's slow to typical output transition of sg13g2_buf_8
and sg13g2_buf_16 at loads of 0.19 pF and more (1.54 at every such
table point, 1.24 to 1.57 at lighter loads), rounded down
(specification, section 4.5).

scripts/check_clock_slew.tcl reads the slew at every pin of the top's
clock networks, found by walking the timing graph from each clock
source through buffers, inverters, muxes and clock gates, on the
sign-off's extraction, in both modes at slow, typical and fast, and
fails where a pin is over the SDC's limit or where a CLOCK net's pin or
a register's clock pin was not reached. On release-3's build it fails,
as it should:

.. code-block:: text

   corner  worst     pin                    pins over 0.23 ns (of 5,382)
   slow    0.573 ns  clk_far_buffer_14/A    4
   typ     0.481 ns  clk_far_buffer_14/A    2
   fast    0.413 ns  clk_far_buffer_14/A    1

With a limit of 0.1 ns below the measured worst (``check-clock-slew-bad``)
it fails on any build:

.. code-block:: text

   FAIL  slew                   worst 0.573 ns at clk_far_buffer_14/A (clk), 518 of 5382 pins over 0.100 ns

The four pins of release-3 all sat on detours. clk_far_buffer_14 fed
u_s1_gate's clock from band 2 of the southeast tree across ring slot 1,
and the root of band 2 fed its first buffer in another channel
(0.089 and 0.179 ns on the placement estimate, 0.573 and 0.320 ns
extracted). Over the 517 clock pins above 0.1 ns the extraction read a
median of 1.02 and a ninetieth percentile of 1.33 times the placement
estimate. The tree stage therefore repairs to 0.17 ns on the estimate
(flow/top/clock_slew.tcl): a driver under buf_16 is sized up, and a
buf_16 or gate that still misses gets one buf_16 halfway to its far
loads. The trunk is left to its own design, since a first version that
repaired in rounds put four buffers in series between two trunk
buffers.

The partitions' trees are frozen with their release and carry no such
limit. In release-3's flat run their worst clock pin read 0.270 ns at
slow and 0.195 ns at fast (clkbuf_0_clk/A of each partition), and eight
pins, clkbuf_0_clk/A and clkbuf_regs_0_clk/A in each, were over the
top's 0.23 ns. This stands as a weakness for the partition's next
release.

The release build's check, on the sign-off's extraction, is given
below. func and shift read the same trees.

======  ========  ===================  ==================  =========
Corner  Worst     Pin                  Pins over 0.23 ns   Verdict
======  ========  ===================  ==================  =========
slow    0.201 ns  clk_pad_1812081/A    0 of 5,406          PASS
typ     0.147 ns  clk_pad_1812081/A    0 of 5,406          PASS
fast    0.116 ns  clk_pad_1812081/A    0 of 5,406          PASS
======  ========  ===================  ==================  =========

5 Register skew, delay cells and the final route
================================================

5.1 Register skew
-----------------

The own clock check reads the registers' spread on the sign-off's
extraction. The table below compares release-3 with this release.

===========================  ===========  ===========
Figure                       release-3    release-4
===========================  ===========  ===========
Registers at slow            2.511-3.413  2.911-3.710
Mean at slow                 2.861 ns     3.312 ns
Register skew, slow          0.902 ns     0.800 ns
Register skew, fast          0.524 ns     0.309 ns
fl_clk register skew, slow   0.162 ns     0.217 ns
Ring SRAMs ahead, slow       0.369-0.373  0.316-0.384
Clock-pin slew, typical      81.8 ps      62.7 ps
===========================  ===========  ===========

Release-3's skew was set by the 73 registers of station S1 behind
u_bcast/u_s1_gate, which the placer had left 707 um away and whose
clock came through a far-sink buffer across ring slot 1. With the gate
beside its registers and its clock taken from the net that brings them
to their group's mean, the spread is now set by the groups' balance,
which stops within 0.08 ns, and by the spine's branches. The mean moved
0.45 ns later with the trunk's longer path round the column. fl_clk's
skew rose by 0.055 ns, since its gated intake branches now start at
their gates beside the registers.

5.2 Delay cells
---------------

The README of release 1.2 put about 840 more delay cells than release
1.0 on the paths into the partitions' inputs. A count of the top's
delay cells by the endpoints that they pad (each cell traced forward to
its endpoints) shows none on a partition input, in release 1.0 or 1.2,
and none on a path launched from a partition output. The 840 came from
a trial on part-route-6 (top-route-7, 1,480 delay cells against 634 in
release 1.0 and 683 in release 1.2), whose extra cells sat at the ring
SRAMs' A_DIN pins (644) and on top scan paths (537). The global-route
stage added most of them (1,114): its estimate gives the clock nets the
signal layers' raised capacitance and read a worst hold slack of
-2.036 ns there that no extraction showed. In release 1.2 58 to 72 of
that stage's 83 delay cells were not needed on the sign-off's
parasitics.

Two changes follow. The global-route stage repairs no hold, and the
tree stage and the final stage, on the placement estimate and on the
route's extraction, do. The ring's data-in registers had come out level
with their SRAM's early clock (A_CLK less their clock +0.010 to
+0.040 ns at slow in release 1.2, against -0.22 to -0.28 ns in 1.0), so
166 of the 256 A_DIN pins took two delay cells for the SRAM's hold time
(0.98 ns at slow, one cell gives about 0.57 ns). A buf_8 stage ahead of
each data-in gate now clocks them about 0.1 ns later. Their setup has
over 6 ns to spare.

The cells of each kind, by the step that made them, are given below
(scripts/area_by_kind.tcl with the earlier stage databases).

===========================  =================  =================
Kind                         release-3          release-4
===========================  =================  =================
synthesis                    12,554  326,959    12,554  327,185
clock tree                    1,409   50,934     1,435   39,570
port buffers                    237    3,440       237    3,440
electrical repair             3,040   39,258     3,023   39,349
setup repair                    149    3,010       165    3,353
hold, tree stage                369    6,026       341    5,568
hold, global-route stage         98    1,600         0        0
hold, final stage's repair      194    3,168       145    2,368
hold, routed-database ECO        22      359        12      196
antenna                       1,060    5,788     1,024    5,574
tie                             455    3,302       455    3,302
total                        19,587  443,844    19,391  429,906
===========================  =================  =================

Each figure is a cell count and an area in um2. The delay cells fell
from 683 to 498, and the clock tree's area by 22%: 522 of its 945
buf_16 branch and leaf buffers whose loads lie within 100 um now use
buf_8.

5.3 The final stage's incremental route
---------------------------------------

Release-3's final stage overflowed its incremental route by 5 gcells
(2 on Metal2, 3 on Metal3) and then ran the widened reroute, which
ripped up 12,687 nets round the changes. That reroute's global route
routes none of them (``GRT-0009 rerouting 0 nets``, demand 0), so the
detailed router routed them again on their earlier guides. The router
writes no congestion report for an incremental route. In trial e5,
built on the west-side trunk, the overflow (1 gcell on Metal2) was
traced through the new cells: 14 of the final repair's delay cells
stood at x = 1,982 to 1,987 um, y = 1,380 to 1,497 um, in the strip
between u_part1 and the ring SRAMs where it meets the spine, the most
crowded place of the top. They padded hold on paths whose southeast
registers the trunk's detour had made 0.4 ns late. With the trunk on
the east side, trials e7 to e9 and the release had no overflow.
The widened reroute is kept as a fallback, which the log names
(FLW-75) and the report states:

.. code-block:: text

   nets changed by the repair and routed incrementally: 372
   overflow of the incremental route: 0
   widened reroute (fallback): not run
   full route but for the clock nets (fallback): not run

6 Area and power
================

The top's power at typical, with release-3's bench activity, split by
group (scripts/power_groups.py on the sign-off's power report), and the
top's own cells are given below.

=======================  ============  ============
Group                    release-3     release-4
=======================  ============  ============
clock network            11.752 mW     9.992 mW
registers                9.351 mW      9.338 mW
combinational            1.561 mW      1.539 mW
SRAM macros              2.800 mW      2.800 mW
partitions               89.973 mW     89.973 mW
total                    115.437 mW    113.642 mW
top's own cells          19,587        19,391
top's own cell area      443,844 um2   429,906 um2
=======================  ============  ============

The clock network's power fell by 1.76 mW (15%) and the top's own cell
area by 13,938 um2 (3.1%), with the buf_8 branch and leaf buffers, the
delay cells that the global-route stage no longer adds and the ring's
data-in stage. The partitions' and SRAMs' figures are the same, as the
bench's activity and the partition are.

7 Pictures, style and repeated code
===================================

scripts/layout_png.py now draws the pictures from the databases: the
partitions and SRAMs outlined and named, the spine and the fences
shaded, the TopMetal2 straps as single lines, and no cells or fill. The
README's floorplan is drawn from the release's grid database, and
runs/vsa_top_route.png and runs/vsa_part_route.png from the final ones.

The style pass covered whole files: the top's flow scripts, its
constraints and make files, the project's scripts, the documents and
the run records. Code lines were left as they were, and every SDC
exception keeps its reason. The partition's build inputs stay as the
release digest holds them, and the pass left these for its next
release:

* flow/part/floorplan.tcl opens with a table of derived sizes that
  belongs in the specification.
* flow/part/scan_replace.tcl and scan_stitch.tcl open with a summary.
* flow/part/final.tcl, cts.tcl, views.tcl and flow/common.tcl carry run
  histories in their comments, and final.tcl tells the hold-margin
  story twice.
* flow/part/grt.tcl and place.tcl repeat one case-analysis comment.
* flow/part/pdn.tcl, flow/antenna.tcl and flow/ties.tcl string facts
  with colons, and few comments are labels.
* flow/repair.tcl's banner no longer covers its procedures.
* flow/synth.tcl and flow/part.mk explain routine steps.
* constraints/vsa_part.func.sdc narrates the rebudget where it could
  give the rule.
* scripts/gds_part.py, which the digest also holds.

``duplicates`` over flow/ and scripts/ lists the repeats below. None
was merged. The top's flow files were frozen once the release build had
started, and the checks had each been seen to fail on a bad input as
they stand.

.. list-table:: Repeats left
   :header-rows: 1

   * - Repeat
     - Reason it stays
   * - flow/top/clock_gates.tcl and scripts/check_floorplan_top.tcl, the walk from a gate to its sinks
     - the check finds the gates and their sinks itself, so that it does not judge the flow by the flow's own code
   * - scripts/check_clock_slew.tcl, check_clock_tree.tcl and flat_timing.tcl, design loading and the clock-network walk
     - each check loads the design and walks the tree on its own, in openroad or sta
   * - flow/top/final.tcl, the legalization of new cells in the repair and in each round
     - left for the top's next change, since the release build had started
   * - flow/top/cts.tcl, final.tcl, grt.tcl and route.tcl, the files that each stage sources
     - each stage names what it reads
   * - ``flow/part/*`` against ``flow/top/*``, flow/part.mk against flow/top.mk
     - the partition's side is held by the release digest

The repeat that release 1.2's record listed as D12, the port-range
lines of the tree and final stages, is no longer found.

8 The release run
=================

The release build began as ``make signoff THREADS=8`` at commit
ac8ebaf in a fresh clone whose build folder was empty. Trials of the
final stage found faults in its rounds while the partition was being
built, so the clone was advanced twice: to 98953f6 before the top's
first stage ran, and to 76a2dd6, after which ``make final-top gds-top``
ran the top's tree and final stages again (the tree stage's database
came out the same as before, MD5 b2d9ec79). No file that the partition's
stages read differs between these commits (its inputs' digest), and the
top's stages all ran with the files of 76a2dd6 or with inputs equal to
them. This is therefore not one uninterrupted ``make signoff``.

.. code-block:: text

   ok    partition inputs match the release, digest a813c812e5317e50be6dde923807d268
   SIGNOFF PASS vsa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make final-top gds-top exit 0 after 27 min
   signoff run signoff/vsa_top.toml --record
   FAIL  slack        38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.038781 ns (at least 0), hready to u_ahb/access_write$_DFFE_PP_/D; 3 of 8608 endpoints miss, by 0.04864 ns in all
   SIGNOFF FAIL vsa_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, faults, record
   signoff run signoff/vsa_part.toml --release --out build/release/vsa_part
   SIGNOFF PASS vsa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The partition's final DEF equals part-route-6's byte for byte (MD5
83b74f99). A second build of the top from the same commit (trial e9,
on a copy of the same partition build) gave the same final DEF byte
for byte:

.. code-block:: text

   92d16f17e2fd4059cb0d425d03bba82c  release-4  build/vsa_top/7_final.def
   92d16f17e2fd4059cb0d425d03bba82c  e9         build/vsa_top/7_final.def

The failing path runs from the hready input through a delay cell that
the final stage's hold repair added (hold12938, sg13g2_dlygate4sd3_1,
0.70 ns) and a chain of buf_1 fanout buffers to u_ahb/access_write. The
input is budgeted from the registers' mean clock arrival, which the
trunk's longer path round the column moved 0.45 ns later, while the
AHB slave at the spine's west end is clocked among the earliest. The
flow's own extraction left the path just met.

The project's own checks on this build are given below.

==========================  ========  ===========================================
Check                       Result    Figure
==========================  ========  ===========================================
scan shift                  pass      2 partition and 12 top chains
utilization and channels    pass      53.13%, 39.84 um
TopMetal2 spacing           pass      no violation
clock trees, both levels    pass      ring SRAMs 0.316 to 0.384 ns ahead at slow
clock-path slew             pass      0.201 ns slow, 0.147 typ, 0.116 fast
flat timing, func slow      fail      setup -0.097 ns; 2 drivers unannotated
flat timing, other three    fail      annotation only (setup and hold met)
port slack, four runs       pass      800 pins, none negative
port_clocks, slow           fail      1 of 1,540 paths, u_part3 st_ready 0.313 ns
port_clocks, fast           pass      widest under 0.3 ns
==========================  ========  ===========================================

The two unannotated drivers are clk_far_buffer_22 and
u_ahb/delaybuf_4_clk_spine, which fed clock gates that the
tree stage moved to another tree net and now drive nothing. The final
stage's own extraction read u_part3's port pairs at -0.139 to +0.279 ns,
inside its guard, where the sign-off's extraction puts st_ready at
0.313 ns. The top's release bars were run as well (``--release``, 29
passed with the renewed record) and fail on the same slack item.
``make handoff`` then wrote 44 files from this build, and its view check
passed. The strict antenna deck was not run on its GDS.

9 Open items
============

* Top setup -0.039 ns at slow on hready (sign-off) and -0.097 ns flat.
  An ECO on the routed database that gives the hready input a smaller
  delay cell, or a hold repair in the final stage that keeps a setup
  margin, is the next step.
* port_clocks at slow: u_part3 st_ready 0.313 ns. The final stage's
  guard of 10 ps was too small for the difference between its
  extraction and the sign-off's (about 0.03 ns on this path).
* The tree stage's gate moves must remove a buffer that they leave
  without a load.
* The tree stage moves some clock gates again after placement (up to
  62.7 um, within the rule).
* The partitions' clkbuf_0_clk/A at 0.271 ns at slow, over the top's
  clock-path limit, for the partition's next release.
* Mutant survivors as before (partition 29 of 30, top control 18 of 20).
