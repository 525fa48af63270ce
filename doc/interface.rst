.. ----------------------------------------------------------------------
.. interface.rst: ports, registers and transfer rules of both levels
.. ----------------------------------------------------------------------

==================================
Dhulikhel-VSA interface definition
==================================

1 Overview
==========

The volume scan assembler (``vsa_top``) takes sectorial frames from a
beamformer on the frame link, tags each frame with the weld encoder
position, and folds it into a 64 x 128 voxel slice of the part volume.
Finished slices leave on the volume output to a DMA engine. A host
configures the assembler through a 32-bit AHB-Lite slave. Four copies
of one hardened partition (``vsa_part``) each own 16 columns of the
slice. Everything that can be seen at the ports of both levels and in
the registers is defined here, and the testbench and the reference
model are written from this definition.

All numbers are decimal unless written as ``0x...``. Bit 0 is the least
significant bit. A cycle is one period of ``clk`` unless stated.

2 Data formats
==============

2.1 Frame
---------

A frame is 32 focal laws by 128 samples of 8-bit unsigned amplitude,
sent as 512 words of 64 bits. Word ``k`` (0 to 511) holds law ``k/16``
and samples ``8*(k mod 16)`` to ``8*(k mod 16)+7``. Sample
``8*(k mod 16)+b`` is in bits ``[8b+7:8b]``.

2.2 Geometry node
-----------------

The geometry table of each partition holds a grid of nodes over its 16
columns and 128 rows. Each node holds the values below. Both fractional
values are unsigned with 4 fractional bits, so they are stored as
integers in units of 1/16.

.. list-table:: Geometry node fields
   :header-rows: 1

   * - Field
     - Width
     - Range
     - Meaning
   * - law
     - 9
     - 0 to 511 (0.0 to 31.9375)
     - fractional focal law
   * - sample
     - 11
     - 0 to 2047 (0.0 to 127.9375)
     - fractional sample index
   * - covered
     - 1
     - 0 or 1
     - the node lies inside the inspected region

The node grid is set by the parameter ``GEOM_NODES`` of ``vsa_geom``,
as below.

.. list-table:: Node grid per GEOM_NODES
   :header-rows: 1

   * - GEOM_NODES
     - NODE_COLS x NODE_ROWS
     - COL_STEP
     - ROW_STEP
   * - 51
     - 3 x 17
     - 8
     - 8
   * - 34
     - 2 x 17
     - 16
     - 8
   * - 27
     - 3 x 9
     - 8
     - 16

Node ``n`` has node column ``i = n / NODE_ROWS`` and node row
``j = n mod NODE_ROWS``. It sits at local column ``i*COL_STEP`` and row
``j*ROW_STEP``.

2.3 Voxel computation
---------------------

For the voxel at local column ``c`` (0 to 15) and row ``r`` (0 to 127)
of a partition, with ``i = c / COL_STEP``, ``u = c mod COL_STEP``,
``j = r / ROW_STEP`` and ``v = r mod ROW_STEP``, the four corner nodes
are ``N00 = (i, j)``, ``N10 = (i+1, j)``, ``N01 = (i, j+1)`` and
``N11 = (i+1, j+1)``. With ``CS = COL_STEP``, ``RS = ROW_STEP`` and
``K = log2(CS*RS)``, each of law and sample is interpolated as::

    S = N00*(CS-u)*(RS-v) + N10*u*(RS-v) + N01*(CS-u)*v + N11*u*v
    q = (S + 2**(K-1)) >> K

This gives ``law_q`` (9 bits) and ``sample_q`` (11 bits) in units of
1/16. Then::

    L  = law_q >> 4,  f = law_q & 15
    if L == 31: L1 = 31 else L1 = L + 1
    s  = min((sample_q + 8) >> 4, 127)
    a  = (A[L][s]*(16-f) + A[L1][s]*f + 8) >> 4

``A[l][s]`` is the amplitude of law ``l``, sample ``s`` of the current
frame. Where ``L`` is 31, ``a`` equals ``A[31][s]``. The voxel is
covered only where all four corner nodes are covered. The single value
``s`` is both the frame address and the time of flight.

2.4 Voxel and peak-hold
-----------------------

A voxel is 16 bits: amplitude in ``[15:8]``, time of flight in ``[7:1]``
and an even parity bit in ``[0]``, so that the exclusive OR of all 16
bits is 0. A zero voxel has good parity.

