.. ----------------------------------------------------------------------
.. spec.rst: specification with floorplan and clocking
.. ----------------------------------------------------------------------

================================
Dhulikhel-VSA specification
================================

1 Design
========

Dhulikhel-VSA is the volume scan assembler of a phased-array
weld-inspection ASIC, built in IHP SG13G2 and clocked at 117.6 MHz. It
takes beamformed sectorial frames from the beamformer on an 80 MHz link,
tags each frame with the position of the weld encoder, and folds the
frame into a 64 x 128 voxel slice of the part. One slice is kept for each
bin of the scan axis. Finished slices go to a DMA engine on the volume
output, and a host sets up the assembler through a 32-bit AHB-Lite slave.

The design has two levels. The top (``vsa_top``) holds the intake, the
encoder decoder, the frame ring, the broadcast, the drain and the AHB
slave. It places four copies of one hardened partition (``vsa_part``),
each of which owns 16 columns of the slice. What is seen at the ports
and in the registers of both levels is defined in the Dhulikhel-VSA
interface definition.

The RTL is frozen at commit 803fee4: the files under ``rtl/`` have not
changed since, and the runs of the first full pass (part-route-3 and
top-route-2) and the clean checkout's builds that followed (part-route-4
and top-route-3) were made on them. That commit's one RTL change came from
these runs: the AHB slave forwards a completing write into a read from
its local write data (same values; bench 12 of 12). A later RTL change
needs a reason from a report, a review or a failing test, and is
recorded with that reason. The die outline is fixed with it: 3,336.00 x
3,199.14 um with a notch of 1,334.40 x 1,599.36 um, 8.54 mm2 (section 6.4).

1.1 Units
---------

The top contains the units below.

================  ===============  =========================================
Unit              Module           Function
================  ===============  =========================================
Frame intake      ``vsa_intake``   fl_clk receiver, asynchronous FIFO, frame
                                   length check, ring write, encoder tag
Encoder decoder   ``vsa_encoder``  input synchronizers, 4x decode, position,
                                   bin tracking with hysteresis
Frame ring        ``vsa_ring``     four slots of one frame, slot state, tags
Frame broadcast   ``vsa_bcast``    slot read, pipeline stations, frame and
                                   slice control, pause
Slice drain       ``vsa_drain``    drain stations and receiver, partition
                                   order, header, vo\_ handshake
AHB-Lite slave    ``vsa_ahb``      register file, commands, register bus,
                                   one cfg\_ station per partition
================  ===============  =========================================

Each partition contains the units below.

==================  ===============  =======================================
Unit                Module           Function
==================  ===============  =======================================
Frame store         ``vsa_fstore``   even-law and odd-law copies of the frame
Geometry            ``vsa_geom``     node table, bilinear interpolation
Law interpolation   ``vsa_lawint``   reads of laws L and L+1, byte select,
                                     interpolation across laws
Peak-hold           ``vsa_peak``     two voxel banks, read-modify-write,
                                     parity, bank swap, drain read
Partition control   ``vsa_pctl``     sweep sequencer, ctl\_ and st\_
                                     handshakes, cfg\_ decode
==================  ===============  =======================================

SRAMs, clock gates and synchronizers are instantiated only through
their wrappers (``vsa_sram_512x64``, ``vsa_sram_256x64``,
``vsa_clkgate``, ``vsa_sync`` and ``vsa_rst_sync``).

1.2 Memories
------------

The 20 SRAMs are single-port macros of the kit, listed below with their
outlines from the kit's LEF and their instance paths in the synthesized
netlists. Each is placed by its master and instance path, as section 6
gives.

==========================  ================================  =====  ===============  ======================================
Use                         Macro                             Count  Size (um)        Instance
==========================  ================================  =====  ===============  ======================================
Ring slots 0 to 3           RM_IHPSG13_1P_512x64_c2_bm_bist   4      784.48 x 191.34  ``u_ring/g_slot[s].u_sram.u_macro``
Voxel banks A and B         RM_IHPSG13_1P_512x64_c2_bm_bist   8      784.48 x 191.34  ``u_peak/u_bank_a.u_macro``,
                                                                                      ``u_peak/u_bank_b.u_macro``
Frame store even and odd    RM_IHPSG13_1P_256x64_c2_bm_bist   8      784.48 x 118.78  ``u_fstore/u_even.u_macro``,
                                                                                      ``u_fstore/u_odd.u_macro``
==========================  ================================  =====  ===============  ======================================

Every write is a whole 64-bit word, so A_BM is tied high. The BIST
inputs are tied low and A_DLY is tied high, as the macro's datasheet
requires. A_REN is the inverse of A_WEN. Each DOUT bus goes straight
into a register placed at the macro's pins, and each SRAM input comes
from a register placed near the macro.

1.3 Size
--------

The first estimates were about 14,000 cells for each partition and
11,000 for the top's own logic, with 51 geometry nodes. The frozen RTL
synthesizes with GEOM_NODES = 51 to 10,530 cells for the partition and
13,428 for the top (the synthesis of runs part-route-4 and top-route-3,
run record clean-build-1). These figures replace the estimates as the
planned sizes. The four partitions and the top then hold 55,548
synthesized cells, against 67,000 in the first estimates.

A count is the number of standard cells in the synthesis report's
hierarchy total, less the SRAM macros and, at the top, the four
partition instances. It includes the mapper's buffers (721 in the
partition, 866 at the top) and the tie cells (9 and 8, one of each kind
in a unit at most). The floorplan removes the synthesis buffers, and
placement adds scan, tie, repair and clock-tree cells, so the released
partition (run part-route-6) holds 14,521 cells and the routed top of
release 1.2 (run release-3) 19,587 (19,911 in release 1.1, run
release-2).

The share of each unit is given below. It was read from the synthesized
netlists of those two builds with a hierarchical Yosys ``stat``, which
gives the same totals as the flow's own synthesis reports. Synthesis
keeps the hierarchy of every unit and dissolves the wrappers into the
unit around them, so the two reset synchronizers (``vsa_rst_sync``)
count in the top's own cells.

=====================  =======  =========  ===========  ==================================================
Unit                   Cells    Registers  Clock gates  Main content
=====================  =======  =========  ===========  ==================================================
``vsa_geom``           7,098    1,279      102          node table of 51 x 21 bits (1,071 registers), corner
                                                        read and readback multiplexers, three interpolation
                                                        stages (208 registers)
``vsa_peak``           1,196    301        0            bank input registers (86), DOUT captures (128),
                                                        peak compare and parity, drain output (75)
``vsa_lawint``         904      156        0            five voxel stages beside the frame SRAMs, byte
                                                        select, one 8-bit by 4-bit interpolation
``vsa_fstore``         842      350        0            broadcast input register (74), SRAM input
                                                        registers (148), DOUT captures (128)
``vsa_pctl``           487      122        0            sweep sequencer, bank state, credit counter,
                                                        register bus and parity count
``vsa_part`` own       3        0          0            buffers and a tie cell
Partition              10,530   2,208      102
``vsa_drain``          4,848    1,331      14           receiver of 14 x 65 bits (910 registers) with its
                                                        read multiplexer, pair stations (132), merge, skid
                                                        and output registers, slice header
``vsa_intake``         2,464    739        8            FIFO of 8 x 65 bits on fl_clk (520), ring port
                                                        registers (89), two tags, synchronizers and the
                                                        reset handshake
``vsa_encoder``        2,178    392        0            32-bit position counter, 34-bit bin tracker with
                                                        every sum and compare registered, output copies
``vsa_bcast``          1,443    551        5            station S1 (77) and four S2 copies (308), read
                                                        pipeline, slice state
``vsa_ahb``            1,380    271        2            address capture, register file, register-bus
                                                        stations of the two column pairs
``vsa_ring``           1,094    631        8            SRAM input and DOUT capture registers of four
                                                        slots (560), slot tags (64)
``vsa_top`` own        21       5          0            reset synchronizers, partition reset register
Top                    13,428   3,920      37
=====================  =======  =========  ===========  ==================================================

The first estimates give one figure for each level and no split by
unit, so each level is compared with its estimate through what each of
its units must hold.

The partition comes out 3,470 cells under its estimate. Everything in
it that grows with the frame or the slice, the frame copy and both voxel
banks, lives in its four SRAMs. ``vsa_fstore`` and ``vsa_peak`` therefore
hold only the registers around the macros (the input registers, the
DOUT captures at the pins and the port registers), 2,038 cells between
them. The geometry table is the one store in flip-flops, and it is two
thirds of the partition. Each node keeps 21 bits (9-bit law, 11-bit
sample and the covered flag) in registers clocked through one gate per
word, so a node costs 21 registers and two clock gates and needs no
load multiplexer per bit. Most of the unit's logic is the multiplexer
that reads four corner nodes in every cycle and the readback
multiplexer of the register bus. ``vsa_lawint`` and ``vsa_pctl`` follow
the one-voxel-per-cycle datapath of 8-bit amplitudes and stay under
1,000 cells each.

The top comes out 2,428 cells over its estimate, in three units:

- ``vsa_drain`` is the largest unit of the top (36%). One receiver
  serves the four partitions through a credit loop of 11 cycles (section
  2.3), so it holds 14 words of 65 bits in flip-flops with a 14-way read
  multiplexer, and the merge, skid and output registers add three more
  64-bit words. It replaced one FIFO for each partition, which held
  3,120 flip-flops.
- ``vsa_encoder`` holds 392 registers. The position is a 32-bit counter
  whose bits toggle on reduction terms rather than a carry chain, and
  the bin tracker forms four 34-bit sums and two 34-bit compares, each
  registered, so that no path holds more than one adder.
- ``vsa_intake`` keeps its 8-word clock-crossing FIFO in flip-flops (520
  registers), which is the depth that lets the link run at one word per
  fl_clk cycle across the pointer synchronizers (section 3.4).

The broadcast adds one copy of station S2 for each partition (section
2.2), and the ring holds its frames in SRAMs, so its cells are the
registers around the four macros.

No function was added or left out to reach either figure. The trial
synthesis of the accepted node counts (run record GEOM_NODES trial
synthesis) put 27, 34 and 51 nodes all under 14,000 cells, and 51, the
nearest, is kept.

2 Frame timing
==============

2.1 Frame period
----------------

A frame is broadcast from its ring slot into the frame stores of all
four partitions at one word per cycle, and then every partition sweeps
its 2,048 voxels at one voxel per cycle. The next broadcast starts once
the last frame-store read of the sweep has been issued in all four
partitions, so the broadcast of one frame never overlaps the sweep of
the previous one. The latencies between these steps are budgets that
the RTL must meet. The table below gives each one and their sum, which
must stay within the 2,600 cycles of the specification.

=================  ===========================================  ===========================================  =========
Interval           From                                         To                                           Cycles
=================  ===========================================  ===========================================  =========
Broadcast          ring read of word 0                          ring read of word 511                        511
ctl\_ path         ring read of word 511                        ctl_frame in the partition input register    5 to 6
Partition start    ctl_frame in the partition input register    first frame-store read                       8 max
Sweep              first frame-store read                       last frame-store read                        2,047
st\_ return        last frame-store read                        st_ready in the top input register           2
Top restart        st_ready in the top input register           next ring read of word 0                     6 max
Frame period                                                                                                 2,580 max
=================  ===========================================  ===========================================  =========

The ctl\_ path takes at least 5 cycles because ctl_frame must reach the
partition one cycle after the last bc\_ word (section 2.2). The
partition start covers the six-cycle broadcast, since the last word is
written into the frame store 6 cycles after its ring read and the first
sweep read must come after that write. The frame period is therefore at
most 2,580 cycles, 20 cycles inside the specification's limit. The
workload run of the testbench measures it as ``bench_cycles_per_frame``.

A partition that waits for its bank (section 3.2) issues its sweep
later than the others. The top therefore restarts only after st_ready
has arrived from all four partitions.

2.2 Broadcast stations
----------------------

The specification allows 6 cycles from a ring read to the frame-store
write, and all four partitions must write in the same cycle. The stations
below use all six in every partition.

======  ===========================================  ==============================
Edge    Register                                     Place
======  ===========================================  ==============================
t       ring SRAM samples the read address           southeast region
t+1     DOUT capture at the ring slot's pins         southeast region
t+2     station S1, slot select                      east end of the spine
t+3     station S2, one copy per partition           spine, beside that
                                                     partition's bc\_ pins
t+4     partition bc\_ input register                partition port strip
t+5     frame-store A_DIN register                   frame band, at the SRAM pins
t+6     frame SRAM samples A_DIN                     frame band
======  ===========================================  ==============================

Five of these registers are placed by rules that hold for any
partition. The ring's DOUT must be captured at its pins (section 5), a
partition input goes straight into a register, and SRAM inputs come from
registers beside the macro. The remaining two, S1 and S2, carry the
word along the spine. S1 joins the four slots into one bus at the
spine's east end. S2 sits beside each partition's pins, so the top's
share of every bc\_ port path is the same short path in all four
placements, and the partition's budget need not grow with distance.

The far pair sets the count. The lengths below are taken from the
floorplan of section 6, and the delays use an estimate of 0.3 ns per mm
for a buffered Metal3 or Metal4 route at the slow corner (the kit's
0.103 ohm per square at 0.2 um width, a sg13g2_buf_8 every millimetre and
an assumed 0.2 fF/um with coupling). Register overhead is 0.45 ns of
clock-to-Q and 0.20 ns of setup (sg13g2_dfrbp_1, slow corner), and every
hop carries 0.25 ns of uncertainty and 5% OCV on the data path.

=============  ===========================  ==================  =====================
Hop            Far pair (u_part0, u_part2)  Near pair           Slack, far pair (ns)
=============  ===========================  ==================  =====================
t+1 to t+2     1.9 mm, 4:1 slot select      1.9 mm              6.4 (estimate)
t+2 to t+3     1.3 mm                       0.2 mm              6.8 (estimate)
t+3 to t+4     0.1 mm                       0.1 mm              see section 9
t+4 to t+5     2.4 mm inside the partition  2.4 mm              6.6 (estimate)
=============  ===========================  ==================  =====================

