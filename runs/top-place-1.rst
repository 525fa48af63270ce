.. ----------------------------------------------------------------------
.. top-place-1.rst: first top placements
.. ----------------------------------------------------------------------

=========================
Top placement, first runs
=========================

1 Runs
======

The top was placed with the placed partition's views (LEF and one
Liberty view a corner, written in separate sessions) on 4 threads, at
the specification's first-cut outline of 3,336 x 3,736 um with
partitions at the first-cut origins. Top logic was fenced by region,
with the AHB slave and volume output at the spine's west end, a
broadcast station beside each partition's pins, S1 at the spine's east
end, the intake beside the link pins and the encoder on the south edge.
The run that finished placement (top-place-1) took 46 minutes and missed
by far::

    wns max -133.818
    worst slack min -0.720

2 Diagnosis
===========

The worst path ran from ``u_ahb/bin_width[0]`` at the west end of the
spine to ``u_encoder/lower[32]`` on the south edge, about 3.5 mm away,
through the bin tracker's 16-bit sum, its 34-bit difference and compare
and its 34-bit boundary update::

    0.000   u_ahb/bin_width[0]$_DFF_PN0_/CLK
    ...     u_encoder/wire10244/X (sg13g2_buf_8) and some 60 more wire buffers
    141.557 u_encoder/lower[32]$_DFFE_PN0P_/D
    -133.818 slack (VIOLATED)

The path's gates were not kept together. Most stages carry wire buffers
of 1 to 3 ns, so the encoder's arithmetic was spread between the two
ends. A recovery path from the core reset synchronizer to
``u_encoder/position[0]`` missed by 1.87 ns through a chain of
``sg13g2_buf_1``, and the S1 to S2 paths of the broadcast met with about
3.2 ns to spare to all four partitions.

3 Fixes
=======

- The encoder now keeps local registered copies of the bin width and of
  the two spans, so no path runs from the register file into the step
  logic, and the 16-bit sum is out of the step path. The bench passes
  unchanged (12 of 12).
- The top's outline now follows the resized partition (specification,
  section 6.4): 3,336.00 x 3,199.14 um, notch 1,334.40 x 1,599.36 um,
  west pair at y = 1,704.78, and the frame-link pins on the notch floor.
- The fenced groups are now placed by scaling the global placement of
  their members into their boxes, because the global placer diverged
  with fences (GPL-0304). The AHB slave is no longer fenced, because a
  west-end fence crowded out the drain FIFO and legalization failed
  (DPL-0036).

4 Run top-place-2
=================

At the new outline, on 4 threads and with the encoder's local copies
in, the placement finished in about 4 minutes (``make place-top
check-top``)::

    worst slack max -19.601
    tns max -2539.483
    worst slack min -0.705

The table compares the two runs.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - Outline (um)
     - 3,336 x 3,736
     - 3,336 x 3,199.14
   * - WNS (ns)
     - -133.818
     - -19.601
   * - TNS (ns)
     - -6,190.3
     - -2,539.5
   * - S1 to S2, far pair (ns)
     - about +3.2
     - +5.836 (u_part0), +5.878 (u_part2)

The worst path is still the encoder's bin tracker (``u_encoder/lower``),
with 27.4 ns of logic, and its 34-bit difference, compare and boundary
update must be pipelined in the RTL. The AHB read path from ``haddr`` to
the ``hrdata`` register misses by 8.1 ns, and ``fl_ready`` by 0.28 ns.
The violating endpoints by unit are ring 333, drain 127, broadcast 96,
encoder 82, AHB 51 and intake 14. The global route estimate overflows by
47,064, mostly on Metal3, much of it over ``u_part1``, where the router
cut across the partition rather than detour through the spine junction.
The 3,120 drain FIFO flops (about 198,000 um2) do not fit beside the
partition pins, and the 210 um spine looks short of area and horizontal
tracks for 17,500 cells of top logic. These are the next work: the
tracker and the AHB read path in the RTL, a shared drain FIFO, and the
spine's height.

The top's placed WNS is far from the goal of -0.43 ns at the slow
corner, which is not met.