Each frame updates every voxel of the slice once, as below. ``old`` is
the voxel read back from the bank, and ``new`` is ``{a, s, parity}``.

.. list-table:: Voxel update
   :header-rows: 1

   * - Case
     - Written value
     - Parity error counted
   * - first frame of a slice, covered
     - ``new``
     - no (the bank is not read)
   * - first frame of a slice, uncovered
     - 0
     - no
   * - later frame, ``old`` has bad parity, covered
     - ``new``
     - yes
   * - later frame, ``old`` has bad parity, uncovered
     - 0
     - yes
   * - later frame, covered, ``a > old.amplitude``
     - ``new``
     - no
   * - later frame, covered, ``a <= old.amplitude``
     - ``old``
     - no
   * - later frame, uncovered
     - ``old``
     - no

A voxel of equal amplitude keeps the earlier time of flight. One upset
is counted once, because the rewritten voxel always has good parity.

2.5 Volume output word order
----------------------------

A slice leaves as one header word followed by 2,048 voxel words. The
voxel words are partition 0's words 0 to 511, then partition 1's,
partition 2's and partition 3's. Word ``w`` of partition ``p`` holds
column ``16p + w/32`` and rows ``4*(w mod 32)`` to ``4*(w mod 32)+3``.
Row ``4*(w mod 32)+m`` is in bits ``[16m+15:16m]``. The header word
holds the fields below.

.. list-table:: Slice header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - bin of the slice, two's complement
   * - 31:16
     - slice sequence number, 0 for the first slice after ``rst_n``,
       then incremented by 1 for each slice, modulo 65,536
   * - 47:32
     - number of frames folded into the slice, saturating at 65,535
   * - 48
     - a parity error was counted during a sweep of this slice
   * - 49
     - LINK_ERRORS was incremented since the previous header was taken
   * - 50
     - ENC_ERRORS was incremented since the previous header was taken
   * - 63:51
     - 0

3 Top-level ports
=================

The top-level ports are listed below by interface. Every input except
the clocks, resets, ``enc_a``, ``enc_b`` and the scan controls is
sampled on the rising edge of its clock.

.. list-table:: vsa_top ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     - 
     - core and AHB clock, 117.6 MHz (8.5 ns)
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - fl_clk
     - in
     - 1
     - 
     - frame link clock, 80 MHz (12.5 ns), asynchronous to clk; fl_clk
       runs continuously
   * - fl_rst_n
     - in
     - 1
     - async
     - frame link reset, active low
   * - fl_valid
     - in
     - 1
     - fl_clk
     - link word valid
   * - fl_ready
     - out
     - 1
     - fl_clk
     - the intake accepts a word
   * - fl_data
     - in
     - 64
     - fl_clk
     - link word
   * - fl_last
     - in
     - 1
     - fl_clk
     - last word of a frame
   * - haddr, htrans, hwrite, hsize, hburst, hprot, hmastlock, hsel,
       hready, hwdata
     - in
     - 32, 2, 1, 3, 3, 4, 1, 1, 1, 32
     - clk
     - AHB-Lite slave inputs
   * - hrdata, hreadyout, hresp
     - out
     - 32, 1, 1
     - clk
     - AHB-Lite slave outputs
   * - vo_valid
     - out
     - 1
     - clk
     - volume word valid
   * - vo_ready
     - in
     - 1
     - clk
     - the DMA accepts a word
   * - vo_data
     - out
     - 64
     - clk
     - volume word
   * - vo_last
     - out
     - 1
     - clk
     - last voxel word of a slice
   * - enc_a, enc_b
     - in
     - 1, 1
     - async
     - quadrature encoder
   * - scan_en
     - in
     - 1
     - 
     - scan shift enable
   * - test_mode
     - in
     - 1
     - 
     - test mode, which enables the clock gates and holds the
       synchronized resets off
   * - scan_in
     - in
     - 12
     - 
     - scan chain inputs
   * - scan_out
     - out
     - 12
     - 
     - scan chain outputs

Scan chains 0 to 7 are the partition chains (chain ``c`` of ``u_partP``
is top chain ``2P+c``), chains 8 to 10 hold the top's ``clk`` registers
and chain 11 its ``fl_clk`` registers. In functional mode ``scan_en``
and ``test_mode`` are 0.

3.1 Frame link
--------------