Wire delay alone does not force a station, since even the far pair's
whole route of about 5.7 mm takes about 1.7 ns (estimate). What the far
pair needs is S2. Its bc\_ pins lie about 1.3 mm from S1, and without S2
the top's share of its bc\_ port paths would be that long while the
near pair's stays under 0.2 mm, so one budget would have to cover both.
For the near pair alone, S1 already stands beside its pins and S2 could
be dropped. Every partition writes in the same cycle, so the near pair
keeps S2 as well. A budget that starves the far
pair shows first as the S1 to S2 path.

The ctl\_ lines run through the same stations as bc\_, one cycle behind
the last word, so that a partition sees ctl_frame only after the last
word of its frame.

2.3 Drain
---------

A closed slice leaves as one header word and 2,048 voxel words, in
partition order. Each partition sends one drain word for each dr_credit
pulse. The top requests all four partitions together and then credits
them in turn, so one receiver of 14 words at the spine's west end
serves all four. The two partitions of a column pair face each other
across the spine, and one station register between them takes the
words of either. Only the partition that holds credits sends, so the
spine carries one word from each pair. The
credit round trip (top credit register, partition input register, bank
read, DOUT capture, partition output register, pair station, receiver)
is 11 cycles, so 14 words keep the output at one word per cycle within
a partition. The next partition gets its first credit once the last
word of the one before has reached the receiver, which costs at most
12 cycles at each of the three changes. A slice then leaves in at most
2,049 + 12 + 3 x 12 = 2,097 cycles with vo_ready held at 1, which the
workload run measures as drain_cycles_per_slice. That is
less than one frame period, so a run of one-frame slices is drained
without stalling the sweep as long as vo_ready is 1 in at least 82% of
the cycles (2,097 / 2,568).

The receiver replaces one FIFO for each partition, which held 3,120
flip-flops and did not fit the spine beside the partitions (placement
run top-place-2).

3 Slices, pausing and intake
============================

3.1 Closing a slice
-------------------

A slice is closed at a frame boundary, when the next frame's bin
differs from the slice's bin or when CTRL.CLOSE is pending. An idle
assembler counts as a frame boundary, so a close written after the last
frame of a scan takes effect at once. The top then sends ctl_close on
the partition bus, with no frame behind it. Each partition closes its
accumulating slice after the last voxel write of the frame being swept,
if any, and pulses st_closed, after which the top requests the drain.
A close of a slice that holds no frame is ignored, both by the top and
by the partitions.

3.2 Bank hand-over
------------------

The bank select travels with each voxel down the sweep pipeline, so the
swap takes effect with the first voxel of the new slice's first frame.
Each partition holds that first voxel until its target bank has been
read out completely by the drain. The broadcast of the frame into the
frame stores goes ahead meanwhile, and only the sweep waits. The
first frame of a slice writes every word of the bank without reading it,
so a drained bank never needs clearing.

3.3 Pausing
-----------

STATUS.PAUSED is the broadcast's acknowledgement, after CTRL.ENABLE has
been written 0, that it will start no further frame and that every frame
it started has finished in all four partitions, which means swept and
written back. One register in ``vsa_bcast`` holds it, and the same
signal is read in STATUS and gates the acceptance of geometry writes in
``vsa_ahb``. A write of CTRL.ENABLE = 1 counts as ending the pause from
the cycle in which it completes, for the status bit and the write gate
alike, so a status read and a geometry write that follow each other
always agree.

A ctl_frame or ctl_close takes 2 cycles from S1 to the partition's input
register, and the partition must raise st_busy within 5 cycles after
that. PAUSED therefore rises only when st_busy is low in every
partition, no frame is being broadcast, and 8 cycles have passed since
the last ctl_frame or ctl_close left S1.

3.4 Intake and encoder tag
--------------------------

The intake FIFO is 8 words deep with Gray pointers and two-stage
pointer synchronizers. The Gray write pointer follows the binary one an
fl_clk edge later (section 10.2), so a word reaches the read side about
one fl_clk cycle and 3 clk cycles after it is written, and the read
pointer takes about 3 fl_clk cycles to return. 8 words keep the link at
one word per fl_clk cycle. The clk side drains
faster than the link fills, so the FIFO is empty in normal operation.

A frame's encoder tag is the 16-bit bin of the encoder position at the
fl_clk edge on which the link accepts the frame's word 0. The fl_clk
side toggles a flag on that edge, the flag reaches clk through a
two-stage synchronizer, and the clk side then captures the bin. The
position itself is not kept with the frame. The tag is held until the
frame has been written to its ring slot, where it is stored with the
slot. Word 0 of the next frame can be accepted while the
last words of the current one are still in the FIFO, so the intake holds
two tags. A dropped or discarded frame drops its tag. The clk side
counts the tags that it takes in a two-bit Gray count, which returns to
fl_clk through a two-stage synchronizer, and the fl_clk side subtracts
the count's advance from its open tags. A one-word frame's tag and the
next frame's can be taken in consecutive clk cycles, less than one
fl_clk period apart, and both still arrive, because the count never
advances by more than the two open tags. fl_last travels
with each word through the FIFO, so the length check and the discard
after a reset are made on the clk side.

4 Clocks and modes
==================

4.1 Clocks
----------

The design has two clocks, listed below with their SDC names.

======  ======  ===================  ===============  ==================
Clock   Port    Functional period    Shift period     Uncertainty
======  ======  ===================  ===============  ==================
clk     clk     8.5 ns (117.6 MHz)   40 ns (25 MHz)   0.25 ns setup,
                                                      0.05 ns hold
fl_clk  fl_clk  12.5 ns (80 MHz)     40 ns (25 MHz)   0.35 ns setup,
                                                      0.05 ns hold
======  ======  ===================  ===============  ==================

The AHB slave runs on clk. fl_clk is asynchronous to clk in both
modes, and the only paths between them are the intake FIFO's pointers
and words, the encoder tag flag and its acknowledgement, and the reset
handshake. Each of them is
either a two-stage synchronizer or a FIFO word held stable while its
pointer crosses, and each is bounded by set_max_delay. The encoder
inputs are asynchronous and synchronized, and their paths are bounded
the same way, because a quadrature input has no clock to time it
against.

4.2 Modes
---------

Each level has one SDC per mode, set by the two test inputs below.

=======  =======  =========  ==============================================
Mode     scan_en  test_mode  Behaviour
=======  =======  =========  ==============================================
func     0        0          functional operation at the periods above
shift    1        1          chains shift at 25 MHz, every clock gate is
                             enabled through its test enable, synchronized
                             resets are held inactive
=======  =======  =========  ==============================================

Both levels hold the two test inputs by case analysis in each mode's
SDC, at 0 in func and at 1 in shift, so no path from either input is
timed in either mode. The partition's functional SDC lists them with the
scan inputs, where that group's budget has no effect on them. The hold
checks of the scan inputs (SCD) stay active under
the functional case analysis, so the flow repairs hold on the shift
paths while it closes func.

4.3 Clock plan
--------------

Each level builds its own tree. Inside each partition the SRAM clock
pins are tapped from the tree 0.4 ns ahead of the registers (planned
offset, slow corner), which buys setup on every DOUT path and hold on
every SRAM input (section 5). The ring SRAMs of the top get the same
offset. The offset shrinks with the tree's delay at the fast corner,
and section 5 allows for half of it there (estimate).

The top's tree delivers clk to each partition's clk pin early by that
partition's own insertion delay, so that the partition registers and
the top registers on each port path arrive within 300 ps of each other,
in all four placements. Only flat timing across both levels shows that
skew, and it is checked there. fl_clk has a tree of its own in the
southeast region.

