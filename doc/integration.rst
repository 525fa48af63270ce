.. ----------------------------------------------------------------------
.. integration.rst: notes for placing vsa_part and vsa_top
.. ----------------------------------------------------------------------

=====================================
Dhulikhel-VSA integration notes
=====================================

1 Design
========

``vsa_top`` is the volume scan assembler, an L-shaped block of
3,336.00 x 3,199.14 um (8.54 mm2) in IHP SG13G2 that runs at 117.6 MHz.
It contains four placements of one hardened partition, ``vsa_part``,
and 20 SRAMs. Its ports, registers and data formats are defined in the
Dhulikhel-VSA interface definition, and its floorplan, clocks and
budgets in the Dhulikhel-VSA specification.

Release 1.3's RTL is frozen at commit 803fee4, and the outline with it.
Later releases change the top's RTL only by the patches in eco/, which
make applies to a copy of the sources, and release 1.7's top is laid
out from that copy with the same outline, partitions, SRAMs and pins.
The outline, the notch and the pin edges below change only with a
reason from a report, a review or a failing test.

Figures below that were measured name the run that gave them, from the
run record. The partition's figures are those of its release (run
part-route-6) unless a section names another run.

2 Partition
===========

2.1 Outline and placement
-------------------------

The partition is a rectangle of 960.00 x 1,474.20 um (390 rows of
3.78 um), with its origin at the lower left. Its width is 2,000 Metal2
tracks and its height 3,510 Metal3 tracks. It may be placed in R0 or MX
only, never rotated and never mirrored about the y axis, because the
port edge must face the top's spine and the pins keep their x only in
these two. The abstract carries no SYMMETRY statement, so the placer
must be held to them. Every origin must lie on the 0.48 um (x) and
0.42 um (y) grid, so that every pin lands on a track.

The four placements in ``vsa_top`` are listed below.

==========  =====  ==================  ===========  ==================
Instance    Arm    Origin (um)         Orientation  Port edge
==========  =====  ==================  ===========  ==================
u_part0     south  (19.68, 20.16)      MX           north, facing the
                                                    spine
u_part1     south  (1019.52, 20.16)    MX           north
u_part2     west   (19.68, 1704.78)    R0           south, facing the
                                                    spine
u_part3     west   (1019.52, 1704.78)  R0           south
==========  =====  ==================  ===========  ==================

2.2 Signal pins
---------------

All 200 signal pins lie on the south edge in R0, which becomes the
north edge in MX. Each pin is 0.20 um wide and reaches 0.84 um into the
outline. Neighbouring pins alternate between Metal2 and Metal4 on a
0.96 um pitch, and every pin centre lies on the 0.48 um grid. The groups
are placed as below, centres in um from the partition's west edge, in
the order listed.

==============  ==============================================  ================  ====================
Group           Pins, in order                                  Centres (um)      Toward
==============  ==============================================  ================  ====================
Scan chain 0    scan_in[0], scan_out[0]                         24.00 to 24.96    west end
Drain           dr_valid, dr_last, dr_data[0:63], dr_req,       28.80 to 93.12    volume output, west
                dr_credit
Register bus    cfg_valid, cfg_write, cfg_addr[0:7],            100.80 to 141.12  AHB slave, west
                cfg_wdata[0:15], cfg_rvalid, cfg_rdata[0:15]
Control         scan_en, test_mode, rst_n, clk                  474.24 to 477.12  middle
Status, frame   st_ready, st_busy, st_closed, st_perr,          852.48 to 858.24  ring, east
control         ctl_frame, ctl_first, ctl_close
Broadcast       bc_valid, bc_addr[0:8], bc_data[0:63]           860.16 to 930.24  ring, east
Scan chain 1    scan_in[1], scan_out[1]                         935.04 to 936.00  east end
==============  ==============================================  ================  ====================

Every input except clk, rst_n, scan_en and test_mode goes straight into
a register, and every output comes straight from one, so the partition
needs little of the cycle at its pins (section 2.6).

2.3 Power pins
--------------

The supply pins are the partition's TopMetal1 straps, 20 for each net,
each 4.00 um wide, running north-south over the full height. The VSS
straps stand at x = 10.48 + 48k um and the VDD straps at
x = 34.48 + 48k um (lower left edges, k = 0 to 19), so each net has a
pitch of 48 um. The top lands its TopMetal2 grid on them. Inside, the
partition has Metal1 rails and Metal5 straps over its SRAMs only.