A word is transferred on a rising edge of ``fl_clk`` where ``fl_valid``
and ``fl_ready`` are both 1. ``fl_ready`` may change at any time, and the
beamformer may hold ``fl_valid`` low between any two words. A frame
whose ``fl_last`` is on its 512th word is accepted. A frame whose
``fl_last`` comes earlier is dropped, and the next word starts a new
frame. A frame without ``fl_last`` on its 512th word is dropped, and
words are discarded up to and including the next ``fl_last``. Each
dropped frame increments LINK_ERRORS.

The frame's encoder tag is the bin of the position at the ``fl_clk``
edge that transfers its first word. The tag is the value that BIN holds
after the second ``clk`` edge following that ``fl_clk`` edge (the third
where the two edges nearly coincide). At most two frame starts can
wait for their tag, so ``fl_ready`` can fall briefly at a frame start
that follows short frames.

A frame whose first word is read from the intake FIFO while
CTRL.ENABLE is 0 is discarded whole. It is not counted as an error.
While CTRL.ENABLE is 0 the intake reads and discards frames whether or
not a ring slot is free.

3.2 AHB-Lite slave
------------------

The slave follows AHB-Lite with these choices:

- Only 32-bit accesses (``hsize`` = 2) to word-aligned addresses are
  supported. Any other size, and any address not in the register map,
  gets an ERROR response.
- ``hburst``, ``hprot`` and ``hmastlock`` are ignored. Bursts are
  handled as single transfers.
- Every access is decoded from registers in its first data-phase cycle,
  which is a wait state. ``hwdata`` is taken in that cycle, so the
  master must drive it from the start of the data phase. Registers of
  the top answer with one wait state, and partition registers (NODE_LAW,
  NODE_SAMPLE, PERR_COUNT and PERR_ADDR) with 8, the same for every
  partition.
- An ERROR is the usual two-cycle response: ``hresp`` = 1 with
  ``hreadyout`` = 0, then ``hresp`` = 1 with ``hreadyout`` = 1.
- ``hreadyout`` is 1 while no access is pending, in reset too. An
  address phase that completes while the logic behind the slave is
  still in reset is captured and its data phase is held with
  ``hreadyout`` = 0 until the reset has ended. It is then carried out.
- The address-phase registers have no reset, apart from their valid
  flag, which ``rst_n`` clears directly. The master must keep the bus
  idle while ``rst_n`` is low.
- An access whose data phase is under way when ``rst_n`` is asserted is
  abandoned, because the master is reset with the slave. ``hreadyout``
  returns to 1 and nothing is carried out. An ERROR response that has
  begun completes its second cycle. A held access starts at the second
  ``clk`` edge after the internal reset ends.
- A read in the cycle after a write to the same register returns the
  written value.

3.3 Volume output
-----------------

A word is transferred on a rising edge of ``clk`` where ``vo_valid``
and ``vo_ready`` are both 1. Once ``vo_valid`` is 1 it stays 1, with
``vo_data`` and ``vo_last`` unchanged, until the word is transferred.
``vo_ready`` may be held low for any time. ``vo_valid`` is 0 while
``rst_n`` is asserted and until the internal reset has ended.

3.4 Encoder
-----------

``enc_a`` and ``enc_b`` are asynchronous. Each is synchronized by two
flip-flops, and a change that the first flip-flop captures at a ``clk``
edge is counted at the second edge after it. The decoder counts every
edge (4x decode). While CTRL.REVERSE is 0, the sequence of
``(enc_a, enc_b)`` values 00, 10, 11, 01, 00 counts up, and the reverse
counts down. A change of both inputs between two samples is an illegal
step. It leaves the position unchanged and increments ENC_ERRORS. The
inputs must be stable for at least 4 ``clk`` cycles between changes.

The position is a signed 32-bit count. The bin tracker holds a bin
``b`` and its lower boundary ``lo = b*W``, where W is BIN_WIDTH and H is
HYST. It compares ``lo`` with the position of the cycle before, and it
makes at most one step in any three cycles::

    if position >= lo + W + H:  b = b + 1, lo = lo + W
    elif position < lo - H:     b = b - 1, lo = lo - W

The bin is a signed 16-bit value and follows the position within 2
cycles, apart from the walk after a change of BIN_WIDTH given below.
BIN, the tag and the slice header hold ``b`` modulo 65,536. POSITION,
BIN and the encoder tag are read from copies one cycle behind the
counters, so BIN also follows POSITION within 2 cycles. CTRL.ZERO sets
position, ``b`` and ``lo`` to 0 at the edge after the one that completes
the write's data phase, and a count due at that edge is lost.

