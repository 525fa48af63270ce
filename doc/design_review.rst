.. ----------------------------------------------------------------------
.. design_review.rst: review findings and their covering tests
.. ----------------------------------------------------------------------

==============================
Dhulikhel-VSA design review
==============================

1 Findings
==========

The architecture was reviewed by reading, against the requirements
alone, before any design work. Faults were sought in ordinary operation,
at limits, errors and mode changes, and in the budgets, and only those
shown with a concrete failing case were kept. Each finding was then
fixed in the architecture, and the specification carries the fix. Rows
DR-1 to DR-12 are those findings. Rows DR-13 to DR-18 are further cases
that the specification settles, each with the failing case that the rule
prevents. Rows DR-19 to DR-22 are the cases raised by the changes that
closed the top's placement, worked through in the same way. Rows DR-23
to DR-27 come from a review of ECO 1 made in the same way, against the
released design as well. ECO 1 adds CTRL.REVERSE to release 1.3's
routed top for release 1.4. Rows DR-28 to DR-32 come from a review of
the spare cells of release 1.5 and of ECO 2 made in the same way,
against release 1.4's design. ECO 2 adds CTRL.CLEAR_ON_READ for release
1.6 as a metal-only change with those spares. Rows DR-33 to DR-36 are
faults of release 1.6 found at the top's ports, which release 1.7 mends,
and rows DR-37 to DR-40 come from a review of those mends made in the
same way, against release 1.6's design.