The partition's share of the 3% static IR-drop limit is 1.0% (12 mV at
1.20 V), judged with the partition fed at its own TopMetal1 pins. The
sign-off measured 0.030% in run part-route-6.

2.4 Keep-outs and halos
-----------------------

The abstract obstructs Metal1 to TopMetal1 over the outline, clipped to
it, so no signal of the top is routed across a partition. The top also
places a TopMetal1 obstruction over each partition, removes its rows
under each partition with a halo of 2.0 um, and keeps its station
fences one row clear of every partition edge, which leaves the pins
free for access. The two partitions of each pair are 39.84 um apart,
and that channel holds no rows. Two TopMetal1 straps of the top run in
it, a VSS strap at x = 995.44 to 999.44 um and a VDD strap of 6.00 um at
x = 1,007.0 to 1,013.0 um, which keeps 6.5 um from the partitions east
of it.

2.5 Clock
---------

The clock pin clk is on Metal2 at x = 477.12 um. The partition's tree
balances its 2,208 registers and 102 clock gates, and its four SRAM clock
pins are tapped about 0.4 ns ahead of the registers' mean arrival at the
slow corner, on the placement estimate in the tree stage and again on
the route stage's extraction in the final stage.

Each Liberty view gives the insertion delay at clk as a
min_clock_tree_path arc (the earliest sink) and a max_clock_tree_path
arc (the latest sink), without the SDC's derates. Beside each view the
flow writes ``vsa_part_<corner>.clock``, one line with the number of
registers and their mean, earliest and latest arrival at that corner.
That mean is the reference from which every port budget counts. The
release's figures are below, in ns (run part-route-6). Its views were
timed on the sign-off's extraction of each corner.

=========================  ===========================  ===========================  ==================
Corner                     min_clock_tree_path (rise /  max_clock_tree_path (rise /  Registers, mean
                           fall)                        fall)                        (earliest, latest)
=========================  ===========================  ===========================  ==================
slow (1.08 V, 125 C)       1.293 / 1.308                2.001 / 1.995                1.724 (1.463,
                                                                                     2.001)
typ (1.20 V, 25 C)         0.873 / 0.896                1.337 / 1.348                1.140 (0.972,
                                                                                     1.338)
fast (1.32 V, -40 C)       0.627 / 0.639                0.953 / 0.954                0.805 (0.694,
                                                                                     0.953)
=========================  ===========================  ===========================  ==================

These figures have no driver at clk. With the SDC's driving cell
(sg13g2_buf_4) the registers arrive at 1.773 to 2.312 ns at slow, mean
2.035 ns (project's clock check, runs release-2 and release-3, the same
build). The frame store's SRAM clock pins lead the registers' mean by
0.417 and 0.364 ns at slow, and the voxel banks' by 0.410 (bank A) and
0.432 ns (bank B), within the planned 0.3 to 0.5 ns.

The port registers do not sit at that mean. ``vsa_part_slow.ports``
gives, for each port, the number of registers behind it and the
earliest and latest of their arrivals after the mean, on the sign-off's
extraction at slow (scripts/port_registers.tcl, run part-route-6). The
groups are summarized below in ns.

==================  =========  ========  ========
Port group          Registers  Earliest  Latest
==================  =========  ========  ========
``bc_data``         64         -0.026    +0.277
``bc_addr``         9          +0.145    +0.271
``bc_valid``        1          +0.192    +0.192
``ctl_*``           3          +0.234    +0.237
``st_*``            4          +0.170    +0.273
``dr_data``         64         +0.124    +0.186
other ``dr_*``      4          +0.186    +0.206
``cfg_wdata``       16         -0.059    +0.179
``cfg_addr``        8          +0.171    +0.190
``cfg_rdata``       16         +0.170    +0.219
other ``cfg_*``     3          +0.174    +0.186
``scan_*``          4          +0.186    +0.276
``rst_n``           1,233      -0.207    +0.273
==================  =========  ========  ========

The top aims each partition's register mean at the middle of the
range that its port paths span, over every pair of a top register and
a partition register across a port, so that the largest distance of
either sign is smallest. rst_n reaches every register and is left out
of the aim. An integration that taps the partition itself should aim
the same way, from the clock file and this file, and measure the aim
again on the routed extraction. In release 1.1 the placement estimate
had put the registers' means 0.02 to 0.14 ns early, which a range
about 0.5 ns wide against the 0.6 ns allowed does not absorb. The
results in ``vsa_top`` are in section 3.5.