The top sets each partition tap early by the registers' mean arrival
that the partition's views measure at each corner on the sign-off's
extraction (``vsa_part_<corner>.clock``, 1.724 ns at slow in run
part-route-6). The partition's port registers sit 0.12 to 0.28 ns after
that mean, apart from two near it (``vsa_part_slow.ports``). Each
placement is therefore aimed at the middle of the range that its
register pairs across the ports span, at the slow corner, so that the
largest distance of either sign is smallest. The register that releases
the partitions' rst_n stands in the spine between their rst_n pins and
is clocked by the spine's tree. In release 1.0 every one of the 1,544
register-to-register port paths has its registers within 300 ps at slow
and fast in both modes (-0.299 to +0.243 ns at slow, run release-1),
the widest u_part1's bc_data[46], 1 ps inside the limit. Release 1.1
(run release-2) missed it on 6 paths at slow (u_part1's bc_data[46] at
-0.373 ns): on the extraction the partitions' register means came out
0.02 to 0.14 ns ahead of the middle of their port ranges, against under
0.02 ns on the placement estimate that the tree stage aims by, and the
ranges are about 0.5 ns wide. The top's final stage therefore measures
each partition's range again on the route stage's extraction and moves
the tap onto a tree net of the right arrival, or adds or removes buf_8
stages ahead of it (about 0.11 ns each at slow). In release 1.2 (run
release-3) every port path passes, at slow and fast in both modes, the
widest 0.267 ns (u_part3's st_ready at slow), and in release 1.3 (run
release-5) the widest is 0.277 ns (u_part1's st_ready at slow).

The tree builder hangs a few registers and clock gates straight on a
branch net whose buffer can stand across an SRAM from them. Every
register or clock gate of the partition more than 120 um from its
clock driver, and of the top more than 300 um, gets a buffer of its
own beside it, so each clock pin stays under the 150 ps slew limit at
typical.

The top taps each partition's clk pin and each ring SRAM against the
registers' mean arrival, and the partition taps load the trunk and move
that mean later. Each tap is therefore padded once more, with buf_8
stages of about 0.09 ns, against the mean measured with every tap in
place.

The four ring SRAMs stand in one column in the southeast region and
block Metal1 to Metal4, so a clock wire between two of the channels
that they leave has to go round the column's end, which the placement
estimate does not see. The top's tree stage therefore splits the
southeast sinks into bands cut at the SRAMs' middles, each with a root
in its channel fed from the trunk, and measures every tap's distance
with the detour round the column. The final stage aims each ring SRAM's
tap again on the route stage's extraction, as it does a partition's.

The trunk is a sg13g2_buf_16 every 300 um from the clk pin along the
middle of the spine, round the top of the column 19.4 um above it, down
40 um east of the column and west to the encoder's root. The strip
between u_part1 and the column carries the ring's data to the spine,
and with the trunk there the global router took the trunk net round the
whole column (0.43 to 0.70 pF between two trunk buffers 380 um apart,
over 1 ns of slew at slow).

A partition's clk pin loads the net that its tap hangs from, so moving
or padding the tap changes the arrival of that net's other loads too.
The final stage's first aim therefore corrects half of each partition's
error. After the route it extracts the top in a session of its own and
measures the plan, with 10 ps of guard inside the bounds for SRAM lead
(0.30 to 0.50 ns) and clock slew (0.23 ns), and 20 ps inside the 300 ps
between port registers. The partition's view gives its registers' mean
for an ideal clk source, while a tap at the top drives the pin with
0.10 to 0.17 ns of slew and slows the partition's root buffer. Flat
timing of run release-4 put the registers 0.019 to 0.036 ns after the
view's mean, in proportion to that slew, so the final stage adds 0.21
times the pin's slew to the view's mean. The rest of the difference
between the stage's extraction and the sign-off's was up to 0.014 ns on
a register pair, hence the wider guard. A tree outside them is aimed again on that extraction, at most
three times. Each round moves taps, adds one buf_8 stage to a tap at
most, and gives a tap under half a stage off its aim the drive (buf_2 to
buf_16) that brings it nearest. When every round misses, the round
nearest the bounds goes on, and the close phase stops the stage if its
tree lies outside the bounds without the guard.

On the sign-off's parasitics the ring SRAMs lead the top's registers by
0.302, 0.342, 0.422 and 0.423 ns in release 1.0 (run release-1), within
the 0.3 to 0.5 ns that the own clock-tree check accepts. In release 1.1
(run release-2) slot 0 arrived 0.268 ns after the registers' mean and
slot 3 led by only 0.017 ns: their taps hung on nets routed round the
column's end (runs/top-route-8.rst). In release 1.2 (run release-3)
they lead by 0.373, 0.373, 0.369 and 0.369 ns, and in release 1.3 (run
release-5) by 0.416, 0.414, 0.420 and 0.419 ns. In the partition the
tree stage aims each SRAM tap on the placement estimate, and the final
stage aims it again on the route stage's extraction, which sees the
branch wires that run round the SRAMs: the frame stores lead by 0.417
and 0.364 ns and the voxel banks by 0.410 and 0.432 ns (run
part-route-6; 0.185 and 0.296 ns in run part-route-5, aimed on the
estimate only).

Clock gates sit behind ``vsa_clkgate`` at both levels. Each partition
gates every word of its geometry table, the law word and the sample
word of each node, which are written only while the assembler is
paused (102 gates at 51 nodes). The top gates the ring SRAMs' data and
DOUT capture registers, the broadcast stations S1 and S2, the entries of
the intake FIFO and of the drain receiver, and the register-bus
stations (37 gates).

4.4 Clock gates
---------------

Every clock gate of the top is placed with the registers that it
clocks, at the end of placement and before the tree is built
(flow/top/clock_gates.tcl). A gate's sinks are the registers, and any
further gate, reached from its output through buffers and inverters.
The rule below holds for every gate, and the top's floorplan check
measures it on the placed database.

* The gate lies inside the bounding box of its sinks.
* The gate lies in its sinks' fence where they share one, and in no
  other fence.
* The gate's centre lies within the depth of the deepest station fence
  of the floorplan (64.26 um, station S1) of its sinks' centroid. A
  station's registers lie within that depth of each other, so a gate
  that close to their centroid is as near to them as they are to one
  another.

A gate is a sink of its group's tree, so the registers behind it
arrive later than the group's free registers by the gate's delay and
its own branch. The tree stage therefore measures each gate's
registers against its group's mean at slow and, where they lie more
than 0.08 ns off, takes the gate's clock from the tree net within
300 um that brings them nearest that mean.

The ring's data-in registers, which drive the SRAMs' A_DIN, get one
buf_8 stage ahead of their gate, about 0.1 ns at slow. Their setup has
over 6 ns to spare, and the later clock saves one of the two delay
cells that the SRAM's hold time (0.98 ns at slow, 0.38 ns at fast)
asked of 166 of the 256 A_DIN pins in release 1.2.

4.5 Clock-path slew
-------------------

Both top SDCs limit the slew on every clock path to 0.23 ns
(``set_max_transition -clock_path``). The sign-off allows 150 ps at
register clock pins at typical. The platform Liberty's clock buffers
(sg13g2_buf_8 and sg13g2_buf_16) switch with 1.54 times the typical
output transition at slow for loads of 0.19 pF and more, so a tree that
meets 150 ps at typical reaches 0.231 ns at slow. The limit is that
figure rounded down, and it holds at every pin of the trees at every
corner, buffer and clock-gate inputs included.

The tree stage repairs every clock net to 0.17 ns at slow on the
placement estimate, because the extraction read up to 1.33 times the
estimate (ninetieth percentile) on release 1.2's tree. The final stage
holds the routed tree to 0.22 ns on its own extraction, and the
project's clock-slew check reads every pin of the top's trees in both
modes at slow, typical and fast on the sign-off's extraction.

The partitions' trees were released before the limit and their SDC
carries none. Their worst clock pin reads 0.270 ns at slow in the flat
run of release 1.2 (``clkbuf_0_clk/A`` of each partition), over the
top's limit, and 0.195 ns at fast.

5 SRAM timing
=============

The read and hold margins of the SRAMs come from the kit's Liberty
views. The figures below were read at a clock slew of 0.1072 ns, a data
slew of 0.0616 ns and a DOUT load of 0.0100 pF, which are table points
near the planned slews. The 512x64 and 256x64 macros carry identical
setup and hold tables, so one column serves both.

============================  =====================  ======================
Figure                        slow_1p08V_125C (ns)   fast_1p32V_m55C (ns)
============================  =====================  ======================
clock-to-DOUT, 512x64         6.48 (6.31 to 6.73)    2.37
clock-to-DOUT, 256x64         5.22 (5.04 to 5.46)    1.91
A_ADDR setup                  -0.64                  -0.21
A_ADDR hold                   0.89 (up to 1.38)      0.36
A_DIN setup                   -0.81                  -0.25
A_DIN hold                    1.03 (up to 1.22)      0.40
============================  =====================  ======================

The bracketed ranges span the whole table. Rise and fall were both read,
and the worse one is given.

The read margin is the DOUT path into its capture register. With the
0.4 ns offset, the 8.5 ns period, 0.25 ns of uncertainty, 5% OCV on the
DOUT delay, 0.20 ns of register setup and 0.05 ns for OCV on the
diverging clock branches, the slow-corner slack is 8.5 + 0.4 - 0.25 -
1.05 x 6.48 - 0.20 - 0.05 = 1.60 ns for a 512x64 and 2.92 ns for a
256x64. At the slowest clock slew in the table the 512x64 keeps 1.45 ns,
and without the offset it would keep 1.20 ns. No logic may stand
between DOUT and its register.

The hold margin is the path from a register into A_ADDR or A_DIN. The
SRAM clock arrives 0.4 ns early, so the data must take at least the
hold figure plus 0.05 ns of uncertainty less 0.4 ns. With 0.41 ns of
clock-to-Q after a 5% early derate and 0.05 ns for OCV on the branches,
A_DIN needs 1.03 + 0.05 - 0.40 - 0.41 + 0.05 = 0.32 ns of added delay at
the slow corner, and up to 0.51 ns at the slowest slews. That covers
about 300 pins per partition (34 address, 256 data and 12 enable inputs).
At the fast corner, with the offset halved to 0.2 ns (estimate), A_DIN
needs 0.40 + 0.05 - 0.20 - 0.18 + 0.03 = 0.10 ns (0.18 ns of derated
clock-to-Q and 0.03 ns of branch OCV), so the slow corner sets the
padding. Setup on these inputs is not at risk, because their
setup figures are negative and the paths are short.

6 Floorplan
===========

6.1 Partition outline
---------------------

The partition is sized from its four SRAMs, its placed cells and the
specification's 53% utilization.

==========================================  =====================
Input                                       Value
==========================================  =====================
SRAM area (2 x 512x64, 2 x 256x64)          0.4866 mm2
Standard cells after tree and repair        0.263 mm2 (estimate)
Utilization                                 53%
Width (784.48 um SRAM and two corridors)    960.00 um
Row height                                  3.78 um
==========================================  =====================

The plan's first cut assumed 0.40 mm2 of cells, which gave an outline
of 960 x 1,742.58 um. The first placement at that outline (run
part-place-1 in the run record) held 0.2339 mm2 of cells with scan
flops and repair buffers, 43.1% of its core. The clock tree and the
hold cells of the SRAM inputs add about 0.030 mm2 (estimate), so the
area needed is (0.4866 + 0.263) / 0.53 = 1.414 mm2. At a core width of
959.04 um this is 1,474.5 um, rounded to 390 rows. The outline is
therefore 960.00 x 1,474.20 um (1.415 mm2), at 53.0% utilization after
the tree. The width is 2,000 Metal2 tracks and the height 3,510 Metal3
tracks, so every pin lies on track in both R0 and MX.

The outline is frozen, and the figures above are those it was derived
from. The partition as built is larger than that derivation assumed.
It synthesizes to 10,530 cells (section 1.3), and routed in run
part-route-4 it holds 16,216 cells of 0.291 mm2, which fill 55.0% of
the core against the specification's 53%. Of that area, 1,805 tie
cells took 13,100 um2 and the buf_16 clock buffers behind the geometry
nodes' gates 13,900 um2. The flow has since shared each tie cell among
up to eight neighbouring loads and drives those gated clocks with
buf_4. The first release (run part-route-5) held 14,850 cells of
0.271 mm2, 53.56% of the core, 0.06 points over the accepted band. The
second (run part-route-6) holds 14,521 cells of 0.265 mm2, 53.13% of
the core, within the band: its final hold repair keeps a margin of
0.05 ns and a hold ECO pads what the route leaves (276 delay cells in
that stage before, 42 now), and the global-route stage no longer
repairs setup on its estimate, which read 1.7 ns worse than the
extraction.

6.2 Partition bands
-------------------

The partition is stacked from its port edge upward as below (R0, y of
each lower edge). Every SRAM pin edge faces a band, and every pinless
edge keeps a halo of less than 10 um.

====================  ========  ===========  ==============  ===================================
Band                  y (um)    Height (um)  Orientation     Contents
====================  ========  ===========  ==============  ===================================
Port strip            0.00      98.28                        26 rows of port registers
Halo                  98.28     3.78                         no cells
Voxel bank A          102.06    191.34       MX, pins up
Voxel band            293.40    190.44                       peak-hold, parity, drain read
Voxel bank B          483.84    191.34       R0, pins down
Gap                   675.18    3.96                         no rows
Frame store even      679.14    118.78       MX, pins up
Frame band            797.92    557.42                       geometry, interpolation,
                                                             law interpolation, control
Frame store odd       1355.34   118.78       R0, pins down
Margin                1474.12   0.08
====================  ========  ===========  ==============  ===================================

The port strip holds the 192 port registers with their scan muxes and
hold padding, each group beside its pins. Its depth is set by the
densest group. The 74 bc\_ registers and their padding take about
6,000 um2 (estimate) beside the east corridor, and 26 rows over about
110 um of width hold them at under 60% local density.

The two bands share the remaining 747.86 um in proportion to the cell
area of a trial synthesis with GEOM_NODES = 51, before scan and repair.
The frame band takes about 155,400 um2 (geometry 118,300, frame store
14,600, law interpolation 13,900, control 8,600), and the voxel band
about 30,000 um2 (peak-hold 22,700 and the hold delay cells of the bank
inputs). The voxel band keeps 190.44 um because the two banks' 400
pins face it, and the frame band takes the rest, 557.42 um, where its
cells sit at about 35% local density.

The frame stores' data registers are fed by the broadcast register in
the port strip. Left to the global placer, the even store's registers
sat in the voxel band, about 340 um from the store's pins behind bank B
and the store itself, and each register drove its A_DIN pin round the
macro. After global placement, each register that drives an A_DIN pin
is moved two rows off that pin, in the band that the pin faces, with
its hold multiplexer one row further. The long wire is then the
broadcast register's, into standard-cell inputs.

6.3 Corridors and net budget
----------------------------

The SRAMs block Metal1 to Metal4, and Metal5 runs east-west, so every
north-south net passes in the two side corridors. The SRAMs stand at
x = 87.84 um, which leaves corridors of 87.84 um (west) and 87.68 um
(east). A corridor holds 183 tracks on each of Metal2 and Metal4 at the
0.48 um pitch. Derated to 35% on Metal2 and 85% on Metal4, as global
routing adjusts them, that is 219 usable tracks. The net budget is 150
nets per corridor in each segment, 68% of the usable tracks.

The nets are counted from the port list in the interface definition
(section 6). The pins are grouped so that the drain and the register
bus use the west corridor, toward the volume output and the AHB slave,
and the broadcast, frame control and status use the east corridor,
toward the ring. Clock, reset, scan enable, test mode and the two chains
are allowed 12 nets per segment, half on each side.

===============================================================  ======  ======  ==========
Segment                                                          West    East    Budget
===============================================================  ======  ======  ==========
Port strip to voxel band (beside bank A)                         117     87      150 each
Voxel band to frame band (beside bank B and frame store even)    73      111     150 each
===============================================================  ======  ======  ==========

The first segment carries all 192 registered port nets. The second
carries the 124 port nets that serve the frame band (bc\_, ctl\_, cfg\_
and st\_), about 30 nets of voxel stream (amplitude, time of flight,
covered, valid, first frame, bank select and word address), 12 for
parity reports and 6 of control. cfg\_ is kept at 16 bits each way to
stay within the budget. The smallest corridor that meets it is about
69 um, so 88 um leaves room for hold padding and detours.

6.4 Die and placements
----------------------

The die is an L, 3,336.00 um wide and 3,199.14 um tall, with the
beamformer in a northeast notch of 1,334.40 x 1,599.36 um, which is 40%
of the width and half the height. Its area is 3,336.00 x 3,199.14 -
1,334.40 x 1,599.36 = 8.54 mm2. The height is two partitions and the
spine, with 20.16 um at the south and north edges, and every edge lies
on the 0.48 um (x) and 0.42 um (y) grid. The arm west of the notch is
2,001.60 um wide, and holds two partitions with a channel between them.

The four placements are listed below. Every origin is a multiple of
0.48 um in x and 0.42 um in y, so one LEF presents its pins on track in
every placement.

==========  =======  =====  ==================  ===========  ========
Instance    Columns  Arm    Origin (um)         Orientation  Distance
==========  =======  =====  ==================  ===========  ========
u_part0     0-15     south  (19.68, 20.16)      MX           far
u_part1     16-31    south  (1019.52, 20.16)    MX           near
u_part2     32-47    west   (19.68, 1704.78)    R0           far
u_part3     48-63    west   (1019.52, 1704.78)  R0           near
==========  =======  =====  ==================  ===========  ========

The channel between the partitions of a pair is 1,019.52 - 979.68 =
39.84 um, within the specification's 40 um, and holds no cells. The
south pair spans y = 20.16 to 1,494.36 and the west pair y = 1,704.78 to
3,178.98. The east edge of the near pair, at x = 1,979.52, leaves
22.08 um to the notch.

6.5 Top regions and pins
------------------------

The spine is 210.42 um tall (y = 1,494.36 to 1,704.78). It runs from the
west edge to the southeast region, and all four partitions face it with
their port edges (MX in the south arm, R0 in the west arm). It carries
the AHB slave, the drain receiver and the volume output at its west
end, the drain and cfg\_ stations beside each partition, and the
broadcast stations.

Metal3 and Metal5 are the top's only horizontal signal layers, and the
spine carries the broadcast, drain, register and scan nets along its
length on them. The global router keeps back 30% of Metal3 and 10% of
Metal5 at the top, against the partition's 50% and 15%, since the top's
cells stand at about half the partitions' density. A global route that
overflows is routed once more with half that reserve (15% and 5%), and
the final stage routes its repair with the half reserve as well.

The southeast region lies below the notch (x = 1,979.52 to 3,336,
y = 0 to 1,599.78). It holds the intake along the notch floor, the four ring SRAMs
as two facing pairs stacked near the spine's east end, the broadcast
control between the pairs and the encoder decoder on the south edge.
No top-level signal is routed over a partition.

The ring SRAMs stand in one column at x = 2,080.32 um, 100.80 um east of
the region's west edge, so that a strip west of them leads the
broadcast to the spine and a strip east of them holds the intake beside
the link pins. Within each pair the upper SRAM is R0 (pins down) and
the lower one MX (pins up), so both pin edges face the 120.96 um band
that holds their input and DOUT capture registers. The pairs' pinless
edges face each other across a gap of 30.24 um (90.72 um from release
1.7 on, section 14.3). Their origins up to release 1.6 are listed
below.

===================================  ======================  ===========
Instance                             Origin (um)             Orientation
===================================  ======================  ===========
``u_ring/g_slot[0].u_sram.u_macro``  (2,080.32, 1,369.62)    R0
``u_ring/g_slot[1].u_sram.u_macro``  (2,080.32, 1,057.14)    MX
``u_ring/g_slot[2].u_sram.u_macro``  (2,080.32, 835.38)      R0
``u_ring/g_slot[3].u_sram.u_macro``  (2,080.32, 522.90)      MX
===================================  ======================  ===========

The top-level pins are placed as below. The west pins lie within the
spine's height, and the link pins on the notch floor between the ring
SRAMs and the east edge.

=============  =================================================  ==============================  ===================
Interface      Ports                                              Edge                            Layer, pitch
=============  =================================================  ==============================  ===================
Frame link     fl_clk, fl_rst_n, fl_valid, fl_ready, fl_data,     notch floor (y = 1,599.78),     Metal2, 2.40 um
               fl_last                                            facing the beamformer
AHB-Lite       ``h*``                                             west                            Metal3 and Metal5,
                                                                                                  0.84 um
Volume output  vo_valid, vo_ready, vo_data, vo_last               west                            Metal3 and Metal5,
                                                                                                  0.84 um
Test, clock    clk, rst_n, scan_en, test_mode, scan_in, scan_out  west                            Metal3 and Metal5,
                                                                                                  0.84 um
Encoder        enc_a, enc_b                                       south, below the ring SRAMs     Metal2, 4.80 um
=============  =================================================  ==============================  ===================

7 Power
=======

The grid layers of each level are below.

=========  ======  ============================================  ==================
Level      Rails   Straps (width / pitch of each net, um)        Fed from
=========  ======  ============================================  ==================
vsa_part   Metal1  Metal5 over the SRAMs only (2.00 / 15.12),    its TopMetal1
                   TopMetal1 north-south (4.00 / 48.00)          supply pins
vsa_top    Metal1  Metal5 over the ring SRAMs (2.00 / 15.12),    bumps on TopMetal2
                   TopMetal1 (4.00 / 50.40) outside the
                   partitions, TopMetal2 east-west over the
                   die (10.00 / 200.00)
=========  ======  ============================================  ==================

The partition keeps Metal5 straps off its bands, because Metal5 carries
their east-west signals, and its Metal1 rails run east-west like Metal5
and join the TopMetal1 straps directly. The Metal5 straps over each SRAM
cross the macro's upright Metal4 supply pins at least twice for each
net. The partition's TopMetal1 straps are its supply pins, 20 for each
net over the full height.

The partition routes signals on Metal1 to Metal5, and the top up to
TopMetal1. The top joins its TopMetal2 straps to each partition's
TopMetal1 pins. The VDD and VSS straps of TopMetal2 stand 100 um apart,
so two wide lines are never closer than 90 um.

The drops of the two levels add, so the specification's 3% of static IR
drop per rail is shared out as 1.0% in the partition (12 mV at 1.20 V)
and 2.0% at the top (24 mV). The partition is judged fed at its own
TopMetal1 pins, and the top at bumps on a 200 um square grid for each
rail. Every TopMetal2 line wider than 5 um keeps 5 um from any line
that runs beside it for more than 50 um (the kit's TM2.bR), straps and
rings included.

The worst static IR drop measured by the sign-off is 0.030% in the
partition (run part-route-6) and 0.118% at the top (run release-3;
0.104% in run release-2), well inside both shares.

8 Scan
======

Both levels use full scan. Every flip-flop is replaced by its scan
version before the power grid, and the chains are stitched by location
after global placement, so their order follows the placement of each
build. The chains are listed below with their lengths in the clean
checkout's builds (runs part-route-4 and top-route-3) and in releases
1.0 to 1.2 (runs release-1 to release-3), which are the same.

============  ==============================  ========  ================
Top chain     Contents                        Flops     Clock
============  ==============================  ========  ================
0 to 7        chain c of u_partP is 2P + c    1,104     clk
8 to 10       top registers                   1,120     clk
11            top registers                   560       fl_clk
============  ==============================  ========  ================

ECO 1 adds its two registers to top chain 9, which then holds 1,122
flops (section 11.2).

Each partition has two chains of equal length over its 2,208 flops.
Chain 0 holds the west half of the flops and chain 1 the east half,
each beside its own scan_in and scan_out pins. A chain climbs the outer
column of its half and comes back down the inner one. The RTL ties
scan_out low, and stitching connects it to the last flop of its chain.
A chain never crosses a clock domain, and no chain ends on the first
stage of a synchronizer. Top chains 0 to
7 run from a top scan_in pin through one partition chain to a top
scan_out pin, with no top register on them, so no chain passes between
the top's tree and a partition's tree and none needs a lockup latch.
In the shift mode the synchronized resets are held inactive through
test_mode, and every clock gate is enabled through its test enable.

9 Port budgets
==============

The partition has one constraint set per mode, which must hold in all
four placements. Every budget counts from the mean clock arrival at the
registers. The first budgets, taken from the floorplan, are below.

==============================================  =========  =========  ===========
Ports                                           Max (ns)   Min (ns)   Mode
==============================================  =========  =========  ===========
Inputs (bc\_, ctl\_, dr\_, cfg\_, rst_n, scan)  4.0        -0.35      func
Outputs (st\_, dr\_, cfg\_, scan_out)            4.0        -0.35      func
All ports                                       10.0       -0.35      shift
==============================================  =========  =========  ===========

The maximum gives the top 4.0 ns and the partition 4.25 ns after
uncertainty. The top's worst need, for the far pair, is about 1.2 ns
(0.45 ns clock-to-Q, 0.3 mm of route, a buffer and 0.3 ns of skew, with
5% OCV), and the partition's about 1.4 ns, so both sides keep more than
2.5 ns (estimate). The minimum allows for 300 ps of skew between the two
trees plus 5% OCV on about 1 ns of diverging tree, so the side that owns
the register pads its own hold.

After the first flat run with extracted parasitics across both levels,
each port group's maximum is moved once so that the worst partition
slack and the worst top slack over the four placements are equal,
rounded down to 0.05 ns. The budgets are then frozen. Both sets are kept
in the budget record, with each instance's port slack.

The move was made from run flat-timing-2, which timed the clean
checkout's builds part-route-4 and top-route-3 on the sign-off's
extraction. A port's top slack is its flat slack less its partition
slack, and each group's maximum moved by half the difference of the two
worst figures (run rebudget-1). The second set, which the partition is
released under, is below. The minimum and the shift budgets did not
move.

=============================  =========  =========  ==========  ==========
Group (func)                   First set  Second     Partition   Top
                               max (ns)   max (ns)   slack (ns)  slack (ns)
=============================  =========  =========  ==========  ==========
Broadcast and frame control    4.00       3.55       +1.307      +2.109
Sweep status (out)             4.00       3.35       +2.235      +3.454
Drain request and credit       4.00       3.70       +1.666      +2.177
Drain data (out)               4.00       4.85       +1.867      +0.085
Register bus (in)              4.00       3.65       +1.771      +2.437
Register bus (out)             4.00       4.25       +2.223      +1.717
Reset                          4.00       3.10       +0.175      +1.972
Scan in                        4.00       4.40       +1.435      +0.581
Scan out                       4.00       4.85       +2.593      +0.867
=============================  =========  =========  ==========  ==========

The slack columns are the worst figures under the first set that the
move equalised (partition alone at slow, and the worst of the four
placements for the top).

9.1 Budget record
-----------------

First set: the budgets from the floorplan. Each instance's worst port
slack under it, from the first flat run on the sign-off's extracted
parasitics (run flat-timing-1, func mode; setup at slow, hold at fast):

==========  ==========  =========
Instance    Setup (ns)  Hold (ns)
==========  ==========  =========
u_part0     +0.597      +0.238
u_part1     +1.192      +0.186
u_part2     +0.578      +0.232
u_part3     +1.526      +0.233
==========  ==========  =========

No port misses its budget in any placement. The same set, under the
flat run of the clean checkout's builds part-route-4 and top-route-3
(run flat-timing-2, func mode; setup at slow, hold at fast), which the
move was taken from:

==========  ==========  =========
Instance    Setup (ns)  Hold (ns)
==========  ==========  =========
u_part0     +2.154      +0.393
u_part1     +2.053      +0.401
u_part2     +2.147      +0.432
u_part3     +2.016      +0.393
==========  ==========  =========

No port misses its budget in any placement there either.

Second set: the budgets of section 9, under which the partition was
released (run part-route-5). Each instance's worst port slack, from the
flat run of the release in the top built on it (run flat-timing-4,
top-route-5; setup at slow, hold at fast):

==========  ==========  =========  ===========  ==========
Instance    func setup  func hold  shift setup  shift hold
            (ns)        (ns)       (ns)         (ns)
==========  ==========  =========  ===========  ==========
u_part0     +0.975      +0.546     +26.209      +0.546
u_part1     +2.421      +0.570     +25.921      +0.570
u_part2     +1.861      +0.574     +26.241      +0.574
u_part3     +1.950      +0.508     +25.450      +0.508
==========  ==========  =========  ===========  ==========

The first set under flat-timing-2 read, in shift, +26.248, +25.553,
+26.308 and +25.516 ns of setup and the func figures for hold. No port
misses its budget in any placement under the second set.

The same release under the top of release 1.0 (run release-1, whose top
is run top-route-6, with the partitions aimed at their port registers)
gave the figures below.

==========  ==========  =========  ===========  ==========
Instance    func setup  func hold  shift setup  shift hold
            (ns)        (ns)       (ns)         (ns)
==========  ==========  =========  ===========  ==========
u_part0     +1.479      +0.492     +26.140      +0.492
u_part1     +2.312      +0.573     +25.812      +0.573
u_part2     +2.633      +0.546     +26.210      +0.546
u_part3     +2.278      +0.482     +25.778      +0.482
==========  ==========  =========  ===========  ==========

No port misses its budget in any placement.

The partition was built once more under the same budgets (run
part-route-6), with the SRAM taps aimed on the route stage's extraction
and a smaller final hold margin (section 6.1). Under the top of release
1.1 (run release-2) it gave the figures below.

==========  ==========  =========  ===========  ==========
Instance    func setup  func hold  shift setup  shift hold
            (ns)        (ns)       (ns)         (ns)
==========  ==========  =========  ===========  ==========
u_part0     +1.760      +0.536     +26.293      +0.536
u_part1     +1.707      +0.521     +25.821      +0.521
u_part2     +1.763      +0.512     +26.210      +0.512
u_part3     +1.726      +0.538     +25.943      +0.538
==========  ==========  =========  ===========  ==========

No port misses its budget in any placement. The registers of 6 of the
1,540 register-to-register port paths stood more than 300 ps apart at
slow there (u_part1's bc_data[46] at -0.373 ns, u_part3's
cfg_wdata[10] at -0.342 ns), since the top's tree aimed the partition
taps on its placement estimate (section 4.3). Under the top of release
1.2 (run release-3), whose final stage aims them again on the routed
extraction, the partition gives the figures below, and every port
path's registers lie within 300 ps.

==========  ==========  =========  ===========  ==========
Instance    func setup  func hold  shift setup  shift hold
            (ns)        (ns)       (ns)         (ns)
==========  ==========  =========  ===========  ==========
u_part0     +1.795      +0.515     +26.256      +0.515
u_part1     +1.867      +0.570     +25.902      +0.571
u_part2     +1.814      +0.511     +26.265      +0.511
u_part3     +1.859      +0.533     +26.102      +0.533
==========  ==========  =========  ===========  ==========

No port misses its budget in any placement. The budgets are frozen.

10 Resets
=========

10.1 Effect of each reset
-------------------------

rst_n resets the clk domain of both levels and fl_rst_n the fl_clk
domain. Each is asserted asynchronously and released through a
two-stage synchronizer in its own domain. The partitions' rst_n comes
from one top register, so all four leave reset on the same edge. The
effect of each reset alone, as seen at the ports, is given in the
interface definition (section 5). Inside, they act as below.

==========  ==============================================  =========================
Reset       Own domain                                      Other domain
==========  ==============================================  =========================
rst_n       every clk register of both levels, ring,        sees the reset through a
            slices, register map, drain and vo\_ cleared    synchronizer, stops and
                                                            clears its FIFO side
fl_rst_n    fl_ready 0 at once, the other fl_clk registers  sees the reset through a
            cleared at the first fl_clk edge                synchronizer, clears its
                                                            FIFO side, frees a partly
                                                            written ring slot
==========  ==============================================  =========================

10.2 Reset transfer
-------------------

Each reset's assertion is synchronized into the other domain, where the
FIFO is stopped and its pointer cleared synchronously. No domain
samples state that the other clears asynchronously, and neither FIFO
pointer loads a value that moves inside its setup window.

On the fl_clk side, fl_ready falls as soon as fl_rst_n is asserted, but
every other register of the intake takes the reset from a flip-flop
that samples it, at the first fl_clk edge after the assertion. The
write enable of the FIFO, and so the binary write pointer and the
entries' clock gates, then change only at edges. That flip-flop can go
metastable and has the rest of the cycle, about 10 ns, to settle. The
Gray pointer that the clk side samples follows the binary pointer one
edge later and holds while the reset is taken, so a word stored at the
first edge after the assertion, which the link saw refused, never
reaches the clk side.

On the clk side, rst_n clears registers outside the intake (the
register file's ENABLE, the ring's count) that decide a FIFO read, so a
read can still change inside the cycle in which rst_n is asserted. The
read pointer is therefore held in Gray code alone, and such a read
moves it by one step or not at all. The read-side clear and the tag
count that returns to fl_clk change at clk edges only. Each side of the
intake publishes a running flag, which the other side receives through
a two-stage synchronizer that runs through both resets. A side clears
its own pointer only after it has seen the other side stop, and it
forces its synchronized copy of the other pointer to zero while it
clears, so neither side samples a pointer jump while it runs. fl_ready
stays 0 until both sides are out of reset and both pointer
synchronizers have reloaded. The rst_n transfer takes up to 3 fl_clk
edges, and words that the link transfers in that window are discarded
with the rest of their frame.

10.3 Minimum length
-------------------

The minimum length must cover the whole handshake with both clocks
running. Counting every step in periods of the slower clock, fl_clk
(12.5 ns), bounds both resets.

==============================================================  =======  ========
Step                                                            Edges    ns
==============================================================  =======  ========
transfer of the assertion into the other side (2 stages)        3        37.5
stop and clear of that side's pointer                           1        12.5
transfer of its stop back to the reset side (2 stages)          3        37.5
clear of the reset side's pointer                               1        12.5
reload of the pointer synchronizers (2 stages)                  3        37.5
Handshake                                                       11       137.5
==============================================================  =======  ========

The intake's fl_clk registers clear at the first fl_clk edge after
fl_rst_n is asserted, within the first transfer step. Every other
register with a reset clears as soon as the reset is asserted, and the
registers without one (the AHB address phase and data
paths behind a valid bit) need no clearing. The minimum is set at
200 ns, 16 fl_clk periods, which leaves 62.5 ns of margin over the
handshake.

10.4 Host access during reset
-----------------------------

The AHB address phase is captured in registers without reset, which
load on every clk edge on which hready is 1. A captured access holds
hreadyout at 0 until the internal reset of both levels has ended, and
is then carried out. hreadyout is 1 whenever no access is pending, in
reset too. At power-up these registers are defined after the first clk
edge on which hready is 1 with the master idle, which the AHB-Lite
multiplexor provides while the system is in reset.

11 ECO 1: encoder direction
===========================

Release 1.4 adds CTRL.REVERSE (interface definition, sections 3.4 and
4) to release 1.3 as an ECO. Release 1.3 stays frozen: its RTL,
constraints and flow scripts are unchanged, make rebuilds its top
database exactly (final DEF MD5 254cf2d4, held by the digest in
signoff/vsa_top.release), and the ECO is a stage on that database. The
partition's release (run part-route-6) is unchanged. The RTL and test
changes are patches in eco/, which make applies to a copy of the
sources (build/vsa_top_eco1/src), and the level ``vsa_top_eco1``
signs off that copy.

Since release 1.7 this stage is not built (section 14.1). Its scripts
run at commit 83eaff7, and its patches are applied to the sources that
release 1.7 lays out.

11.1 Logic change
-----------------

The patched RTL adds two registers and about ten gates: REVERSE in the
register file (``u_ahb.reverse``, written from CTRL bit 3 by every CTRL
write and read back in bit 3), its copy beside the decoder
(``u_encoder.reverse_copy``, loaded every cycle like ``width_copy``),
and the swap of ``count_up`` and ``count_down`` while the copy is 1.
The CTRL read of REVERSE has no write forwarding, because a read never
starts in the cycle in which a write completes (formal/ahb_forward.sby,
``make formal-forward``).

The registers whose next state the patch changes are found in the two
synthesized netlists (scripts/eco_cones.py, report
reports/8_eco_cones.txt of the ECO level): the two new registers, the
31 count bits above bit 0 and ``hrdata[3]``. A literal copy of their
fan-in cones from the resynthesized netlist would add 413 gates and
remove about as many, because synthesis rebuilds the counter's toggle
network as a whole. The ECO instead edits the released netlist where it
already computes the functions that the new logic needs, with the nine
cells below, and the equivalence check of the sign-off proves the
result against the resynthesized netlist (files.synth).

.. list-table:: Cells of the logic change
   :header-rows: 1

   * - Cell
     - Function
   * - ``u_ahb/reverse$_DFFE_PN0P_`` (sg13g2_sdfrbpq_1)
     - REVERSE
   * - ``u_ahb/eco1_mux_reverse_write`` (mux2)
     - next REVERSE: write_data[3] while CTRL is written, else REVERSE
   * - ``u_ahb/eco1_nor_read_start`` (nor2)
     - access_start and a register read decoded
   * - ``u_ahb/eco1_and_read_reverse`` (and2)
     - CTRL addressed and REVERSE
   * - ``u_ahb/eco1_ao_hrdata3`` (a21o)
     - next hrdata[3]: its released value OR (CTRL read and REVERSE)
   * - ``u_encoder/reverse_copy$_DFF_PN0_`` (sg13g2_sdfrbpq_1)
     - copy of REVERSE
   * - ``u_encoder/eco1_inv_last_phase0`` (inv)
     - NOT(last_phase[0])
   * - ``u_encoder/eco1_mux_step_from0`` (mux2)
     - decoder input last_phase[0], or phase[0] while the copy is 1
   * - ``u_encoder/eco1_mux_step_to0`` (mux2)
     - decoder input NOT(phase[0]), or NOT(last_phase[0]) while the copy
       is 1

Reversing the count equals swapping the phase and the last phase at
the step decoder, since the step then changes sign: steps of +1 and -1
swap, and a step of 2 stays illegal. The released decoder reads bit 1
through one XNOR of phase[1] and last_phase[1], which the swap leaves
as it is, and bit 0 as last_phase[0] and NOT(phase[0]), which the two
multiplexers swap. Because a CTRL read of the released design returns 0
in bit 3, the new ``hrdata[3]`` is its old next state OR (CTRL read and
REVERSE). The CTRL write strobe, the read decode and the CTRL address
decode already exist as nets of the released netlist. They were found
by comparing the functions of its nets with the RTL signals in an SMT
solver while the ECO was written, and the stage checks the strobe's
structure before it uses it. The stage stops if the released database
differs from release 1.3's (its DEF's MD5).

11.2 Placement, clock and scan
------------------------------

The ECO moves no cell of the released database. Each new cell goes into
the nearest run of fill and decap cells in one row that is wide enough
for it, in the spine or the southeast region and outside every fence,
and only the fill and decap cells under it are removed. Among the runs
within 80 um of its anchor, one whose pin shapes keep 0.4 um across the
tracks from every other net's Metal1, Via1 and Metal2 wire is taken
first, since those nets keep their wires and would leave the pin no
access. Every other cell is locked while the legalizer checks the new
ones, and fill goes back into the gaps at the end. The anchors are the
parallel registers (CTRL.ENABLE for REVERSE and its write multiplexer,
``width_copy[0]`` for the copy), the CTRL address decode's inverter for
the read AND, ``hrdata[3]`` for the read NOR and the a21o, and the
released decoder's gates for its three cells.

Each new register is clocked from the leaf net of the register whose
path it parallels. A leaf that drives eight sinks is full (the fanout
limit of the cells' Liberty), and the register then takes the leaf of
the same tree whose clock arrival at slow is nearest that of the
parallel register, among the leaves with room whose sinks lie within
150 um of it and that lie below no clock gate that the parallel
register lacks. Both new registers go onto the clk_southeast_3_regs
tree, the tree of CTRL.ENABLE and ``width_copy``.

Each new register is a scan flop and goes into the top chain of the clk
domain, ahead of the nearest scan flop whose scan input is a net of its
own, so that no functional net gains a load. A delay cell
(sg13g2_dlygate4sd3_1) on the link into that flop keeps hold in the
shift mode, where the two are clocked from different leaves. Two top
chains of the clk domain are then one flop longer (section 8 and the
integration notes).

A new net whose loads lie more than 200 um from its driver is buffered
every 300 um or less (sg13g2_buf_4) on the straight line to their
centroid. At 360 um a Metal3 run broke the antenna ratio of 200 at the
next buffer's input in a trial. The read-back term runs from the CTRL
address decode beside CTRL.ENABLE at the spine's east end to
``hrdata[3]`` at its west end, about 1,800 um, and the copy's output
runs about 800 um to the decoder in the southeast region. Note that
CTRL.ENABLE and ``width_copy`` are placed 60 um apart in release 1.3,
so the REVERSE to copy path is short and the long net of the change is
the read-back.

The new paths are timed on release 1.3's extraction for the old nets
and the placement estimate for the new ones, and a path with less than
0.05 ns of hold at slow or fast would get a delay cell at its
endpoint. The final phase times them again on the ECO's extraction.

11.3 Route
----------

Only the new and changed nets are routed. The incremental router also
reroutes neighbouring nets and the clock trunk, and one moved trunk leg
or tap net shifts a partition's registers by 0.02 to 0.14 ns, while
u_part1's widest port pair stands 23 ps inside its bound. The stage
therefore writes the edited database as a DEF, in which every other net
becomes special wiring of the same shapes (scripts/eco_route_def.py),
routes the changed nets on Metal2 to Metal5 in a scratch session read
from that DEF, and splices their wiring into the edited DEF. The final
database is read from the spliced DEF. A marker of the router that
touches a routed net, or an antenna fault on one, stops the stage.
Markers between two held nets come from their special wiring and are
reported only, since the final database keeps those nets' own wires.

11.4 Antenna repair
-------------------

The strict antenna deck of the sign-off's notes ('signoff help
closing') finds two gates over 220 in release 1.3's top GDS, both hold
delay cells (gate area 0.1092 um2) near a partition's port edge, on
nets that the top's wires join through a partition input:
``u_fstore/hold9776`` behind bc_data[8] of u_part1 (top net
bc_data[72]) at 261.67, and ``u_fstore/hold9896`` behind bc_valid of
u_part3 (top net bc_valid[0]) at 221.12. The deck counts a layer's area
against a gate unless a diode joins the net through that layer or a
lower one. The partition's own Metal1 to Metal3 wiring brings these
gates to about 177 and 193, and the top's Metal3 and Metal4 at the pin
add the rest. The top flow's diodes for these pins were legalized 12 to
120 um away and join the net only through Metal5, so they protect
nothing below it. The same gates read 38.27 and 176.73 in the
placements whose diodes joined low.

The ECO puts a new sg13g2_antennanp at each partition input on the two
nets, in free sites within 50 um of the pin
(flow/eco/antenna_fix.tcl), and routes the two nets again, so that the
router joins the diode to the pin's leg on Metal2 or Metal3. The diode
then protects every layer from Metal3 up. Five diodes are added, one at
bc_data[8] of u_part1 and one at bc_valid of each partition, and the
two nets are counted among the rerouted ones.

11.5 Targets
------------

The ECO level's sign-off holds the change to the targets below, which
follow from sections 11.1 to 11.4. The sign-off's counts leave out fill,
decap and antenna cells, which are physical cells only.

.. list-table:: Targets of ECO 1
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - cells_added
     - at most 23
     - 9 cells of the logic change, 2 scan-link delay cells, 8 buffers (6
       on the read-back's 1,880 um and 2 on the copy's 730 um, each net
       cut into runs of 300 um or less), and up to 4 hold delay cells,
       one for each group of new paths that section 11.2 times
   * - cells_removed
     - 0
     - The patch removes no logic cell, and no gate of the released
       netlist is left without a load
   * - cells_moved
     - 0
     - Every start cell is locked while the new cells are legalized
   * - nets_rerouted
     - at most 42
     - 19 new nets (one for each new cell's output), 9 released nets
       that gain or lose a pin in the logic change (6 in the register
       file, 3 at the decoder), 2 reset nets and 2 scan-enable nets of
       the new registers, 2 scan nets ahead of the insertion points, 2
       partition-input nets that get diodes, and the clock leaves of the
       new registers (1, or 2 where they take different leaves), plus 4
       for the hold cells

The ECO moves no clock-tree cell and adds only the two registers as
sinks, which the [frozen] table of the level lists under except. The
clock tree check, the clock-path slew check, port_clocks and flat
timing run on the ECO's own extraction in both modes and at both
corners as part of the stage, and the stage fails where one misses, so
that a route which moved a partition's clock is never passed on.

12 Spare cells
==============

Spare cells in the top let a later fix be made in the metal layers
alone. They are added by a stage on a routed top (``make spares``). The
stage first ran in release 1.5, on ECO 1's final database, and stopped
unless that database's DEF had the MD5 held in
signoff/vsa_top_eco1.release (787e7327, run release-6). Since release
1.7 it starts from release 1.7's routed top (``vsa_top_r17``), which
the same run builds, and the level ``vsa_top_r17_spare`` signs off its
result with release 1.7's sources and the top's limits unchanged. The
partition holds no spares, so a metal-only change can reach it only at
its ports.

Spares and their tie cells are physical cells for metal-only changes, as
fill and decap cells are. They carry no function until a change uses
them, and the size figures of section 1.3 leave them out.

The rules and targets below hold for both tops. The figures of sections
12.1 to 12.5 come from the stage's run spares-1 on ECO 1's database
unless another run is named, and section 14.3 gives release 1.7's.

12.1 Clusters
-------------

The spares stand in clusters, and every cluster holds the 21 cells
listed below. Kinds are named without the kit's prefix (sg13g2), and
the widths are those of the kit's LEF, in rows of 3.78 um.

=============  =====  ==========  ==============================================
Kind           Count  Width (um)  Use
=============  =====  ==========  ==============================================
sdfrbpq_1      2      16.80       a new state bit (scan flop with reset)
buf_8          1      6.24        a clock leaf for a spare flop, of the tree's
                                  leaf kind
mux2_1         1      4.80        a select or a write multiplexer
dlygate4sd3_1  1      4.32        hold on a new path or scan link
buf_4          1      3.84        a long new net
xor2_1         1      3.84        a compare
xnor2_1        1      3.84        a compare
a21o_1         1      3.36        a term added to a register's next state
and2_1         1      2.40        a term of a next state
or2_1          1      2.40        a term of a next state
a21oi_1        1      2.40        a term of a next state, inverted
o21ai_1        1      2.40        a term of a next state, inverted
nand2_1        2      1.92        any small function
nor2_1         2      1.92        any small function
inv_1          2      1.44        any small function
antennanp      2      1.44        a diode for a long new net
=============  =====  ==========  ==============================================

One cluster takes 86.88 um of row, or 328.41 um2, and 371.95 um2 with
six tie cells (tielo, 1.92 um wide, section 12.3). In the cells'
typical Liberty (typ_1p20V_25C, at 1.20 V and 25 C) the
cell_leakage_power of the 21 spares adds up to 4.61 nW and that of a
tie cell is 0.06 nW, so a cluster with six tie cells leaks 4.96 nW.
The 37 clusters of run spares-1 hold 777 spares and 232 tie cells of
13,835 um2 in all, which leak 0.18 uW at that corner.

The mix follows the kinds that the top's logic uses most. They were
counted in the synthesized netlist of ECO 1's top, over the instance
lines of ``vsa_top`` and of its unit modules, each of which is
instantiated once (``vsa_part`` is a macro there). The netlist holds
13,439 cells, of which 12,566 are logic cells once the mapper's 865
buffers and 8 tie cells are set aside. The 15 kinds used most are
listed below with the number of each in a cluster.

==========  =========  ============  ====================
Kind        Instances  Share of      In a cluster
                       logic cells
==========  =========  ============  ====================
dfrbpq_1    3,922      31.2%         2, as sdfrbpq_1
nand2_1     1,901      15.1%         2
o21ai_1     1,474      11.7%         1
a21oi_1     1,210      9.6%          1
inv_1       1,152      9.2%          2
nand3_1     608        4.8%          none
nor2_1      541        4.3%          2
nand2b_1    267        2.1%          none
xnor2_1     216        1.7%          1
nor2b_1     205        1.6%          none
a22oi_1     169        1.3%          none
xor2_1      127        1.0%          1
mux2_1      125        1.0%          1
nor3_1      104        0.8%          none
a21o_1      80         0.6%          1
==========  =========  ============  ====================

The kinds nand2_1, o21ai_1, a21oi_1 and inv_1 lead, and every cluster
holds them. Synthesis maps each register to dfrbpq_1, which the flow
replaces by its scan version, sdfrbpq_1, the kind of the spare flops.
The kinds of a cluster make up 10,780 of the 12,566 logic cells
(85.8%). Five of the most used kinds are left out, because two spares
make each of them: nand3_1, nand2b_1, nor2b_1, a22oi_1 and nor3_1 (for
example, nand2b_1 is inv_1 ahead of nand2_1, and a22oi_1 is and2_1
ahead of a21oi_1). The kinds and2_1 and or2_1 are rare in the netlist
(27 and 5 instances) but add a term without an inversion.

Each spare is named ``spare_cNN_KIND_X``, where NN is the cluster's
number, KIND its kind and X a letter that counts the cells of that kind
in the cluster. For example, ``spare_c07_nand2_1_b`` is the second
nand2_1 of cluster c07.

12.2 Placement
--------------

Every logic cell of the top must lie within 200 um of a cluster that
holds every kind, so that a new net between a logic cell and a spare
needs no buffer (section 11.2). The distance from a cell to a cluster
is that of the cluster's farthest kind, taking the nearest spare of
each kind, centre to centre. Logic cells are the top's standard cells
other than fill, decap, diodes and tie cells, found by query, and ECO
1's final database holds 17,984 of them. Two clusters must also stand
beside the register file of the AHB slave, because a fix there can
need more than one cluster's a21o_1 and mux2_1.

The register file is found as the registers of CTRL, BIN_WIDTH, HYST,
ENC_ERRORS and LINK_ERRORS, 68 flops at the east end of the spine whose
centroid lies at (2,006.9, 1,521.3) um. Its two clusters are planned
40 um west and east of that centroid, or 40 um south and north of it
where a site to the west or east would lie in a fence or outside the
free areas. In ECO 1's database the western site falls in the station
fence of u_part1, so c01 and c02 are planned south and north of the
centroid. The other sites are chosen as follows
(scripts/spare_clusters.py).

1. The logic cells are counted in bins of 20 um. A candidate site is the
   centre of a bin that holds logic cells, in the spine or the southeast
   region and outside every fence, blockage and block.
2. A site reaches a bin whose far corner lies within 175 um of it, 25 um
   inside the rule, which leaves room for the spread of a cluster's cells
   around its site.
3. The candidate that reaches most of the cells not yet reached is taken,
   until every bin is reached.
4. Sites that later ones have made redundant are dropped, the latest
   first.

Once the spares are placed, the stage measures the rule on their
places and stops if a logic cell lies farther than 200 um from a full
cluster. Run spares-1 planned 37 clusters, and its farthest logic cell
has a full cluster at 187.0 um. The integration notes list the
clusters.

The architecture estimated about 25 clusters from circles of 200 um. A
site serves bins whose centres lie within about 161 um of it (175 um
less half a bin's diagonal), which covers 0.65 of such a circle, and
25 / 0.65 is about 38. The shape of the top adds to this. The spine is
210 um tall, so a site there serves at most about 260 um of its length,
and the ring SRAMs cut the southeast region into bands. Isolated cells
at the south edge of the southeast region take two clusters of their
own: c34 for four repeaters at its southwest corner (near x = 1,985 um,
y = 20 to 220 um) and c37 for the input buffers of enc_a and enc_b.

Each spare takes the nearest sites in a run of abutting fill and decap
cells in one row, and the fill and decap cells under it are removed.
The run must lie in the spine or the southeast region, outside the
station fences, the placement blockage over the notch, the partitions
and the SRAMs. The search reaches 30 um from the cluster's site (in x
plus y), then 60, 90, 120 and 150 um, and the stage stops if no run is
found.

A later change must be able to reach the pin of every spare and tie
cell. No other net's Metal1 or Metal2 shape (wire, via or special wire)
may therefore cover the Metal1 pin shape of a spare or tie cell in the
final database, with the tie nets routed. The stage places a cell only
where each of its signal pins keeps 0.4 um in x (across the Metal2
tracks) and 0.2 um in y from other nets' Metal1, Via1, Metal2 and Via2
shapes, the Metal1 supply rails aside. A nearer wire leaves no room for
an access via and its spacing. In a trial without this clearance, the
tie route ran for 25 minutes and left 30 Metal2 spacing markers between
tie nets and other nets at such pins.

Every start cell is locked while the legalizer checks the new cells,
and the stage then compares the place and orientation of every start
cell with ECO 1's database and stops on any difference. In run
spares-1 no start cell moved. Fill cells go back into the gaps within
40 um in x and 20 um in y of each new cell. Run spares-1 removed 1,738
fill and decap cells and added 1,751 fill cells. The 171 decap cells
among those removed are not put back.

12.3 Ties and route
-------------------

Every input of a spare is tied low, except the pins of the diodes,
which have no gate and stay open. The outputs stay open. The tied
inputs of a cluster are taken in row order (by y, then by x) and cut
into groups of at most eight, the fanout limit of the cells' Liberty,
without splitting a cell. Each group gets a tie cell (tielo), placed
under the rules of section 12.2 in the nearest run to the group's
centroid. A tie cell is named ``spare_cNN_tielo_X`` and drives the net
``spare_cNN_tie_X``.

A cluster has 43 tied inputs: five on each flop (CLK, D, SCD, SCE and
RESET_B), three on each of mux2_1, a21o_1, a21oi_1 and o21ai_1, two on
each of the eight two-input gates, and one on each buffer, the delay
cell and each inverter. It needs at least six tie cells. Because a
group never splits a cell, the order of the cells in the rows can leave
groups short, and the worst order needs eight. In run spares-1, 27
clusters have six tie cells and 10 have seven, 232 in all.

Only the tie nets are routed, as the changed nets of ECO 1 are (section
11.3), in rounds that each take one tie net of every cluster, by the
tie nets' letters. A cluster of run spares-1 has at most seven tie nets,
so the tie nets are routed in seven rounds. For each round the
database is written as a DEF in which every other net is special wiring
of its own shapes, the round's nets are routed on Metal2 to Metal5 in a
scratch session read from that DEF, and their wires are copied into the
database. In that session a held net of Metal2 rectangles covers the
open pins of the spares and the pins of the other rounds' tie nets,
because the router otherwise runs a tie net's Metal2 across them. In
earlier runs of the stage tie wires crossed 209 open pins, and with the
open pins covered, 3 inputs of another tie net of the same cluster.
The covering net exists in the scratch session only. A
router marker that touches a tie net stops the stage, except a spacing
marker against the covering net, which has no shape in the final
database. An antenna fault on a tie net stops the stage too. Markers
between two held nets come from their special wiring and are reported
only, since the final database keeps those nets' own wires. The last
round extracts the final database. In run spares-1 the seven rounds
took about 21 minutes and gave the 232 tie nets 8,450 um of wire
(3,101 um on Metal2, 5,181 um on Metal3, 109 um on Metal4 and 49 um on
Metal5). Apart from two spacing markers against the covering net, no
marker touched a tie net, and the antenna check found no fault.

The stage then runs the clock tree check, the clock-path slew check,
port_clocks and flat timing on that extraction, in both modes and at
both corners, and the spare check (``make check-spares``). It fails and
removes its database where one of them misses. In run spares-1 all of
them passed. The spare check holds
the final database to the rules of sections 12.1 to 12.3: the contents
and names of each cluster, the reach of 200 um, the ties (each input
but a diode's on a tie net of its own cluster, at most eight loads,
every output open), the pins, and no spare or tie cell in a fence,
blockage, block or halo.
``make check-spares-bad`` runs it on two faulty copies of the database,
one with a Metal2 wire across a spare's pin and one without the cluster
nearest the register file among those that alone reach some logic
cell, and requires both to fail. In run spares-1 the spare check
counted 1,591 tied inputs (43 in each cluster) and found the 2,600
signal pins of the spare and tie cells clear.

12.4 Spare flops
----------------

The two spare flops of a cluster have all their inputs tied low (CLK,
D, SCD, SCE and RESET_B). The asserted reset holds Q at 0, so a spare
flop never changes state in either mode and is never unknown in the
four-state reset simulation. The spare flops stand on no scan chain,
and the chains of section 8 are those of release 1.4.

The frozen check of the sign-off counts every cell with a clock pin as
a sink of the clock tree, tied or not. The 74 spare flops therefore
stand under except in the level's [frozen] table, with that reason.

12.5 Targets
------------

The level's [frozen] table keeps ports, pins, outline, placement and
the clock tree of ECO 1's final database, with the spare flops under
except (section 12.4), and the sign-off holds the stage to the targets
below. As in section 11.5, the counts leave out fill, decap and
antenna cells, which are physical cells only, so the two diodes of a
cluster are not counted.

.. list-table:: Targets of the spare stage
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - cells_added
     - at most 999
     - 37 clusters, each of 19 counted spares and at most 8 tie cells
       (section 12.3)
   * - cells_removed
     - 0
     - The spares and tie cells take the sites of fill and decap cells
       only
   * - cells_moved
     - 0
     - Every start cell is locked while the new cells are legalized
   * - nets_rerouted
     - at most 296
     - The tie nets, at most 8 in each of the 37 clusters. Every other
       net keeps its wires

By these rules run spares-1 adds 935 cells (703 counted spares and 232
tie cells) and 232 tie nets.

12.6 Use in a metal-only change
-------------------------------

A metal-only change takes its cells from the clusters nearest the logic
that it changes, and adds, removes and moves no cell. An input of a
spare is taken by cutting only the shapes of its tie net that reach the
pin, so that the tie cell keeps its other loads, and routing the new
net to the pin. An output is routed to its new loads. A new net whose
loads lie more than 200 um from its driver is buffered every 300 um or
less (section 11.2) by the buf_4 of the clusters on its way, and gets a
spare diode where its new wire breaks an antenna ratio, since no cell
can be added.

A spare flop that becomes a register takes its clock from a leaf net of
the tree of the register whose path it parallels. The leaf is chosen as
in section 11.2, among the leaves with fewer than eight sinks, and never
below a clock gate that the parallel register lacks. Where no such leaf
has room, the cluster's buf_8 is fed from an ungated branch of the same
tree and drives the flop. The flop's reset comes from the neighbouring
net of the reset tree that has fewer than eight loads. The flop joins
the nearest scan chain of clk by metal. One link of the chain is cut and
taken through the flop's SCD and Q, its SCE joins the scan enable of
the chain's flops, and the cluster's dlygate4sd3_1 goes into the new
link where it needs hold.

The spares that a change uses are counted out of the spare check of its
level, and a flop that it uses stands under except in that level's
clock tree comparison. The change's stage writes the spares that it
takes to a list (``8_eco_spares_used.txt``), and the spare check then
requires each listed spare to sit on a net of the design and judges the
ties and pins of the free spares alone. A cluster that gave up the only
spare of a kind is no longer complete, so the reach rule then binds
release 1.5's placement and not the change. The check reports the reach
of the clusters that stay complete and does not judge it.

13 ECO 2: counters cleared by their read
========================================

Release 1.6 adds CTRL.CLEAR_ON_READ (interface definition, sections 4
and 4.3) to release 1.5 as a metal-only ECO. The change is made from the
spare cells of section 12 and adds, removes, moves and resizes no cell,
so the fill and every base layer stay as they are. It is a stage on
release 1.5's final database (``make eco2``), which stops unless that
database's DEF has the MD5 held in signoff/vsa_top_spare.release
(ba946a31, run spares-1). ECO 2's patches in eco/ apply on top of ECO
1's to a copy of the sources (build/vsa_top_eco2/src), and the level
``vsa_top_eco2`` signs off that copy with the top's limits unchanged.

Since release 1.7 this stage is not built (section 14.1): its scripts
run at commit 83eaff7, and its patches are applied to the sources that
release 1.7 lays out, so CLEAR_ON_READ is synthesized logic there and
uses no spare.

The figures of this section come from the stage's development run eco2-2
unless another run is named. The first development run, eco2-1, did not
pass the level's sign-off, and section 13.7 gives its faults and their
fixes.

13.1 Logic change
-----------------

The patched RTL adds one register, CLEAR_ON_READ in the register file
(``u_ahb.clear_on_read``), loaded from write_data[4] by every CTRL write
and read back in bit 4 of CTRL. A counter's read clear is access_start
AND a register read AND CLEAR_ON_READ AND the counter's index, and the
patch ORs it into the counter's released write clear. The equivalence
check of the sign-off proves the edited netlist against the
resynthesized netlist of the twice-patched RTL.

Each new function is built from spares beside the nets of the released
netlist that already compute its inputs, and each input is taken from
such a net by metal. The spares of run eco2-2 are listed below. Spares
are named by cluster, kind and letter as in section 12.1.

==========================  ===================================  ==============================================
Function                    Spares                               Inputs and output
==========================  ===================================  ==============================================
CLEAR_ON_READ               c01 sdfrbpq_1_a                      D from the write multiplexer
write multiplexer           c02 mux2_1_a                         select of ECO 1's REVERSE multiplexer (NOT CTRL
                                                                 write), write_data[4], CLEAR_ON_READ
read-back                   c02 nand2_1_b, c02 and2_1_a          CTRL addressed and CLEAR_ON_READ, into A1 of
                                                                 the value gate of hrdata[4] (``u_ahb/_1719_``)
register read               c05 or2_1_a, c05 nor2_1_a            access_write, NOT(a valid word access),
                                                                 NOT(access_addr[15:5] = 0)
register read buffers       c32 buf_8_a, c05 buf_4_a, c07        the register read, carried east along the
                            mux2_1_a, c15 buf_8_a, c04, c18,     spine
                            c06 and c17 buf_4_a
read start                  c01 and2_1_a                         access_start and CLEAR_ON_READ
ENC_ERRORS clear            c17 a21o_1_a, and2_1_a, buf_8_a      write clear ``u_ahb/_0705_``, index
                                                                 ``u_ahb/_0197_``
LINK_ERRORS clear           c01 a21o_1_a, c26 and2_1_a, c01      write clear ``u_ahb/_0767_``, index
                            buf_8_a                              ``u_ahb/_0210_``
scan link hold              c02 dlygate4sd3_1_a                  Q of CLEAR_ON_READ
antenna diode               c26 antennanp_b                      on ``u_ahb/_0210_``
==========================  ===================================  ==============================================

hrdata[4] at the spine's west end loads its register value through two
NOR-type gates from a value gate beside the register file (an a21oi
whose B1 is part_wait), whose A1 input is low while a register read
returns 1 in bit 4. Because a CTRL read of release 1.5 returns 0 there,
NAND(CTRL addressed, CLEAR_ON_READ) is ANDed into that A1. This returns
the bit and leaves every other register and the partition responses as
they are. The CTRL address decode is the net that ECO 1's read-back AND
takes (section 11.1).

The write clear of each counter is a NOR4 output that forces every bit's
next state to 0, and the index is a NOR3 decode of access_addr[4:2].
These nets were identified by their functions in the released netlist,
and the stage stops unless their drivers are a NOR4 and a NOR3. The NOR4
output moves to a new net into B1 of the counter's a21o. A1 takes the
register read, and A2 takes (access_start AND CLEAR_ON_READ) AND the
index. The a21o drives the cluster's buf_8, which drives the old clear
net with its wire and loads kept.

13.2 Choice of spares
---------------------

Apart from the buffers of the register read, every spare is the nearest
free spare of its kind to the cells that it joins. The flop is the one
nearest the centroid of the register file (section 12.2), and its
multiplexer, the read-back gates and the read start come from c01 and
c02, the two clusters beside the register file. Each a21o is the nearest
to the loads of its counter's clear, and its index AND and clear buffer
the nearest to the a21o. The loads of the ENC_ERRORS clear lie about
120 um west of the register file. The a21o_1 of c02 is left out because
its pins stay under its tie wire (section 13.4), and c17's a21o_1,
140 um from those loads, is nearer than c01's. The gates of that clear
therefore come from c17. The LINK_ERRORS clear takes c01's a21o and
buf_8, and its index AND is the and2_1 of c26, about 160 um south, since
the and2_1 of c01 and c02 are used by the read start and the read-back.

The address decode of a register read lies beside the bus registers at
the spine's west end, near the AHB-Lite pins, and the register file lies
at its east end. The OR and NOR of the register read are therefore taken
from c05 at the west end. The register read then crosses the spine
through spare buffers at most 300 um apart (section 11.2), chosen by the
fewest hops, buf_4 first. A buf_8, or an OR2, XOR2 or MUX2 whose other
inputs stay tied low, stands in where no buf_4 is in reach. From c32's
buf_8 beside the NOR to the farther a21o, c01's, is 1,620 um, which
needs at least six hops. Free buffers stand only in the clusters, and
four of them are left out because their pins stay under their own tie
wire (section 13.4). The chain found takes eight buffers. The buf_4 of
c05 is taken 34 um from the first, because c07's mux2_1 stands 301 um
from it. The other hops are 155 to 297 um long. The last buffer (c17's
buf_4) drives both a21o gates.

ECO 1's read start (section 11.1) is not used for the clears. It arrives
5.7 ns after the clock at slow, because its decode waits on the CTRL
write strobe from the register file, and an early try of run eco2-1 that
used it missed setup at the counters by 3.1 ns. The access_start term is
taken instead from its buffer tree where it passes nearest the register
file (``u_ahb/net9991``).

13.3 Clock, reset and scan
--------------------------

The new register takes its clock from a leaf of CTRL.ENABLE's group,
which is the set of leaves driven from the branch net that drives
ENABLE's leaf buffer (``clknet_3_2__leaf_clk_southeast_3_regs``). Among
the leaves with fewer than eight sinks, the one whose clock arrival in
the shift mode is nearest ENABLE's is taken. The leaves of one branch
lie below the same clock gates, so the register lies below no gate that
CTRL.ENABLE lacks. ENABLE's own leaf
(``clknet_leaf_18_clk_southeast_3_regs``) drives eight sinks. Leaf 21
drives five (REVERSE, its copy, two BIN_WIDTH bits and a load cell) and
arrives within 0.003 ns of ENABLE's, so the register becomes its sixth
sink and the cluster's buf_8 is not needed as a clock leaf. No clock
cell moves, and the level's [frozen] table lists the flop under except,
since it becomes a sink of the tree.

The reset comes from ENABLE's own reset net where it drives fewer than
eight pins, or else from the net of the same buffer tree nearest the
register that does. The register takes ``u_encoder/net10095``, which
drove seven.

The register goes into the top chain of the clk domain ahead of the
nearest scan flop whose scan input is a net of its own, so that no
functional net gains a load. That flop is
``u_bcast/g_part[1].bc_s2_data_q[27]`` on chain 9, 65.5 um away. Its old
link (``u_bcast/net13211``) now ends at the register's SCD, and the
register's SCE joins the nearest scan-enable net of that flop's tree
that drives fewer than eight pins (``u_bcast/net11584``, which drove
six). The direct link from Q had -0.254 ns of hold in the shift mode on
the placement estimate, under the stage's threshold of 0.1 ns, and c02's
dlygate4sd3_1 therefore goes into the new link. Chain 9 then holds 1,123
flops, one more than in release 1.5 (section 8).

13.4 Cuts and route
-------------------

Every net keeps its existing wires, changed nets too, so that only the
shapes of the change itself are new or gone. A pin that leaves a wired
net loses only the wire from that pin up to the first shape that the
net's remaining pins still need (scripts/def_cut_pins.py), and every
other shape of the net stays. A Metal2 patch stays with the via or wire
end on its layer that it pads, because the branch search also reaches it
from the cut side. A net that keeps one pin loses its whole wire,
because a via left alone on that pin would break the Metal2 minimum
area of 0.144 um2. The change cuts 43 pins: 39 spare inputs
from their tie nets, the value gate's A1 from ``u_ahb/_0449_``, the two
NOR4 outputs from ``u_ahb/_0705_`` and ``u_ahb/_0767_``, and the scan
input of the next flop from ``u_bcast/net13211``.

A spare whose cut pin stays covered by a Metal1 or Metal2 shape of its
own tie net can take no connection. The stage then tries again with
another spare of that kind. The tie route of release 1.5 runs over such
pins at seven spares (the a21o_1 of c02, the buf_8 and nor2_1_b of c05,
the buf_4 and buf_8 of c07, the and2_1 of c12 and the buf_4 of c32). The
spare check does not find them, because it counts only other nets'
wires.

The new connections are routed on Metal2 to Metal5 in a scratch session
read from a DEF in which every other net is special wiring of its own
shapes, as in sections 11.3 and 12.3, with the open pins of the free
spares covered. A new net is routed whole. A new pin on a wired net is
routed as a temporary net to the nearest pin that stays on that net, and
the final database appends the temporary net's wires to the net's
existing wire. A metal short between a temporary net and its own net is
the join itself and is accepted. A cut or spacing marker between them
is accepted only on the join pin (its box grown by 0.6 um), where it
comes from the router's access via beside the net's own Via1. The final
phase leaves out an access via that repeats the net's own. An access via
on the join pin within 0.5 um of the net's own Via1 is replaced by a
Metal2 jog onto that via, so that no two Via1 cuts of the net overlap or
stand closer than the cut spacing. A marker between a temporary net and
any other net, or a cut or spacing marker away from the join pin, names
a crowded join pin, and the next try joins another pin of the net. Any
other marker on a routed net, or an antenna fault, stops the stage. The
stage makes up to eight tries.

The open and tied signal pins of every free spare are covered on Metal2
by a held net of the scratch session alone, so that the route leaves
them clear for a later change. In run eco2-2 the route took 38 nets (22
new nets and 16 joins, since the index AND and the diode of
``u_ahb/_0210_`` join at one pin). It needed six tries, two for covered
spares and three for crowded join pins, and the stage took 37 minutes.
The last try left no marker on a routed net and 44 at the joins, and the
final phase merged eight access vias into the net's own.

The index decode ``u_ahb/_0210_`` runs about 250 um to c26's and2_1.
Without a diode, its new Metal3 reached a cumulative antenna ratio of
231 against 200 at that input in run eco2-1. The spare diode nearest the
new input farthest from the net's old pins (c26's antennanp_b) now joins
the net, and the antenna check of the final database finds no fault.

13.5 Masks
----------

A new connection is routed on Metal2 to Metal5. It lands on a Metal1 pin
through Via1, whose Metal1 enclosure can reach past the pin shape, and
climbs through Via2 to Via4. A cut removes only shapes of the branch
that it cuts, on the layers that the branch uses in release 1.5. The tie
nets were routed on Metal2 to Metal5 (section 12.3), and the four
functional nets that lose a pin are wired up to Metal3 (``u_ahb/_0449_``
and ``u_bcast/net13211``), Metal4 (``u_ahb/_0705_``) and Metal5
(``u_ahb/_0767_``, the old write clear of LINK_ERRORS). No cell is
added, removed, moved or resized, and the partitions' cells are
unchanged. The masks that can change follow from these facts and are
listed below.

==========================================  ==========  ==================================================
Layers                                      Change      Reason
==========================================  ==========  ==================================================
Metal2, Via2, Metal3, Via3, Metal4, Via4,   yes         new connections, and the cuts of tie and
Metal5                                                  functional branches
Via1                                        yes         pin access of new connections and cut branches
Metal1                                      yes         Via1 enclosures beyond a pin shape
TopVia1, TopMetal1, TopVia2, TopMetal2      no          above the router's layers, and on no cut branch
Every base layer (Activ, GatPoly, Cont,     no          no cell is added, removed, moved or resized, and
implants, NWell) and the cells' own shapes              the fill stays
==========================================  ==========  ==================================================

Nine masks can therefore change, Metal1 to Metal5 and Via1 to Via4. The
[frozen] table of the level cannot name the layers that may change,
since the frozen check fails on any new or missing shape on a layer that
``layers`` names. It names the four that must not change (TopMetal1,
TopMetal2, TopVia1 and TopVia2) and keeps base_layers.
``make check-gds-xor`` compares release 1.5's top GDS with release 1.6's
on every layer and fails on a difference outside the nine masks, after
checking that every cell placed under the top is the same in both.
``make check-gds-xor-bad`` runs it on release 1.4's and release 1.5's
top GDS, whose base layers differ, and requires it to fail on Activ.

13.6 Targets
------------

The level's [frozen] table keeps ports, pins, outline, base_layers and
the clock tree of release 1.5's final database, with the used spare flop
under except (section 13.3), and the sign-off holds the stage to the
targets below. As in section 12.5, the counts leave out fill, decap and
antenna cells.

.. list-table:: Targets of ECO 2
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - cells_added
     - 0
     - Every cell of the change is a spare of release 1.5
   * - cells_removed
     - 0
     - No cell is deleted, and every released gate keeps a load
   * - cells_moved
     - 0
     - The stage places no cell
   * - cells_resized
     - 0
     - Every spare keeps its master
   * - nets_rerouted
     - at most 56
     - The nets whose pins change, counted below

A net is rerouted where its wire changes, which in this stage is where
its pins change. The nets that the edits of sections 13.1 to 13.3 change
are counted below.

==============================================  =====  ============================================
Kind                                            Nets   Derivation
==============================================  =====  ============================================
new nets                                        22     one for each of the 22 spare outputs used,
                                                       less the two clear buffers, which drive the
                                                       old clear nets, plus the two nets that the
                                                       NOR4 outputs move to
released nets that gain or lose a pin           16     NOT CTRL write, write_data[4], CTRL
                                                       addressed, the value gate's old input, the
                                                       three register read terms, access_start,
                                                       the two indexes, the two clears (driver
                                                       changed), the clock leaf, the reset net, the
                                                       scan link and the scan-enable net
tie nets that lose a pin                        18     one or more for each cluster used: 3 in c01,
                                                       2 in c02, 3 in c05, 3 in c17 and 1 in each of
                                                       c04, c06, c07, c15, c18, c26 and c32
Total                                           56
==============================================  =====  ============================================

The tie nets follow from release 1.5's tie groups. A group never splits
a cell (section 12.3), so the inputs of one spare lie on one tie net,
and the 22 spares with tied inputs touch 18 tie nets because spares of
one cluster share them. No other net can change, because the route holds
every other net as special wiring and the cuts touch only these nets.
The derived count therefore equals the 56 nets rerouted that the
sign-off measured on runs eco2-1 and eco2-2. It rests on the spares named in section
13.1. Another choice of spares (for example after a covered pin) can put
each spare on a tie net of its own, which gives at most 60, and a new
target must then be derived.

Run eco2-2 gave the figures below, the timing of the new paths on the
stage's own extraction. The new paths are those into the new register,
hrdata[4] and both counters.

==============================  ==================================================
Figure                          Run eco2-2
==============================  ==================================================
cells added, removed, moved,    0, 0, 0, 0, and the fill unchanged
resized
nets rerouted                   56 (22 new, 43 pins cut, 17 pins joined)
masks that differ               Metal1 to Metal5, Via1 to Via4
route markers                   0 on routed nets, 44 at the joins, 8 access
                                vias merged
antenna faults                  0
setup and hold at slow          CLEAR_ON_READ +4.610 / +0.848 ns, hrdata[4]
                                +1.606 / +0.982 ns, ENC_ERRORS +0.700 /
                                +0.939 ns, LINK_ERRORS +0.208 / +0.788 ns
hold at fast                    +0.284 ns or more
==============================  ==================================================

Every figure equals its derivation. Via4 and Metal5 differ because the
cut of LINK_ERRORS' old write clear reaches its Metal5 run, and
``make check-gds-xor`` passes. The stage's checks passed on the same
database: the clock tree check, the clock-path slew check, flat timing
and port slack in both modes at both corners, and the scan shift
simulation through all 12 top chains with no wrong bit.

The level's sign-off on that database (final DEF MD5 e2f52756) wrote the
record and gave the verdict below.

::

    SIGNOFF PASS vsa_top_eco2: 30 passed; not applicable: lock, rebuilt, faults, record

Release 1.6's clean build (run release-8) rebuilt the same final DEF at
eight threads and passed the level's sign-off with the record compared
(31 checks) and under the release bars.

The LINK_ERRORS clear is now the top's worst setup path at slow
(+0.208 ns, from ``u_ahb/part_wait`` through access_start's buffer tree,
the read start AND of c01, the index AND of c26 about 160 um south and
c01's a21o and buf_8 to ``u_ahb/link_errors[14]``), against +0.406 ns in
release 1.5. The register read's path through its eight buffers keeps
+0.254 ns on the stage's extraction.
Hold at fast (+0.0091 ns) and IR drop (0.118%) are as in release 1.5,
and power is 113.51 mW at typical (9.86 mW in the clock network) against
113.49 mW.

13.7 First run
--------------

A full sign-off of the level on the database of development run eco2-1
(final DEF MD5 d7c9c298) gave the verdict below.

::

    SIGNOFF FAIL vsa_top_eco2 (not signed off): 28 passed; failed: routing, drc, record; not applicable: lock, rebuilt, faults

The routing check and the kit's DRC deck failed at 12 places of the
change's own wiring. Six were Via1 cuts at join pins (V1.a at all six
and M2.c1 at four), where the router's access via overlapped the net's
own Via1 on the kept pin. Five were Metal2 stubs under the minimum area
(M2.d) that the cuts left: a Via1 alone on the one pin that a net kept
(``spare_c01_tie_f``, ``u_ahb/_0449_``, ``u_bcast/net13211``), and a
stacked via whose Metal2 patch the branch search had removed
(``spare_c07_tie_b``, ``spare_c15_tie_b``). One was a Metal2 and Via1
spacing fault between two access vias on the reset pin of
``u_encoder/reverse_copy`` (M2.b, V1.b). The stage accepted every marker
between a temporary net and its own net and checked no shape that a cut
left. The rules of section 13.4 for cuts and joins remove all 12. The
first run with those rules then failed the spare check, with three free
spares' tied pins under new Metal2, so the route now covers tied pins as
well as open ones.

14 Release 1.7: four mends, laid out again
==========================================

Release 1.7 mends four faults of release 1.6's top logic (review rows
DR-33 to DR-36): BIN kept the old grid after a BIN_WIDTH write, the
link stopped for good after a one-word frame, STATUS.PAUSED read 1
right after a write of ENABLE = 1, and an fl_rst_n assertion could move
the FIFO write enable inside the write pointer's setup window. The
partition is not involved, and its release (run part-route-6) is
unchanged.