A write to BIN_WIDTH or HYST moves BIN no later than the sixth ``clk``
edge after the edge that completes the write's data phase. After a
write to HYST, a position counted from the third edge after that edge on
is judged with the new value, an earlier one with the old. A write that
changes BIN_WIDTH also sets ``lo`` to ``b*W`` with the new W at the
third edge after that edge, with ``b`` taken as a signed 16-bit value.
The second edge and the two after it make no step, so a position counted
from the edge of the write on is judged with the new values only, and an
earlier one with the old. BIN then moves to the new
bin of the position one step in any three cycles, and the frames tagged
meanwhile carry the bins that it passes.

After ``rst_n`` rises, the input state that the first synchronizer
flip-flop captures at the third ``clk`` edge is the reference, and
changes captured from the fourth edge on are counted (one edge later
where ``rst_n`` rises just before an edge).

CTRL.REVERSE, added in release 1.4, sets the count direction for a
probe carried along the weld in the negative direction or an encoder
mounted the other way round. While REVERSE is 1, the sequence 00, 10,
11, 01, 00 counts down and the reverse counts up. Illegal steps are
counted as before. Position, ``b`` and ``lo`` keep their values when
REVERSE changes, and the bin tracker follows the position as above.

A new REVERSE value reaches the decoder through two registers. Let E0 be
the ``clk`` edge that completes the data phase of the CTRL write, and
E1, E2 and so on the edges after it. The register file loads REVERSE at
E0, and the decoder loads its copy at E1. A count made at an edge
takes the direction that the copy held in the cycle before that edge.
Every count made at E2 or later therefore follows the new direction,
and a count made at E0 or E1 the old one. Through the synchronizer, the
first count in the new direction comes from an input change that the
first flip-flop captures at E0 or later.

ZERO and REVERSE written together both take effect, ZERO at E1 as
above. The table below gives the outcome of a single count at each edge.

.. list-table:: One count near a CTRL write that changes REVERSE
   :header-rows: 1

   * - Count made at
     - REVERSE written
     - REVERSE and ZERO written together
   * - E0 or earlier
     - old direction
     - old direction, then cleared at E1
   * - E1
     - old direction
     - lost, and the position is 0 after E1
   * - E2 or later
     - new direction
     - new direction, counted from 0

4 Registers
===========

The register map is below. Offsets are taken from ``haddr[15:0]``.
Writes to read-only registers get an ERROR response.

.. list-table:: AHB register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CTRL
     - RW
     - 0
     - [0] ENABLE: accept frames. [1] CLOSE: write 1 to close the
       current slice at the next frame boundary, reads 0. [2] ZERO:
       write 1 to set the position and the bin to 0, reads 0.
       [3] REVERSE: 1 reverses the encoder count direction (section
       3.4), added in release 1.4. [4] CLEAR_ON_READ: 1 makes a read of
       ENC_ERRORS or LINK_ERRORS clear the counter (section 4.3), added
       in release 1.6.
   * - 0x0004
     - STATUS
     - RO
     - 1
     - [0] PAUSED. [1] SLICE_OPEN: the current slice holds at least one
       frame. [4:2] RING_COUNT: full ring slots. [5] DRAINING: a slice
       is waiting for or in its drain.
   * - 0x0008
     - BIN_WIDTH
     - RW
     - 1024
     - [15:0] encoder counts per bin, at least 1
   * - 0x000C
     - HYST
     - RW
     - 0
     - [15:0] hysteresis H in counts, less than BIN_WIDTH
   * - 0x0010
     - POSITION
     - RO
     - 0
     - [31:0] encoder position, two's complement
   * - 0x0014
     - BIN
     - RO
     - 0
     - [15:0] current bin, sign-extended to 32 bits
   * - 0x0018
     - ENC_ERRORS
     - RW
     - 0
     - [15:0] illegal encoder steps, saturating. A write clears it, and
       so does a read while CLEAR_ON_READ is 1.
   * - 0x001C
     - LINK_ERRORS
     - RW
     - 0
     - [15:0] dropped link frames, saturating. A write clears it, and
       so does a read while CLEAR_ON_READ is 1.
   * - 0x1000 + 0x400*p + 8*n
     - NODE_LAW
     - RW
     - 0
     - node ``n`` of partition ``p``: [8:0] law, [15] covered
   * - 0x1004 + 0x400*p + 8*n
     - NODE_SAMPLE
     - RW
     - 0
     - node ``n`` of partition ``p``: [10:0] sample
   * - 0x1200 + 0x400*p
     - PERR_COUNT
     - RW
     - 0
     - [15:0] parity errors of partition ``p``, saturating. A write
       clears it.
   * - 0x1204 + 0x400*p
     - PERR_ADDR
     - RO
     - 0
     - [12:0] voxel of the last parity error, ``2048*p + 128*c + r``
       with ``c`` and ``r`` local. [31] set once an error is latched.
       The register reads 0 until then.