Testbench runs are named by their plusargs. Each run named in rows DR-1
to DR-22 passed in the bench check of both whole sign-off runs of the
clean checkout's builds (part-route-4 and top-route-3, run record
clean-build-1). The mutant check of those runs passed its bars at both
levels. In the partition's run 28 of 30 mutants were caught over all
modules and 18 of 20 in control logic. In the top's run all of them were
caught, and 90% in control logic. Flow runs are named as in the run
record. Rows DR-23 to DR-27 name the check or run that covers each
finding on the ECO level (vsa_top_eco1) and give no result. Rows DR-28
to DR-32 do the same on the levels vsa_top_spare and vsa_top_eco2, and
rows DR-33 to DR-40 on the level vsa_top_r17.
The findings are listed below.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A scan crosses bins 0 to 499 and stops. Only a bin change closes a
       slice, so bin 499 never leaves its bank, and the next scan folds
       its frames into it.
     - high
     - CTRL.CLOSE closes the slice at the next frame boundary, CTRL.ENABLE
       gates frame acceptance, and the header carries a sequence number.
     - ``+test=close_scan``, passes
   * - DR-2
     - A write to node 20 of partition 2 is decoded by all four identical
       partitions, so columns 0 to 31 and 48 to 63 take partition 2's
       geometry.
     - medium
     - The top decodes the partition field and drives only that
       instance's cfg\_ station. It adds the instance number to error
       addresses.
     - ``+test=geometry``, passes
   * - DR-3
     - The next broadcast may start one cycle after the last frame-store
       read, while the last bank write lands about six cycles later. A
       swap on ctl\_ writes word 511 of the old slice into the new bank,
       and a drain started on the same event collides with that write.
     - medium
     - The bank select travels with each voxel, the swap takes effect with
       the new slice's first voxel, and the drain waits for st_closed.
     - ``+test=slices``, passes
   * - DR-4
     - With write pointer 13 and read pointer 10 in an 8-word FIFO, rst_n
       alone clears only the read side, which then pops 13 stale words
       into the ring. fl_rst_n alone pops 6.
     - high
     - Either reset clears both FIFO sides and both pointer
       synchronizers, each side is released through its own
       synchronizer, fl_ready stays 0 until both are out of reset, and
       the intake discards words up to the next fl_last.
     - ``+test=resets`` and ``+test=reset_sweep``, pass
   * - DR-5
     - A voxel at sample 127.6 rounds to 128, which stores a time of
       flight of 0 and reads sample 0 of the law, often the interface
       echo.
     - high
     - Round, then saturate at 127, and use that one value for both the
       address and the time of flight.
     - ``+test=edge_nodes``, passes
   * - DR-6
     - A probe resting on a bin boundary with one count of vibration
       changes bin every frame. Every frame becomes a slice, the drain
       needs vo_ready 80% of the time, and a bin's peaks are overwritten
       by one-frame slices.
     - medium
     - A programmable hysteresis of HYST counts past each boundary, and a
       sequence number so that a re-entered bin is a separate slice.
     - ``+test=encoder``, passes
   * - DR-7
     - A host rewrites the geometry table while frames run. One frame
       then mixes old and new geometry, and one node's new law with its
       old sample.
     - medium
     - Geometry writes are accepted only while STATUS.PAUSED is 1. Any
       other write gets an ERROR and changes nothing.
     - ``+test=geom_write``, passes
   * - DR-8
     - An upset in an uncovered voxel holding zero is written back with
       its bad parity, so every later frame counts it again and the drain
       sends an amplitude of 128.
     - medium
     - On any mismatch the voxel is written back restarted (covered) or
       as zero (uncovered), with good parity.
     - ``+test=parity``, passes
   * - DR-9
     - The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so
       about 230 nets from the ports and 190 between the bands must pass
       in two 48 um corridors, about 97% of the derated Metal2 and Metal4
       tracks.
     - medium
     - A 960 um partition with corridors of about 88 um, a net budget per
       corridor in the specification, and a 16-bit cfg\_ bus.
     - Partition global route with no overflow. Met. The placement's
       estimate overflowed by 3,808 (run part-place-2) and by none once
       the corridors were kept to a fifth of their area (run
       part-place-3), and the routed partition has no global-route
       overflow and no router violation (run part-route-4)
   * - DR-10
     - A 40 um halo on bank A leaves 20 um of a 60 um port strip, five
       rows, which the port scan flops and their buffers fill to 97%.
     - medium
     - A port strip of about 100 um and a halo under 10 um on every
       pinless SRAM edge.
     - Floorplan check in CI on the placed partition (SRAM keep-outs,
       at most 10 um at every pinless SRAM edge, core utilization).
       Passes in CI from a clean clone (run record clean-build-1)
   * - DR-11
     - At the fast corner, S2 beside the bc\_ pins gives about 0.20 ns of
       data path, where 300 ps of tree skew, OCV and 50 ps of uncertainty
       need about 0.30 ns. Every bc\_, ctl\_ and cfg\_ input misses hold by
       about 0.1 ns, and the dr\_ and st\_ outputs likewise.
     - medium
     - Every port budget carries a minimum of -0.35 ns against the mean
       clock arrival, so the side that owns the register pads it.
     - Flat timing across both levels at the fast corner, every partition
       port in all four placements. Passes with hold +0.015 ns and no
       port with negative slack (run flat-timing-2). The tree skew at
       the boundary exceeds the 300 ps assumed here on 189 of 1,544 port
       paths at the slow corner, none at fast, and stands open
   * - DR-12
     - At x = 20 every Metal2 and Metal4 pin lands 0.32 um off track, and
       at x = 940 it lands 0.16 um off, so one LEF meets the tracks
       differently in two placements.
     - medium
     - All partition sizes and origins on 0.48 um in x and 0.42 um in y,
       and the partition height a whole number of rows.
     - Floorplan check in CI on all four origins and on every pin's
       track in each of them. Passes in CI from a clean clone (run record
       clean-build-1)
   * - DR-13
     - rst_n alone clears the read pointer at once while the fl_clk side
       is still sampling it. A jump of several Gray bits can be captured
       half done, and the write side takes a false full or empty state
       into a FIFO that the read side assumes is clear.
     - high
     - Each reset's assertion is synchronized into the other domain,
       which stops and clears its FIFO side synchronously. No domain
       samples state that the other clears asynchronously, and the whole
       sequence fits in the 200 ns minimum.
     - ``+test=resets`` and ``+test=reset_sweep``, pass
   * - DR-14
     - The host writes CLOSE after the last frame of a scan, and no frame
       follows. The close waits for a frame boundary that never comes, so
       the last slice is never drained.
     - high
     - An idle assembler counts as a frame boundary. The top sends
       ctl_close, which closes the slice and starts the last-write report
       without a frame. A close of a slice with no frames is ignored.
     - ``+test=close_scan``, passes
   * - DR-15
     - Three one-frame slices follow each other while vo_ready is held
       low. The third slice's first voxel lands in a bank whose drain has
       not finished, so the DMA receives words of two slices mixed.
     - medium
     - Each partition holds the first voxel of a new slice until its
       target bank has been read out completely. The broadcast into the
       frame store goes ahead meanwhile.
     - ``+test=slices`` and ``+test=stalls``, pass
   * - DR-16
     - rst_n rises and the master issues a NONSEQ write in the next
       cycle. The slave's synchronized reset lasts two more cycles, so
       the address phase completes into registers held in reset, the data
       phase ends with OKAY, and the write is lost.
     - medium
     - The address phase is captured in registers without reset, and
       only their valid flag is cleared by the rst_n pin itself.
       hreadyout is held at 0 for an access captured after rst_n rises
       until the internal reset has ended, and the access is then carried
       out. An access under way when rst_n falls is abandoned. hreadyout
       is 1 when no access is pending.
     - ``+test=ahb_reset``, passes
   * - DR-17
     - Word 0 of frame k+1 is accepted while the last words of frame k
       are still in the FIFO. A single tag register taken on word 0 then
       gives frame k the position of frame k+1, and a tag taken at the
       ring write lags by the FIFO's backlog.
     - medium
     - The tag is the bin of the position when the link accepts word 0,
       taken on clk after a synchronized flag and held until the frame is
       written to its slot, with one tag for each of the two frames that
       can be in flight.
     - ``+test=stalls`` (a frame waits in the FIFO with the ring full
       while the encoder moves), passes
   * - DR-18
     - STATUS.PAUSED is taken from ENABLE alone and reads 1 while the last
       started frame is still being swept. The host writes a node, which
       is accepted and mixes geometry within that frame.
     - medium
     - PAUSED is the broadcast's acknowledgement that it will start no
       more frames and that every started frame has finished in all
       partitions. It drives both the status bit and the acceptance of
       geometry writes.
     - ``+test=geom_write``, passes
   * - DR-19
     - The drain credits one partition at a time through one receiver.
       If the next partition were credited as soon as the last credit of
       the one before was sent, a nearer partition's first words could
       reach the receiver before a farther one's last words and leave out
       of order.
     - high
     - The next partition gets its first credit only once the last word
       of the one before has reached the receiver, which costs at most 12
       cycles at each change (specification, section 2.3).
     - ``+test=workload`` (drain_cycles_per_slice at most 2,097) and
       ``+test=slices``, pass
   * - DR-20
     - Every AHB access now takes its decode in a wait state, and hwdata
       is registered there. A master that drives hwdata only in the last
       cycle of the data phase would write stale data.
     - low
     - The interface definition requires hwdata from the start of the
       data phase, as AHB-Lite masters drive it, and the bench checks one
       wait state on every top register access.
     - every run (bus monitor), passes
   * - DR-21
     - The bin tracker's compare results are registered two cycles behind
       a boundary change. Without a guard, the stale results step the bin
       twice for one crossing.
     - high
     - The two cycles after a step or a zero make no step. The encoder
       inputs are stable for 4 cycles, so the tracker keeps up.
     - ``+test=encoder`` (BIN read right behind POSITION across
       boundaries in both directions), passes
   * - DR-22
     - One drain station and one cfg\_ station serve the two partitions
       of a column pair. If both partitions of a pair sent in one cycle,
       the station would keep one word and lose the other.
     - high
     - Only the partition that holds drain credits sends, and the top
       has one register-bus request outstanding, so at most one partition
       of a pair drives its dr\_ or cfg\_ response pins in any cycle.
     - ``+test=workload``, ``+test=slices`` and ``+test=geometry`` (node
       reads of all four partitions), pass
   * - DR-23
     - The new net of about 3.9 mm from CTRL.REVERSE to the decoder's copy
       runs along the spine and round the ring column, the path of the
       clk trunk. The incremental router also reroutes neighbouring nets
       and clock trunks, whatever their FIXED wiring or dont_touch. One
       moved trunk leg or tap net shifts a partition's registers by 0.02
       to 0.14 ns, as routing alone did in release 1.1, and u_part1's
       widest port pair stands 23 ps inside its 300 ps bound.
     - high
     - Only the new and changed nets are routed. Every other net is held
       as special wiring in a scratch session read from the DEF, and the
       new wiring is spliced into the patched DEF. The [frozen] table
       keeps clock_tree, with the two new registers under except. The
       clock tree check, clock-path slew, port_clocks and flat timing run
       on the ECO's extraction, and the ECO stops with an error where one
       misses.
     - The ECO route of the new nets alone, with every other net held in
       the scratch session, then [frozen] clock_tree and the clock checks
       on the ECO database in make signoff, and nets_rerouted against the
       ECO level's target
   * - DR-24
     - With REVERSE set, a host closes a slice by writing CTRL = 0x3. The
       write clears REVERSE, so forward travel then counts down. From
       position 21,000 (bin 20, BIN_WIDTH 1,024, HYST 64) BIN falls to 19
       after 585 counts, and every bin change closes a slice.
     - medium
     - None in the logic, since ENABLE already behaves so. The interface
       definition states that CTRL is written whole and that a CLOSE or
       ZERO command carries the REVERSE value that the host wants.
     - ``+test=encoder``, which writes CLOSE and ZERO with REVERSE kept
       and with it dropped, and checks the count direction and the CTRL
       read-back
   * - DR-25
     - The nearest clk leaf with spare fanout beside CTRL is likely one
       behind the drain receiver's 14 clock gates beside u_ahb, which
       pulse only during a drain. A REVERSE write outside a drain is then
       lost.
     - medium
     - Each new register is clocked from the leaf of the register whose
       path it parallels (CTRL.ENABLE for REVERSE, width_copy for the
       decoder's copy), or from the nearest leaf of the same group by
       arrival, and never from one below a clock gate that the parallel
       register does not have.
     - equiv (clocks and next state), a case of ``+test=encoder`` that
       writes and reads REVERSE with no drain running, and the new path's
       slack beside that of bin_width to width_copy
   * - DR-26
     - A vsa_top_eco1 configuration that keeps release 1.3's locked design
       file runs bench, coverage, mutants and the rtl check on RTL without
       REVERSE. The rtl check then fails, and nothing exercises the new
       bit.
     - medium
     - designs/vsa_top_eco1.json names the patched copy of the sources,
       and make writes that copy before CI's bench of the level.
     - CI's lock, design and bench run on vsa_top_eco1, and rtl and
       gatesim in make signoff
   * - DR-27
     - CTRL.REVERSE is loaded at edge E0 and the decoder's copy at E1, so
       counts follow the new direction from E2. The first cut of the ECO
       plan gave the fourth edge, which contradicts the path.
     - low
     - The interface definition (section 3.4) derives the edge from the
       registers on the path, and the model and the bench use it.
     - A case of ``+test=encoder`` with one count at each of E0 to E4
       after a REVERSE write, alone and with ZERO
   * - DR-28
     - The frozen check compares every layer that its ``layers`` list
       names, and fails on any wire, via or fill shape that is new or
       gone there. A list of the masks that may change (Via1, Metal2,
       Via2 and Metal3, say) makes the first Metal2 segment of a new
       a21o output a new wire on a compared layer, and frozen fails.
     - medium
     - ``layers`` names every layer that must not change, which is the
       complement of the masks that the specification derives.
     - Frozen layers in vsa_top_eco2's sign-off and the GDS XOR of
       releases 1.5 and 1.6 (make check-gds-xor), both in make signoff.
       Both passed on run eco2-2's database.
   * - DR-29
     - The frozen check records every cell with a clock pin and the
       driver of that pin. Every cluster holds two tied sdfrbpq_1, so
       two sinks are added for each cluster, and clock_tree fails on
       release 1.5's database.
     - medium
     - The spare flops stand under except, with their reason, in
       vsa_top_spare, and the one flop that ECO 2 uses stands there in
       vsa_top_eco2.
     - Frozen clock_tree in vsa_top_spare and vsa_top_eco2, the spare
       flops and the used flop under except
   * - DR-30
     - ECO 1 removes a changed net's wires and routes the net again. In
       ECO 2 a changed net, such as a counter's clear or an event net,
       can run along the spine on Metal4, Metal5 and TopMetal1. A reroute
       moves those segments, so the held layers fail and more masks
       change than the specification derives.
     - medium
     - Every net keeps its existing wires, changed nets too. Only the
       shapes that reach a pin that the change disconnects are cut, and
       only the new connections are routed.
     - Frozen layers in vsa_top_eco2 and the GDS XOR, both in make
       signoff. Both passed on run eco2-2's database.
   * - DR-31
     - ENC_ERRORS and LINK_ERRORS are cleared by a write. A host that
       reads ENC_ERRORS and writes it back to back has the read data
       loaded at edge D and the counter cleared at D + 3, so events
       counted at D + 1 and D + 2 are cleared unseen, and with software
       between the two transfers the window is tens of cycles. The first
       cut of ECO 2 kept an event that meets the clearing write, which
       leaves this window open.
     - medium
     - CTRL.CLEAR_ON_READ: while it is 1, a read of either counter
       clears it at D, and the data read includes an event counted at
       D. The interface definition (section 4.3) derives D from the
       registers on the read path.
     - Cases of ``+test=encoder``: one illegal step counted at each edge
       from D - 2 to D + 2 of a read of ENC_ERRORS, with CLEAR_ON_READ at
       0 and at 1; a read and a clearing write back to back, with the
       step at each edge from D - 1 to D + 4, at 0 and at 1; CLOSE and
       ZERO written with CLEAR_ON_READ kept and dropped, with the CTRL
       read-back; CLEAR_ON_READ written and read with no drain running
       (the leaf rule of DR-25), and reads of other registers that leave
       the counter as it is; ``rst_n`` in mid-scan, which clears it. In
       ``+test=stalls``, dropped frames swept across each edge from D - 2
       to D + 2 of a read of LINK_ERRORS, at 0 and then at 1.
   * - DR-32
     - Under the first cut, a counter at 65,535 that met a clearing
       write and an event in one cycle became 1 while encoder_counted
       stayed 0, so header bit 50 disagreed with the counter.
     - low
     - The saturating rule stays as released. An event that meets a
       saturated counter is ignored and sets no flag, also at the edge
       of a clearing read, which returns 65,535.
     - A case of ``+test=encoder`` that saturates ENC_ERRORS with 65,535
       illegal steps and closes that slice, then reads the counter under
       CLEAR_ON_READ with an illegal step counted at D. It checks the
       value read (65,535), the counter after it (0) and header bit 50
       of the next slice (0).

   * - DR-33
     - BIN_WIDTH = 4, HYST = 0, ZERO, then 120 steps up: POSITION 120,
       BIN 30, lo 120. BIN_WIDTH = 2 is written. ``lo`` keeps 30 times
       the old width, so no step is due and BIN stays 30 for good. From
       BIN_WIDTH 65,535 to 1 at position -50, the tracker starts 65,000
       steps away (release 1.6).
     - high
     - A change of width reloads ``lo`` with ``b`` times the new width
       at the third edge after the write, and the second edge and the
       two after it make no step (interface definition, section 3.4).
     - Cases of ``+test=encoder``: 4 to 2 at position 120 and back,
       4 to 20 and back (width bit 4, run r17-tests-3), 65,535 to 1 at
       -50 and back, and three HYST writes, each read back to back from
       the write with BIN's first move at E6. Fails on release 1.6's
       RTL.
   * - DR-34
     - Rounds of two 512-word frames, a one-word frame 0 to 23 fl_clk
       cycles later and a 512-word frame, with fl_clk drifting. The
       one-word frame's tag and the next frame's are taken in
       consecutive clk cycles, the acknowledge toggle holds each level
       for less than an fl_clk period, the link side misses both, and
       fl_ready stays 0 for good (release 1.6).
     - high
     - The clk side counts the tags it takes in a two-bit Gray count,
       and the link side subtracts the count's advance (specification,
       section 3.4).
     - Rounds at the end of ``+test=stalls`` with fl_clk drifting
       between 12.492 and 12.508 ns, a watchdog of 20,000 fl_clk edges
       on a refused word, and LINK_ERRORS checked. Fails on release
       1.6's RTL in round 5 at 8.5 ns.
   * - DR-35
     - ENABLE = 0 with PAUSED = 1, then a CTRL write of 1 and a STATUS
       read back to back. The read returns PAUSED = 1 from the status
       copy, two cycles behind ENABLE, while a geometry write there is
       refused (release 1.6).
     - medium
     - The STATUS read masks PAUSED with ENABLE.
     - Cases at the end of ``+test=geom_write``, with the ring empty and
       with a frame waiting, and a node write in the same place. Fails
       on release 1.6's RTL.
   * - DR-36
     - fl_rst_n falls within the setup window of an fl_clk edge that
       stores word 7. ``fl_ready`` and ``discard`` clear asynchronously,
       so the unreset write pointer can load 15 while entry 7's clock
       gate stays closed. The clk side reads the previous frame's word
       511 as word 7 and counts a dropped frame (release 1.6).
     - medium
     - The link side's state takes the reset at the first fl_clk edge
       after it, and the Gray write pointer follows the binary one an
       edge later and holds meanwhile. The read pointer is held in Gray
       code alone (specification, section 10.2).
     - ``make check-intake-reset``: the intake alone, reset 0.05 ns
       ahead of the edge that stores word 7, 0, 3 or 15 at 8 clk phases,
       with every state bit whose input moves in the window given its
       adverse value. ``make check-intake-reset-bad`` runs it on release
       1.6's intake, which fails at word 7 in every phase. No test
       emulates the read side's race under rst_n.
   * - DR-37
     - Position 10,240 with width 1,024, then width 1. ``lo`` becomes
       10 and BIN walks to 10,240 one step in three cycles, so frames
       meanwhile carry the bins it passes. At a bin past 32,767 the
       reload takes ``b`` as a negative value and the walk is longer
       (45,536 steps from 40,000 at width 1 to 2).
     - medium
     - None in the logic. The reload keeps ``lo = b*W`` as the interface
       definition requires, and the walk follows from the tracker's one
       step in three cycles. The interface definition (section 3.4)
       states the walk.
     - Cases of ``+test=encoder`` follow the walk from 30 to 60 and from
       -1 to -50. No case walks past 32,767.
   * - DR-38
     - The first text of the width rule said that a position counted
       before the third edge is judged with the old values. Under a width
       change, positions counted from the write's edge on are judged with
       the new values only, since three edges make no step.
     - low
     - The interface definition (section 3.4) says so.
     - The encoder cases of DR-33 read BIN at every edge from the write.
   * - DR-39
     - The first text of the fl_rst_n row said that every fl_clk register
       clears at the first edge. ``link_alive`` and the reset synchronizer
       clear at once, and the write pointer, its Gray copy and the start
       toggle only once the clk side has stopped.
     - low
     - The interface definition (section 5) says so.
     - ``+test=resets`` and ``+test=reset_sweep`` on the release 1.7 RTL.
   * - DR-40
     - BIN_WIDTH = 0 is accepted, and BIN then steps up once in three
       cycles for good, although the interface definition asks for a
       width of at least 1. The behaviour is release 1.3's.
     - low
     - None. No change of the register's write rule was asked for.
     - Not covered.