14.1 Method
-----------

The bin tracker's mend needs the product of the bin and the new width
in one cycle, about 2,200 cells, which neither the spare cells of
section 12 nor a small cell ECO can carry. The top is therefore laid
out again from its sources through the same top flow. Release 1.3's RTL
and testbench stay as they are. make applies the patches of releases
1.4 and 1.6 (eco/eco1_*, eco/eco2_*) and of release 1.7 (eco/r17_*), in
that order, to a copy of the sources (build/vsa_top_r17/src), and the
level ``vsa_top_r17`` signs off that copy's layout with the top's
limits. The spare stage of section 12 then runs on that routed top, and
the level ``vsa_top_r17_spare`` signs off the result with the targets
of section 12.5. The ECO stages of sections 11 and 13 and the levels
``vsa_top``, ``vsa_top_eco1``, ``vsa_top_spare`` and ``vsa_top_eco2``
are no longer built. Their scripts stay in the tree and run at commit
83eaff7.

14.2 Logic changes
------------------

The changes by unit are listed below. The cell counts are from the
synthesis of release 1.6's and release 1.7's patched sources, counted
as in section 1.3.

==============  ==================================================  ================
Unit            Change                                              Cells
==============  ==================================================  ================
vsa_encoder     carry-save tree of 16 rows of ``b`` by the width    2,175 to 4,414
                bits, its two rows registered (64 registers), one
                adder into ``lo``, a selector ahead of the four
                bound adders and a reload flag