2.6 Constraint set and budgets
------------------------------

The partition has one constraint set for all four placements, one SDC
per mode: ``vsa_part.func.sdc`` (clk at 8.5 ns, scan_en and test_mode
held at 0) and ``vsa_part.shift.sdc`` (clk at 40 ns, both held at 1).
Both set 0.25 ns of setup and 0.05 ns of hold uncertainty, 5% OCV on
cells and nets, a sg13g2_buf_4 driving every input and 0.020 pF on
every output. Every budget is the time outside the partition, counted
from the mean clock arrival of the partition's registers. The SDCs find
that mean with ``at_mean_arrival`` from the sign-off command's
``sdc.tcl``, so a timer without it must set the same reference from the
clock file. The reference register is chosen when the file is read, so
a timer must load the extracted parasitics first. The top's SDCs work
the same way, and read ahead of the extraction in the top's final stage
their reference register sat 0.15 ns before the extracted mean at slow
(run release-4).

The budgets were set from the floorplan at 4.00 ns for every group and
moved once, per group, from the flat run on both levels' extracted
parasitics (run rebudget-1, from flat-timing-2). They are frozen. The
functional budgets that stand are below.

===========================  ===================================  ====  ========  ========  =========
Group                        Ports                                Dir   Max (ns)  Min (ns)  First set
===========================  ===================================  ====  ========  ========  =========
Broadcast and frame control  bc_valid, bc_addr, bc_data,          in    3.55      -0.35     4.00
                             ctl_frame, ctl_first, ctl_close
Sweep status                 st_ready, st_busy, st_closed,        out   3.35      -0.35     4.00
                             st_perr
Drain request and credit     dr_req, dr_credit                    in    3.70      -0.35     4.00
Drain data                   dr_valid, dr_last, dr_data           out   4.85      -0.35     4.00
Register bus                 cfg_valid, cfg_write, cfg_addr,      in    3.65      -0.35     4.00
                             cfg_wdata
Register bus                 cfg_rvalid, cfg_rdata                out   4.25      -0.35     4.00
Reset                        rst_n                                in    3.10      -0.35     4.00
Scan in                      scan_in, scan_en, test_mode          in    4.40      -0.35     4.00
Scan out                     scan_out                             out   4.85      -0.35     4.00
===========================  ===================================  ====  ========  ========  =========

scan_en and test_mode are held by case analysis in both modes, so no
path from them is timed. In the shift mode every other signal port has
10.0 ns of the 40 ns cycle outside, and -0.35 ns as its minimum. The
minimum of -0.35 ns allows for 300 ps of skew between the two trees plus
OCV, so that the partition pads hold at its own port registers in every
placement. Each placement's port slack under the first set, and under
the second once the released partition has been timed flat in the top,
is kept in the specification's budget record (section 9.1).

2.7 Scan
--------

The partition has two scan chains on clk, each from scan_in[c] to
scan_out[c] and each holding half of the 2,208 flops. Chain 0 holds the
west half and chain 1 the east half. The chains are stitched by location
after global placement, so the order of each build is found in its
netlist. In the release (run part-route-6) chain 0 runs from
u_peak/dr_data[23] to u_pctl/st_closed, and chain 1 from
u_fstore/bc_data_q[15] to u_fstore/bc_data_q[10]. No chain ends on the
first stage of a synchronizer. In the shift mode
scan_en and test_mode are 1, every clock gate is enabled through its
test enable, and the chains shift at 25 MHz.

The top joins each partition chain to its own top pins, chain c of
u_partP as top chain 2P + c, with no top register between. No chain
therefore passes between the top's tree and a partition's tree, and no
lockup latch is needed. An integration that joins a partition chain to
a register on another tree must add a lockup latch there.

2.8 Reset
---------

rst_n is active low and resets every register with a reset in the
partition asynchronously. It must come from one register on clk that
releases it synchronously, and its release is timed as recovery and
removal within the reset budget above. In ``vsa_top`` a single register
drives rst_n of all four partitions, so all four leave reset on the
same edge. That register is cleared at once by the top's core reset and
set on the first clk edge after the core reset synchronizer releases,
and test_mode holds rst_n inactive in the shift mode. Its removal paths
reach the earliest partition registers, 0.207 ns before their mean at
slow, so the register should be clocked near the partitions' port
registers. ``vsa_top`` places it in the spine between the rst_n pins.

2.9 Release
-----------