A smaller point was corrected in the architecture without a row. The
A_ADDR hold time at the slow corner is about 0.9 to 1.0 ns at a typical
clock slew, not 0.85 ns.

2 Weakness of the frozen RTL
============================

The register file of release 1.3 forwards a write that completes to a
read of the same top register that starts in the same cycle (the
``forward`` term of ``vsa_ahb``). Such a read never starts. A write
completes in a cycle in which hreadyout is 1. While a newly captured
access waits for its decode, hreadyout is 1 only in the second cycle of
an ERROR response, and that cycle never meets a pending write as long
as hready follows hreadyout during the slave's data phase. The
forwarding logic is dead. It stays, because the RTL of release 1.3 is
frozen, and the REVERSE read-back of release 1.4 has no forwarding.

``make formal-forward`` proves this on the released RTL file with
SymbiYosys, once by abc pdr and once by k-induction of length 2 (smtbmc
with z3), and a cover run reaches a write, a read, and a read of the
register written in the cycle before. The proof assumes that hready
equals hreadyout while the slave holds the data phase of a transfer
(hsel with htrans NONSEQ or SEQ, taken while hready was 1), and that
both resets are asserted in the first cycle. Every other input is free,
and so are both resets after the first cycle, the partitions' responses
and the status inputs. ``make formal-forward-bad`` drops the hready
assumption and must give a counterexample. It does so in five cycles.
The master raises hready in two cycles in which the slave holds
hreadyout at 0, first with an unmapped access during the write's wait
state and then with a read of CTRL. The second cycle of the ERROR
response to the unmapped access then completes the write while the read
starts.