CTRL is written whole. Every write sets ENABLE, REVERSE and
CLEAR_ON_READ from bits 0, 3 and 4, so a CLOSE or ZERO command must
carry the ENABLE, REVERSE and CLEAR_ON_READ values that the host wants
to keep. A read of CTRL returns ENABLE in bit 0, REVERSE in bit 3 and
CLEAR_ON_READ in bit 4.

Unused bits read 0. Nodes ``n >= GEOM_NODES`` are not mapped. A write
to ENC_ERRORS or LINK_ERRORS in the same cycle as a new event clears
the counter, and that event is lost.

The flags of header bits 49 and 50 are taken when the header enters the
output pipeline, up to 2 words before it appears on ``vo_data``. An
increment in that cycle goes into this header. An increment that a
saturated counter ignores sets no flag.

4.1 Geometry writes
-------------------

A write to NODE_LAW or NODE_SAMPLE is carried out only while
STATUS.PAUSED is 1. At any other time it gets an ERROR response and
changes nothing. Reads of the table are allowed at any time.

STATUS.PAUSED is 1 when CTRL.ENABLE is 0 and the broadcast has
acknowledged that it will start no further frame, and every frame that
it started has been swept and written back in all four partitions. The
ring may still hold frames that were received before ENABLE fell. They
are broadcast after ENABLE is set again. PAUSED is 0 while a closing is
in progress. STATUS is read from a copy one cycle behind the live
state, so a STATUS read whose address phase completes at the edge that
completes a CLOSE write, or at one of the next 3 edges, can return
PAUSED = 1. A geometry write is judged on the live state. A geometry
write in the same cycle as a write of ENABLE = 1 is refused. A write of
ENABLE = 1 ends the pause for STATUS too, from the cycle in which it
completes, so a STATUS read that follows it returns PAUSED = 0.

4.2 Frames, slices and bins
---------------------------

Frames are processed in the order of arrival. The broadcast starts a
frame only when ENABLE is 1 and a ring slot is full, and the bin
comparison is made only then. A pending CLOSE takes effect whatever the
value of ENABLE. At each frame boundary (before a frame's broadcast
starts, or at once while no frame is being broadcast) the current slice
is closed when it holds at least one frame and either CLOSE is pending
or the next frame's bin differs from the slice's bin. The next frame
then opens a new slice. A CLOSE written while no slice is open is
dropped. The order of a CLOSE and a frame that completes its arrival in
the same few cycles is free.

A closed slice is sent on the volume output as soon as the output is
free, in the order of closing. A new slice may use a bank only after
that bank's previous slice has been read out completely. Each partition
holds its first voxel of the new slice until then. The broadcast of the
frame into the frame stores goes ahead meanwhile.

4.3 Error counters
------------------

CTRL.CLEAR_ON_READ, added in release 1.6, lets a host take the error
counts without losing events. A read followed by a clearing write loses
every event counted between the two transfers, at least two with
back-to-back transfers and many more with software between them. While
CLEAR_ON_READ is 1, a read of ENC_ERRORS or LINK_ERRORS returns the
count and clears the counter at the same edge, so every event is
returned by exactly one read. While it is 0, a read has no side effect.
A write clears either counter whatever the value of CLEAR_ON_READ, and
a read that gets an ERROR response clears nothing.

The edge follows from the registers on the read path. Let D be the
``clk`` edge that ends the read's wait state. The slave loads the read
data into its ``hrdata`` register at D, and the data phase completes at
D + 1. An event counted at D or earlier is in the data read, because the
register file adds the event of the cycle to the count that it returns.
Under CLEAR_ON_READ the counter is 0 after D, and an event counted at
D + 1 or later counts from 0. A read never starts in the cycle in which
a write completes, so the clears of a read and of a write never meet.
The table below gives the outcome of a single event at each edge.