The top is built and signed off on one released partition.
``signoff/vsa_part.release`` records the commit of the release and the
content digest of the partition's build inputs at that commit. The
inputs are the partition's RTL, the synthesis and flow scripts of the
partition (``flow/synth.tcl``, ``flow/common.tcl``,
``flow/antenna.tcl``, ``flow/ties.tcl``, ``flow/repair.tcl``,
``flow/part/*.tcl`` and ``flow/part.mk``), the GDS and stamp scripts,
both partition SDCs, and the partition's sign-off configuration and
limits.

The release is the build given below, signed off whole (SIGNOFF PASS, run
part-route-6). It is the partition's second build under the budgets of
the one rebudget (run rebudget-1). The first (run part-route-5, commit
c65ba17, digest 814c9d50aa93c891b76347aa16e35679) missed two of the
project's own checks, the voxel banks' SRAM clock lead and the
utilization, and was built again with the final stage's tap aim and
hold ECO and without the global-route setup repair (run record
part-route-6). Release 1.0's top was built on the first.

================  ==================================
Item              Value
================  ==================================
Run               part-route-6
Commit            6c4fef5
Inputs' digest    a813c812e5317e50be6dde923807d268
================  ==================================

``make check-part-release`` computes the digest of those files in the
checkout and fails unless it equals the one recorded. A change to any
of them, a constraint included, therefore fails the check until the
partition is released again. ``make check-part-release-bad`` runs the
check on a copy of the inputs with one changed constraint, which must
fail.

Release 1.1 (run release-2, commit 9c8f2a6) and release 1.2 (run
release-3, commit 692f0e3) built the partition again from these inputs
in a clean checkout. Each final DEF equals the release's, byte for
byte, and each sign-off passed again (29 checks).

3 Top
=====

3.1 Outline and notch
---------------------

The die is an L with a bounding box of 3,336.00 x 3,199.14 um. The
beamformer occupies the northeast notch of 1,334.40 x 1,599.36 um
(x = 2,001.60 to 3,336.00, y = 1,599.78 to 3,199.14), 40% of the width
and half the height, and nothing of the assembler lies in it. The area
of the L is 8.54 mm2.

3.2 Pins
--------

The pins are placed on the edges below, as in run top-route-3. The
link pins touch the notch floor from below, and the west pins lie
within the spine's height, listed from south to north.

=============  ==============================================  =============================  ==========================
Edge           Ports, from the first pin                       Position (um)                  Pins, layer, pitch
=============  ==============================================  =============================  ==========================
Notch floor    fl_clk, fl_rst_n, fl_last, fl_ready, fl_valid,  y = 1,599.78,                  69, Metal2, 2.40 um,
               fl_data[0:63]                                   x = 3,007.68 to 3,170.88       0.30 x 0.80 um
West           vo_data[0:63], vo_last, vo_ready, vo_valid,     x = 0,                         209, Metal3 and Metal5
               scan_en, scan_in[0:11], test_mode, clk, rst_n,  y = 1,511.58 to 1,686.30       alternating, 0.84 um,
               scan_out[0:11], AHB-Lite (``h*``)                                              0.80 x 0.30 um
South          enc_a, enc_b                                    y = 0, x = 2,472.48 and        2, Metal2, 4.80 um
                                                               2,477.28, below the ring
=============  ==============================================  =============================  ==========================

The budgets at the top's pins are below, in ns of the clock's period
outside the block, each counted from the top registers' mean clock
arrival.

=======================  ========  ==========  ===========  ================
Interface                Clock     Input max   Output max   Minimum
=======================  ========  ==========  ===========  ================
Frame link (fl\_)        fl_clk    5.0         5.0          0.0
AHB-Lite (h)             clk       4.7         4.3          0.0
Volume output (vo\_)     clk       3.8         3.8          0.0
Scan ports, func         chain's   2.0         2.0          0.0
All ports, shift         port's    10.0        10.0         0.0
=======================  ========  ==========  ===========  ================

The link budget assumes that the beamformer is adjacent, and the
AHB-Lite budget allows for a bus that crosses the die. Scan chains 0 to
10 shift on clk and chain 11 on fl_clk. rst_n, fl_rst_n, enc_a and
enc_b are asynchronous. Their paths are bounded to 8.5 ns and have no
hold check.

3.3 Power pins
--------------

The top's supply pins are its TopMetal2 straps, which run east-west
over the whole L, 10.00 um wide, 16 for each net. The VDD and VSS straps
stand 100 um apart, so each net has a pitch of 200 um and no two wide
lines come within 90 um of each other. TopMetal1 straps (4.00 um wide,
50.40 um pitch for each net) carry the supply down to the rails of the
spine and the southeast region, and the TopMetal2 straps join each
partition's TopMetal1 pins directly.

The package feeds the grid from bumps on a 200 um square grid for each
net, on the centre lines of the TopMetal2 straps, with the VSS bumps
offset by 100 um along the straps. The top's power stage writes their
positions to ``bumps.toml`` in its reports, which the sign-off's IR-drop
analysis reads. Run top-route-3 had 208 VDD and 200 VSS bumps. Any
TopMetal2 line that the integration adds next to these straps must keep
the kit's TM2.bR rule (5 um between lines wider than 5 um that run side
by side for over 50 um).

3.4 IR-drop shares
------------------

The drops of the two levels add, so the 3% static IR-drop limit per rail
is shared out as below. The drop of the package and the bumps lies
outside both shares.

=========  ======  ============  ==========================  =================================
Level      Share   At 1.20 V     Fed from                    Measured by the sign-off
=========  ======  ============  ==========================  =================================
vsa_part   1.0%    12 mV         its TopMetal1 pins          0.030%, run part-route-6
vsa_top    2.0%    24 mV         the bumps                   0.118%, run release-3
=========  ======  ============  ==========================  =================================

3.5 Clocks and modes
--------------------

The top has two clocks, listed below.

========  ===========  ============  ============  ===================  ========================
Clock     Pin          Functional    Shift         Uncertainty          Domain
========  ===========  ============  ============  ===================  ========================
clk       west         8.5 ns        40 ns         0.25 setup, 0.05     core, AHB-Lite slave,
                                                   hold (ns)            partitions
fl_clk    notch floor  12.5 ns       40 ns         0.35 setup, 0.05     link side of the intake
                                                   hold (ns)
========  ===========  ============  ============  ===================  ========================

fl_clk comes from the beamformer and is asynchronous to clk in both
modes. The only paths between the two are the intake's synchronized
pointers, flags and FIFO words, each bounded to 8.5 ns. The modes are
func (scan_en and test_mode at 0) and shift (both at 1), with one SDC
each. In functional operation both inputs must be held at 0.

The clk tree runs as a buffered trunk from the west pin along the spine
and down the west side of the ring SRAM column to its group roots: the
spine, and one root for each band of the southeast region between the
ring SRAMs, which block Metal1 to Metal4 (an encoder root when the
encoder has a fence). fl_clk has a tree of its own in the southeast
region. The tree stage aims the partitions' and ring SRAMs' taps on
the placement estimate, and the final stage aims them again on the
route stage's extraction (flow/top/taps.tcl).

The project's clock check on the sign-off's extraction gave the top's
registers 2.762 to 3.296 ns at slow, mean 2.988 ns and skew 0.534 ns,
and the ring SRAMs 0.302 to 0.423 ns ahead of them, in release 1.0 (run
release-1, on the first partition release). Release 1.1 (run release-2)
missed the ring SRAMs' lead (slot 0 0.268 ns late) on tap nets routed
round the SRAM column's end (run top-route-8). In release 1.2 (run
release-3) the registers arrive at 2.511 to 3.413 ns, mean 2.861 ns,
skew 0.902 ns, and the ring SRAMs lead by 0.369 to 0.373 ns. The latest
registers are the 73 behind the broadcast stage-1 clock gate, whose
clock comes from a southeast band through a far-sink buffer. The others
lie within 2.511 and about 3.2 ns. The partitions' clock pins arrive at
1.090 to 1.162 ns at slow, which puts their registers 0.047 ns before to
0.025 ns after the top's mean. Flat timing across both levels on the
sign-off's parasitics passes in both modes at both corners, with func
setup +0.868 ns at slow and hold +0.011 ns at fast, and shift setup
+5.817 ns and hold +0.011 ns. Every partition pin has non-negative slack
in all four placements, and every one of the 1,540 (func) and 1,536
(shift) register-to-register port paths has its registers within 300 ps
at slow and fast, the widest 0.267 ns (u_part3's st_ready at slow, run
release-3).

In release 1.3 (run release-5) the trunk runs down the east side of the
ring SRAM column and every clock gate stands beside its registers. The
registers arrive at 2.887 to 3.765 ns at slow, mean 3.326 ns, skew
0.878 ns, and the ring SRAMs lead by 0.414 to 0.420 ns. Every clock-tree
pin of the top stays under 0.23 ns of slew (0.187 ns at slow). Flat
timing passes in both modes at both corners (func setup +0.380 ns at
slow, hold +0.010 ns at fast), and the widest register pair across the
partition ports is 0.277 ns (u_part1's st_ready at slow). The first
build of that release (run release-4) missed setup on the hready input
and port_clocks on one path, and was not signed off.

3.6 Resets
----------

rst_n (clk domain) and fl_rst_n (fl_clk domain) are active low, and
each may be asserted alone. Each must stay asserted for at least 200 ns
with both clocks running. The effect of each is given in the interface
definition (section 5). After rst_n, a slice that was leaving on vo\_
is cut short without vo_last, and the next header carries sequence
number 0.

3.7 Scan
--------

There are 12 chains. Chains 0 to 7 are the partition chains (section
2.7), chains 8 to 10 the top's clk registers and chain 11 its fl_clk
registers. In release 1.7 chains 8 to 10 hold 1,140, 1,140 and 1,141
flops and chain 11 holds 565 (run release-10). The stitch orders the
registers by place, so the order differs from release 1.6's. The chains
shift at 25 MHz.

3.8 Conditions at the ports
---------------------------

The integration must hold these conditions:

- After power-up and after either reset, the beamformer sends a word
  with fl_last = 1 (or a whole frame, which is then discarded) before
  the first frame that is to be kept.
- During the power-up reset, hready is 1 in at least one clk cycle while
  the AHB-Lite master is idle, as the AHB-Lite multiplexor provides while
  it is itself in reset.
- enc_a and enc_b are each stable for at least 4 clk cycles between
  changes.
- To drain a run of one-frame slices without stalling the sweep, the
  DMA holds vo_ready at 1 in at least 82% of the cycles.
- scan_en and test_mode are 0 in functional operation.

3.9 Control bits since release 1.3
---------------------------------

CTRL bit 3, REVERSE (read-write, reset 0), reverses the encoder's count
direction for a probe carried along the weld in the negative direction
or an encoder mounted the other way round (interface definition,
sections 3.4 and 4). Counts follow a new REVERSE value from the second
clk edge after the write's data phase.

CTRL bit 4, CLEAR_ON_READ (read-write, reset 0), is defined in the
interface definition, section 4.3. While it is 1, a read of ENC_ERRORS
or LINK_ERRORS returns the count and clears the counter at the edge
that takes the read data, so that an event is neither lost nor counted
twice between a read and a clearing write. With the bit at 0 a read has
no side effect, and a write still clears. ``rst_n`` clears both bits.

CTRL is written whole, so a CLOSE or ZERO command must carry the
ENABLE, REVERSE and CLEAR_ON_READ values that the host wants, and CTRL
reads REVERSE back in bit 3 and CLEAR_ON_READ in bit 4. Release 1.4
added REVERSE and release 1.6 CLEAR_ON_READ, each as a change of the
routed top; in release 1.7 both are synthesized logic of the laid-out
top. Nothing else at the ports changed, and the partition is release
1.3's.

3.10 Spare cells
----------------

Release 1.5 added spare cells to the top, for fixes made in the metal
layers alone, and release 1.7 places them again on its own top, which
is laid out anew. Nothing at the ports changes, and the partition is
release 1.3's. Release 1.7's spares stand in 44 clusters, and each
cluster holds the same 21 cells (kinds without the sg13g2 prefix): two
sdfrbpq_1 flops, one each of buf_8, buf_4, mux2_1, dlygate4sd3_1,
xor2_1, xnor2_1, a21o_1, and2_1, or2_1, a21oi_1 and o21ai_1, two each of
nand2_1, nor2_1 and inv_1, and two antennanp diodes. Their inputs are
tied low by six or seven tielo cells of the cluster, and their outputs
are open. A spare's name gives its cluster, kind and index
(``spare_c07_nand2_1_b``), and a tie cell's its cluster and index
(``spare_c07_tielo_a``).

The clusters are listed below as run release-10 placed them on release
1.7's top, with the site that the stage planned and the box that holds
the cluster's spare and tie cells (cell outlines). The table is
generated by scripts/spare_table.tcl from the spare stage's database
and its 8_spare_sites.txt.

=======  ==================  ==================  ==================  =========
Cluster  Site (um)           Cells, x (um)       Cells, y (um)       Tie cells
=======  ==================  ==================  ==================  =========
c01      (2,015.5, 1,346.2)  2,003.5 to 2,079.8  1,334.3 to 1,364.6  6
c02      (2,015.5, 1,426.2)  1,999.2 to 2,033.8  1,413.7 to 1,496.9  6
c03      (3,010.0, 1,410.0)  2,985.1 to 3,030.7  1,394.8 to 1,466.6  6
c04      (410.0, 1,610.0)    389.8 to 436.8      1,595.2 to 1,636.7  7
c05      (1,750.0, 1,610.0)  1,728.0 to 1,782.2  1,595.2 to 1,633.0  6
c06      (3,070.0, 950.0)    3,051.8 to 3,084.0  933.7 to 975.2      7
c07      (730.0, 1,590.0)    710.9 to 801.1      1,580.0 to 1,617.8  6
c08      (1,210.0, 1,590.0)  1,197.1 to 1,238.4  1,568.7 to 1,617.8  6
c09      (150.0, 1,590.0)    131.5 to 172.3      1,576.3 to 1,614.1  6
c10      (1,470.0, 1,570.0)  1,425.6 to 1,501.9  1,572.5 to 1,625.4  6
c11      (2,330.0, 730.0)    2,307.8 to 2,348.2  710.6 to 759.8      6
c12      (2,870.0, 1,250.0)  2,860.3 to 2,890.1  1,224.7 to 1,281.4  7
c13      (950.0, 1,570.0)    926.4 to 972.5      1,546.0 to 1,591.4  6
c14      (2,550.0, 1,310.0)  2,533.0 to 2,561.8  1,292.8 to 1,334.3  7
c15      (2,170.0, 410.0)    2,149.4 to 2,188.8  385.6 to 434.7      6
c16      (2,250.0, 1,310.0)  2,232.5 to 2,271.8  1,289.0 to 1,334.3  6
c17      (2,810.0, 770.0)    2,797.4 to 2,835.8  740.9 to 771.1      6
c18      (3,150.0, 1,130.0)  3,136.8 to 3,164.6  1,115.1 to 1,152.9  6
c19      (2,090.0, 770.0)    2,069.8 to 2,111.0  744.7 to 786.2      7
c20      (2,490.0, 1,050.0)  2,476.8 to 2,509.4  1,028.2 to 1,054.6  6
c21      (3,130.0, 1,450.0)  3,109.9 to 3,168.0  1,436.4 to 1,489.3  6
c22      (3,150.0, 810.0)    3,134.9 to 3,171.4  790.0 to 827.8      6
c23      (2,950.0, 490.0)    2,934.2 to 2,964.5  472.5 to 506.5      6
c24      (2,790.0, 1,010.0)  2,769.6 to 2,809.9  994.1 to 1,031.9    7
c25      (2,030.0, 1,570.0)  1,980.5 to 2,098.1  1,496.9 to 1,591.4  7
c26      (2,550.0, 670.0)    2,528.2 to 2,577.1  657.7 to 699.3      6
c27      (2,450.0, 450.0)    2,428.3 to 2,470.6  430.9 to 457.4      7
c28      (2,870.0, 1,410.0)  2,870.4 to 2,899.7  1,387.3 to 1,436.4  6
c29      (450.0, 1,610.0)    433.0 to 509.3      1,591.4 to 1,636.7  6
c30      (2,570.0, 1,330.0)  2,557.9 to 2,588.6  1,315.4 to 1,364.6  6
c31      (2,190.0, 970.0)    2,162.9 to 2,222.4  971.5 to 1,005.5    6
c32      (3,110.0, 990.0)    3,092.6 to 3,126.2  975.2 to 1,005.5    7
c33      (2,010.0, 390.0)    1,994.9 to 2,023.2  374.2 to 404.5      6
c34      (2,250.0, 1,570.0)  2,201.8 to 2,295.4  1,564.9 to 1,576.3  6
c35      (2,710.0, 1,570.0)  2,680.8 to 2,738.4  1,564.9 to 1,576.3  7
c36      (3,070.0, 690.0)    3,048.0 to 3,096.5  672.8 to 722.0      6
c37      (1,990.0, 1,130.0)  1,985.3 to 2,021.3  1,107.5 to 1,152.9  6
c38      (2,470.0, 970.0)    2,448.5 to 2,493.6  971.5 to 1,001.7    7
c39      (2,810.0, 1,570.0)  2,776.8 to 2,845.0  1,564.9 to 1,576.3  6
c40      (3,010.0, 1,290.0)  2,987.5 to 3,037.9  1,266.3 to 1,323.0  6
c41      (2,470.0, 30.0)     2,456.2 to 2,483.5  18.9 to 49.1        6
c42      (2,630.0, 450.0)    2,613.1 to 2,646.7  430.9 to 457.4      6
c43      (1,750.0, 1,630.0)  1,685.8 to 1,795.2  1,580.0 to 1,659.4  6
c44      (2,410.0, 1,570.0)  2,382.7 to 2,442.2  1,564.9 to 1,576.3  7
=======  ==================  ==================  ==================  =========

Clusters c01 and c02 stand beside the AHB slave's register file (CTRL,
BIN_WIDTH, HYST, ENC_ERRORS and LINK_ERRORS) at the east end of the
spine, 40 um south and north of the centroid of its registers. Cluster
c41 serves the few cells at the south edge of the southeast region.

A metal-only change cuts a spare's tie at the pin and routes its new
nets to the spare, and adds, removes and moves no cell. A spare flop
takes its clock from a leaf with room or through the cluster's buf_8,
and joins a scan chain of clk through a cut link (specification,
section 12.6).

4 Hand-off views
================

``make handoff`` builds the views below from the final databases into
``build/handoff``. It stops unless the top's GDS is not older than the
partition's, the sign-off's extraction of every corner is not older than
its level's final database, and each flat run is not older than both
final databases and ends with a PASS or FAIL verdict. It builds the
folder under another name and renames it only once the view check has
passed, and it ends with an MD5 checksum of every file. None of the
views is kept in the repository.

============================================  ==================================================
File                                          Contents
============================================  ==================================================
``vsa_part/vsa_part.gds``                     partition layout
``vsa_part/vsa_part.lef``                     abstract, one for all four placements
``vsa_part/vsa_part_<corner>.lib``            timing view of each corner, with VDD and VSS as
                                              pg_pin groups under a voltage map
``vsa_part/vsa_part_<corner>.clock``          registers' mean, earliest and latest clock
                                              arrival at each corner (section 2.5)
``vsa_part/vsa_part_slow.ports``              each port's registers, earliest and latest
                                              arrival from that mean at slow (section 2.5)
``vsa_part/vsa_part.v``                       final netlist, scan chains included
``vsa_part/vsa_part_<corner>.spef``           the sign-off's extraction of each corner
``vsa_part/vsa_part.<mode>.sdc``              constraint set, one SDC per mode (func, shift)
``vsa_top/vsa_top.gds``                       top layout, partitions included
``vsa_top/vsa_top.v``                         final netlist of the top
``vsa_top/vsa_top_<corner>.spef``             the sign-off's extraction of each corner
``vsa_top/vsa_top.<mode>.sdc``                top constraints, one SDC per mode
``budget_record.rst``                         the specification's section 9 (port budgets)
                                              with its budget record
``flat_timing/<mode>_<corner>/``              flat timing across both levels in func and
                                              shift at slow and fast (summary with its
                                              verdict, setup and hold paths, setup check)
``check_views.txt``                           report of the view check
``MD5SUMS``                                   checksums of the files above
============================================  ==================================================

The corners are slow (slow_1p08V_125C), typ (typ_1p20V_25C) and fast
(fast_1p32V_m40C).

The hand-off holds no LEF or Liberty view of the top and no DEF of
either level.

The view check (``scripts/check_views.py``) holds the partition's
abstract against its layout and its timing views, and passes only if
every item below holds.

- The GDS has the single top cell ``vsa_part``, and the LEF's FOREIGN
  names it at the origin.
- The LEF's SIZE equals the GDS boundary shape.
- Every LEF pin rectangle is a GDS pin shape on the same layer, and
  every GDS pin shape is a LEF pin rectangle.
- Every pin is labelled inside one of its own rectangles, and every
  label lies in a rectangle of the pin it names.
- VDD (power) and VSS (ground) have shapes on TopMetal1 only.
- Every layer that the GDS draws is obstructed in the LEF, and no
  obstruction reaches past the outline.
- In each Liberty view the pins agree with the LEF in name, direction
  and bus width, the pg_pin groups match the LEF's supply pins, and the
  clock pin has positive min_clock_tree_path and max_clock_tree_path
  arcs, the minimum not above the maximum.

``make handoff-check-bad`` runs the check on two faulty copies of the
abstract, one with a pin renamed and one with a pin moved by 0.48 um,
and requires both to fail.