vsa_intake      two-bit Gray tag count and its two-bit              2,464 to 2,422
                synchronizer in place of the toggle, the link
                reset flop, the held Gray write pointer, the
                Gray-only read pointer and the read-clear
                synchronizer
vsa_ahb         PAUSED masked with ENABLE in the STATUS read        1,439 to 1,467
top total                                                           13,477 to 15,701
==============  ==================================================  ================

The reload keeps the tracker's rule of one adder a path. A changed
width copy registers the carry-save rows at the second edge after the
write, which makes no step. At the third edge ``lo`` takes their sum,
and the four bound registers are formed from that sum in place of
``lo``, so the bounds carry the new ``lo`` at the same edge and BIN
moves by the sixth edge as before. The rows are 32-bit two's
complement, which holds any product of a signed 16-bit bin and a 16-bit
width. Before placement the worst register-to-register path of the
encoder has 4.8 ns of slack at slow. A first cut that multiplied into
``lo`` in one cycle through Yosys's array multiplier took about 45
gates and missed the cycle by 1.9 ns at placement.

The tag count advances by one Gray step a take, and the fl_clk side
turns its synchronized copy into binary and subtracts the last one. The
count's advance between two fl_clk edges is at most two, the number of
open tags, so the two-bit count cannot wrap unseen. The reset changes
are described in section 10.2.