.. list-table:: One event near a read of ENC_ERRORS or LINK_ERRORS
   :header-rows: 1

   * - Event counted at
     - CLEAR_ON_READ = 0
     - CLEAR_ON_READ = 1
   * - D or earlier
     - in the data read, and kept
     - in the data read, and cleared at D
   * - D + 1 or later
     - counted after the read
     - counted from 0

ENC_ERRORS counts an illegal step one edge after the edge at which a
legal step would be counted (section 3.4), because the decoder
registers the step before the register file counts it. LINK_ERRORS
counts a dropped frame at the edge after the intake reads the frame's
last word from its FIFO (for a frame without ``fl_last`` on its 512th
word, that 512th word). A write of the same counter whose address phase
falls in the read's last data cycle clears it at D + 3, so under
CLEAR_ON_READ such a write discards the events counted at D + 1 to
D + 3.

The saturating rule holds under CLEAR_ON_READ. A read of a counter at
65,535 returns 65,535 and clears it, and an event that the saturated
counter ignores at D stays ignored. An event that a read returns sets
its header flag (bits 49 and 50 of the slice header) as any other
increment does. ``rst_n`` clears CLEAR_ON_READ with the rest of CTRL.

5 Resets
========

``rst_n`` and ``fl_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. The minimum
asserted length of each is 200 ns (16 ``fl_clk`` periods, more than 23
``clk`` periods), with both clocks running. This covers the release
synchronizer, the transfer of the reset into the other domain, the
synchronous clearing of the intake FIFO and the reload of its pointer
synchronizers. The effect of each reset is given below.

.. list-table:: Effect of each reset
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Every ``clk`` register of the top and the partitions returns to
       its reset value, including the register map, the ring, the slice
       state and the volume output. The ``fl_clk`` side of the intake
       sees the reset through a synchronizer, drives ``fl_ready`` low
       within 3 ``fl_clk`` edges, clears its FIFO write pointer
       synchronously, and discards link words up to and including the
       first ``fl_last`` transferred after ``fl_ready`` has returned to
       1. Words transferred in those 3 edges are taken by the link
       receiver, which is not in reset, and discarded.
   * - ``fl_rst_n``
     - ``fl_ready`` is 0 from the assertion on. The intake's link-side
       control registers return to their reset values at the first
       ``fl_clk`` edge after the assertion, and its FIFO write pointer
       is cleared once the ``clk`` side has stopped. A word that the
       intake stores at that first edge is never shown to the ``clk``
       side. The ``clk`` side of the intake sees the reset
       through a synchronizer, clears its FIFO read pointer
       synchronously and frees a partly written ring slot. The ring's
       full slots, the broadcast, the partitions, the register map and
       the volume output are unaffected. Words are discarded up to and
       including the next ``fl_last``.

``fl_ready`` stays 0 until both sides are out of reset and the pointer
synchronizers have reloaded. Words discarded after a reset are not
counted in LINK_ERRORS. After power-up and after either reset the
beamformer must send a word with ``fl_last`` = 1 (or a whole frame that
is then discarded) before the first frame that is to be kept.

6 Partition ports
=================

``vsa_part`` has the ports below. Every input except ``clk``, ``rst_n``
and the scan controls goes straight into a register, and every output
comes straight from one. ``rst_n`` comes from a single register of the
top, which releases it synchronously to ``clk``.

.. list-table:: vsa_part ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1, 1
     - clock and reset
   * - bc_valid, bc_addr, bc_data
     - in
     - 1, 9, 64
     - frame word ``bc_addr`` to be written into the frame store
   * - ctl_frame
     - in
     - 1
     - pulse that starts the sweep of the completed frame in the frame
       store
   * - ctl_first
     - in
     - 1
     - asserted with ``ctl_frame`` when the frame opens a new slice
   * - ctl_close
     - in
     - 1
     - pulse that closes the accumulating slice
   * - st_ready
     - out
     - 1
     - pulse when the last frame-store read of the sweep has been issued
   * - st_busy
     - out
     - 1
     - level, high while a frame or a closing is unfinished
   * - st_closed
     - out
     - 1
     - pulse when the last write of a closed slice has been made
   * - st_perr
     - out
     - 1
     - pulse for each parity error counted
   * - dr_req
     - in
     - 1
     - pulse that requests the read-out of the oldest closed bank
   * - dr_credit
     - in
     - 1
     - pulse when the top can take one more drain word
   * - dr_valid, dr_last, dr_data
     - out
     - 1, 1, 64
     - drain word, ``dr_last`` on word 511
   * - cfg_valid, cfg_write, cfg_addr, cfg_wdata
     - in
     - 1, 1, 8, 16
     - register request
   * - cfg_rvalid, cfg_rdata
     - out
     - 1, 16
     - response to every request, read data or 0 for a write
   * - scan_en, test_mode
     - in
     - 1, 1
     - scan controls
   * - scan_in, scan_out
     - in, out
     - 2, 2
     - scan chains

