.. ----------------------------------------------------------------------
.. top-place-8.rst: top placement timing closed
.. ----------------------------------------------------------------------

==========================
Top placement, timing met
==========================

1 Cause
=======

Run top-place-2 missed the slow corner by 19.6 ns. Reading its paths
gave four causes, all in the top's own logic:

- The encoder's bin tracker formed a 34-bit difference, a compare and a
  boundary update in one cycle (27.4 ns of logic).
- Every AHB access was decoded from ``haddr`` in its address phase, and
  the bus leaves only 3.55 ns after its 4.7 ns input delay.
- The intake drove the ring's write port and slot tags through its FIFO
  read multiplexer, about 1 mm away.
- The four drain FIFOs (3,120 flip-flops) did not fit the spine and were
  placed in the southeast region, about 2 mm from both their partitions
  and the volume output.

2 Fixes
=======

- The tracker holds one adder on each path. The two boundaries, the
  stepped boundaries and the compare results are registered, and the
  two cycles after a step or a zero make no step. The position counter
  toggles its bits by reduction trees instead of an adder. POSITION and
  BIN are driven from output copies.
- Each AHB access is decoded from the address-phase registers in a wait
  state, and hwdata is registered there. STATUS is read from a local
  copy.
- The intake registers its ring port, and a frame starts only once the
  commit of the one before has reached the ring.
- The drain credits the partitions in turn through one receiver of 14
  words at the spine's west end (specification, section 2.3). The drain
  fell from 10,546 to 4,470 cells.
- Run top-place-4 still showed ripple carries in the 34-bit adders,
  because the generic ABC pass inside ``synth`` maps adders for area.
  The top is now synthesized with ``synth -noabc``, and only the mapping
  ABC pass runs. The partition's synthesis is unchanged.
- ``repair_timing -setup`` was added to the top's placement.

The bench passes 12 of 12 after each change, with cycles_per_frame 2568.

3 Runs
======

Each run is ``make THREADS=4 place-top check-top`` with the partition's
placed views. Run top-place-3 stopped in ``repair_timing`` with
RSZ-0025, because ``-max_utilization`` counts the partitions' area in
the core, and the option was removed. The last lines of top-place-5::

    worst slack max -0.025
    tns max -0.025
    worst slack min -0.695
    Total          1684032        475696           28.25%            27 / 34 / 25325

The one endpoint left is ``fl_ready`` from the ``fl_valid`` pin, at
-0.025 ns. The table gives the figures of each run.

.. list-table:: Placed timing at the slow corner, ideal clock
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Own cells
     - Overflow
   * - top-place-2
     - first placement at the resized outline
     - -19.601
     - -2,539.5
     - 17,528
     - 47,064
   * - top-place-4
     - tracker, AHB, intake and drain in the RTL
     - -2.086
     - -48.7
     - 11,845
     - 
   * - top-place-5
     - synthesis without the generic ABC pass
     - -0.025
     - -0.025
     - 13,540
     - 25,325

4 Congestion
============

The global route estimate of top-place-5 still overflowed by 25,325.
Most of it lay in the intake's fence (about 14,600) and the encoder's
(about 5,100), both filled to half, and about 2,200 in gcells over the
far pair's edge. Filling those two fences to a third (top-place-7)
made their boxes reach other units' paths. Legalization first failed
(DPL-0036 on the intake's repair buffers), and with those buffers
joined to the fence the run overflowed by 670,543 and missed by
36.6 ns. Top-place-8 places the units without fences. Their pins hold
them in place, and only the port stations and S1 keep fences::

    worst slack max 0.092
    tns max 0.000
    worst slack min -0.694
    Total          1684032        299445           17.78%             9 /  6 / 4036

The table compares the three runs.

.. list-table:: Fences and congestion
   :header-rows: 1

   * - Run
     - Unit fences
     - WNS (ns)
     - Overflow
     - Row utilization
   * - top-place-5
     - intake and encoder at half
     - -0.025
     - 25,325
     - 19.8%
   * - top-place-7
     - intake and encoder at a third
     - -36.561
     - 670,543
     - 
   * - top-place-8
     - none
     - +0.092
     - 4,036
     - 19.7%

5 Spine and ring band
=====================

Top-place-8 left 4,036 of overflow, most of it in the spine's west half
(x = 400 to 900 um) and in gcells over the far pair's edge, on the nets
of the drain, the cfg\_ responses and the broadcast. The routability
mode of the global placer (top-place-9) changed little. The two
partitions of a column pair face each other across the spine, so one
drain station and one cfg\_ station now serve each pair, and the spine
carries one drain word from each pair instead of one from each
partition (top-place-10). The rest lay in the 60 um bands between the
facing ring SRAMs, which carry the DIN and DOUT of both SRAMs of a pair,
and the bands are now 120.96 um (top-place-11)::

    worst slack max 0.058
    tns max 0.000
    worst slack min -0.728
    Total          1684733        275654           16.36%             5 /  7 / 760

The table gives the figures after each change.

.. list-table:: Spine and band changes
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - Overflow
   * - top-place-8
     - no unit fences
     - +0.092
     - 4,036
   * - top-place-9
     - routability-driven global placement
     - -0.047
     - 3,937
   * - top-place-10
     - one drain and cfg\_ station for each column pair
     - +0.007
     - 853
   * - top-place-11
     - ring bands 120.96 um
     - +0.058
     - 760

6 Open
======

The overflow of 760 of the placement's estimate is spread thinly, the
largest in the strip west of the ring SRAMs beside the gap between the
two pairs. The hold slack of -0.728 ns before the clock tree is left to
the repair after the tree. The placement uses the partition's placed
views, so the partition's port timing is an estimate until its routed
views exist.