14.3 Layout
-----------

The top flow is release 1.3's but for one step at the end of placement.
The encoder's carry-save rows draw it east of the ring SRAMs, and its
POSITION and BIN output copies with it, about 900 um further from the
spine's east end than release 1.3's encoder. The register read crosses
from the spine's west end to those copies and back in one cycle, and
the gates of one drive on it drove 0.1 to 0.14 pF of wire at up to
2.2 ns of slew, which the setup repair did not buffer (-2.51 ns at
placement, run top-place-13). Placement now ends with a repair that
holds data nets to 0.75 ns of slew, a legalization and one more setup
repair. The limit binds that step alone, and the later stages and the
sign-off keep Liberty's 2.5 ns. Run top-place-13's record gives the
trials: a fence for the 48 copies moved them without their logic, and
copies fixed in the fence through global placement spread the encoder
round the SRAMs.

The ring SRAM pairs stand 90.72 um apart instead of 30.24 um. With
the encoder east of the SRAMs, its nets to the spine crossed the middle
pair, and the global route overflowed by 333 gcells there, mostly on
Metal5 (run top-route-9). With the wider gap the global route has no
overflow and the route no violation (run top-route-10). The upper pair
stays where it was, and the lower pair moves 60.48 um south (origins
read from the floorplan database of release 1.7's top):

===================================  ======================  ===========
Instance                             Origin (um)             Orientation
===================================  ======================  ===========
``u_ring/g_slot[0].u_sram.u_macro``  (2,080.32, 1,369.62)    R0
``u_ring/g_slot[1].u_sram.u_macro``  (2,080.32, 1,057.14)    MX
``u_ring/g_slot[2].u_sram.u_macro``  (2,080.32, 774.90)      R0
``u_ring/g_slot[3].u_sram.u_macro``  (2,080.32, 462.42)      MX
===================================  ======================  ===========

The final stage adds one step to each routed round of aiming (section
4.3): top registers whose register pair with a partition lies more than
0.27 ns from zero move their clock pin to a nearby tree net of the same
clock domain, before the taps are aimed (flow/top/port_registers.tcl).
In run top-route-10 u_part1's and u_part2's taps already stood at
buf_16 with no padding stage, and the partitions still arrived 27 and
39 ps later than the middle of their pairs. The routed rounds remove no
stage, so the latest pairs, u_bcast's st_ready registers of both
partitions, stayed 12 and 1 ps over the 300 ps, and the stage stopped.
u_part1 faces the drain and register-file copies that it shares with
u_part3, whose clocks arrive up to 0.3 ns apart. A register moves no
further than brings its pairs 0.07 ns inside the bound, so that its
other paths move little. Where it is its net's only load, the net's
buffer is resized instead, since a buffer with no load stops the
detailed router. A trial that took the pairs about their median moved
the low ones and left u_part1 0.13 ns later than its new middle.

Two more changes of the final stage come from the same runs. The first
aim, on the route stage's extraction, moves taps and changes their
drive but adds no stage: it had given u_part1 a stage that the plan's
own extraction then found 0.09 ns too late, and the routed rounds remove
none. The rounds correct a partition's tap by half its error, judged
against 0.015 ns, as the first aim does, since a full correction took
u_part3 through a drive change and a stage from 0.036 ns late to 0.09 ns
late (runs top-route-11 to top-route-13). In run top-route-13 the stage
met the plan without guard by 0.24 ps, and the sign-off's extraction
put u_part2's bc_data[46] pair at 0.316 ns (run release-9).

A register that no tree net of its own domain brings within the bound
can lie in a gated domain that the tree builder delayed as a whole. In
run top-route-13 u_bcast's stage-2 gate of u_part2 stood behind three
of the tree builder's delay buffers (delaybuf_6 to delaybuf_8 of
clk_spine), its 37 registers arrived together, and the pair of
bc_data[46] stayed at -0.300 ns in every routed round. Where the clock
gate of such a domain is driven alone by one of those delay buffers,
the routed round removes that buffer, one a domain in a round, when
every register of the domain on a partition's port paths keeps its
pairs within the bound with the domain earlier by the buffer's delay
(bypass_gate_delay in flow/top/port_registers.tcl). In run
top-route-14 the first round removed delaybuf_8_clk_spine (0.109 ns
predicted), u_part2's pairs went from -0.303..+0.221 ns to
-0.249..+0.221 ns, and the second round met the plan.