6.1 Broadcast and sweep
-----------------------

A cycle with ``bc_valid`` = 1 writes ``bc_data`` into the frame store at
frame word ``bc_addr``. The top sends the 512 words of a frame in
consecutive cycles. It sends the first word only after ``st_ready`` for
the previous frame, so the write reaches the SRAM after the last read.
``ctl_frame`` follows the last word by at least one cycle.

On ``ctl_frame`` the partition sweeps its 2,048 voxels, column-major
with the row fastest, one voxel per cycle. With ``ctl_first`` = 1 it
first waits until the other bank is free, then accumulates into it.
``st_ready`` is pulsed once per ``ctl_frame``, in the cycle in which the
last read address is presented to the frame SRAMs, so the first
``bc_valid`` of the next frame may reach the pin in the following cycle.
``st_busy`` rises 2 cycles after ``ctl_frame`` (or an accepted
``ctl_close``) reaches the pin. It falls with the ``st_closed`` pulse, or
5 cycles after ``st_ready`` when no closing is pending.

6.2 Closing and drain
---------------------

``ctl_close`` closes the accumulating slice when it holds at least one
frame, and is ignored otherwise. The top sends it only between the
``ctl_frame`` of one frame and the first ``bc_valid`` of the next. The
next ``ctl_frame`` after a ``ctl_close`` that closed a slice has
``ctl_first`` = 1, as does the first after ``rst_n``. ``st_closed`` is
pulsed once the last voxel write of the closed slice has been made.

A ``ctl_close`` in the same cycle as a ``ctl_frame`` is taken after the
frame, so it closes the slice that holds that frame. A ``ctl_close``
that arrives while a first frame waits for its bank closes the slice
after that frame's sweep. A ``ctl_frame`` with ``ctl_first`` = 1 while a
slice is still open closes that slice (``st_closed`` is pulsed) and opens
a new one, and one with ``ctl_first`` = 0 while no slice is open also
opens a new one.

``dr_req`` starts the read-out of the oldest closed bank. The partition
sends words 0 to 511 of the bank in order, one for each ``dr_credit``
pulse. Credits are counted from reset and never cleared, so credits sent
before ``dr_req`` and spare credits carry over to the next drain. At
most 1,023 may be outstanding. A ``dr_req`` that arrives during a drain,
or before a bank is closed, is held (one deep) and served next. The
bank is free again after word 511 has been read. From ``dr_credit`` at
the pin to the matching ``dr_valid`` at the pin is 6 cycles, and the top
relies on it being at most 8.

The top also relies on three more timing rules of the partition:

- ``st_busy`` rises within 5 cycles of ``ctl_frame`` or ``ctl_close``
  being in the partition's input register.
- Every ``st_perr`` of a slice comes no later than its ``st_closed``.
- ``st_closed`` comes before the next ``ctl_frame``.

``GEOM_NODES`` of ``vsa_ahb`` must equal that of ``vsa_geom``.

6.3 Register bus
----------------

``cfg_valid`` carries one request, and the top sends a new one only
after ``cfg_rvalid`` for the previous. ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` are read only with ``cfg_valid``, so the top drives the
two partitions of a column pair from one station. ``cfg_addr`` 0 to
``2*GEOM_NODES-1`` selects the node words (``2n`` law and covered,
``2n+1`` sample, as in NODE_LAW and NODE_SAMPLE), 0x80 the parity error
count and 0x81 the last error address. The partition stores and returns
the local voxel index ``128*c + r`` in bits [10:0] of 0x81, with bit 15
set once an error is latched. ``cfg_rvalid`` follows ``cfg_valid`` by 3
cycles. A write to 0x80 in the same cycle as a new parity error leaves
the count at 1, so no error is lost. Writes to 0x81 and to unmapped
addresses change nothing.