The close phase of the final stage gives an SRAM input a buf_8 at the
pin where check_antennas puts its net over 150, scaled to a limit of
200 (flow/top/macro_antennas.tcl), ahead of the antenna rounds. The
SRAMs' LEF gives each input a gate area (0.20085 um2 on A_ADDR), which
check_antennas judges. The strict antenna deck measures the gates in
the SRAM's layout: on the top of run top-route-13 it gave slot 1's
A_ADDR[6] gates 241.93, over the 220 that may stand, where
check_antennas gave the same Metal3 island 186.15 (the net ran 183 um
on Metal3 from the pin and met its driver only through Metal4). The LEF
area thus stands about 1.30 times the drawn one, and 150 leaves a
margin under 220 / 1.30 = 169 for the spread over other inputs, which
was not measured. The buffer ends the long wire at its own input, which
both checks judge alike. In run top-route-14 one input of 1,136 stood
over 150 (the same A_ADDR[6], 186.15), and the next highest stood at
64.72 in top-route-13.

The figures of the laid-out top are given in the README and in the
record of the run that built the release.

14.4 Spare cells
----------------

The spare stage of section 12 runs on release 1.7's final top with one
placement rule added, and its targets follow section 12.5's derivation
for the clusters that it plans. On release 1.7's top (run release-9)
its first tie route stopped on 3 shorts against the
covers: the tie nets of c06's nor2_1, under a clock net's Metal3 along
its pin row, and of c25's a21oi_1 ran Metal2 across the open Y between
the tied inputs. Inputs that flank an output on Metal1 (A and B of
nor2_1 and nand2_1, A1, A2 and B1 of a21oi_1; bridged_pins in
flow/eco/eco_lib.tcl) are bridged: within each reach of section 12.2, a
cell with bridged inputs takes a site where those pins also keep the
pin clearance from other nets' Metal3 and the Metal3 ends of Via2 and
Via3, so that the tie net can rise at the pin and cross the output on
Metal3, and takes a site with the Metal1 and Metal2 clearance alone only
where the reach holds no such site. Demanded at every reach, the rule
left c34's nand2_1 without a site within 150 um. In run release-10, 72
of the 220 cells with bridged inputs took a site without the Metal3
room, and no tie route left a marker on a tie net.

The targets of section 12.5 follow their derivation for the clusters
that the stage plans on release 1.7's top: 44 clusters, so at most
1,188 cells added (19 counted spares and at most 8 tie cells each) and
at most 352 nets rerouted (8 tie nets each). Run release-10 adds 1,112
cells (836 counted spares and 276 tie cells) and 276 tie nets.

Its clusters, from the run that built the release, are listed in the
integration notes (section 3.10).
