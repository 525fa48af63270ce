.. ----------------------------------------------------------------------
.. top-route-6.rst: port-path clocks, reset register and hold ECO
.. ----------------------------------------------------------------------

======================================================
Port-path clocks and the routed hold ECO (top-route-6)
======================================================

Run top-route-6 is the top of release 1.0. It was built by the one
clean ``make signoff`` of run release-1 on the unchanged partition
release (part-route-5). Two trials on copies of the release build
came first (``make final-top gds-top THREADS=8`` from the placement of
run top-route-5, then the top's sign-off and the project's own
checks).

1 Partition aim
===============

In run top-route-5 each partition tap aimed the mean of all 2,208
partition registers at the mean of the top registers on its port
paths. The partition's port registers sit 0.13 to 0.29 ns after its
register mean at slow, so the port paths of u_part0 came out up to
0.336 ns apart (run flat-timing-4).

scripts/port_registers.tcl now reads the partition's final database
with the sign-off's extraction at slow and writes, for each port, the
earliest and latest register behind it as offsets from the register
mean (``vsa_part_slow.ports``, also in the hand-off). The tree stage
pairs every top register on a port path with its port's offsets and
aims each placement at the middle of the pairs' range, so the widest
distance of either sign is smallest. rst_n is left out, since it
reaches every partition register. The tree stage reported the aims as
below.

.. code-block:: text

   u_part0: 273 register pairs across its ports, partition mean aimed at 2.720 ns at slow, registers apart by -0.179 to +0.179
   u_part1: 273 register pairs across its ports, partition mean aimed at 2.826 ns at slow, registers apart by -0.239 to +0.239
   u_part2: 273 register pairs across its ports, partition mean aimed at 2.787 ns at slow, registers apart by -0.177 to +0.177
   u_part3: 273 register pairs across its ports, partition mean aimed at 2.846 ns at slow, registers apart by -0.242 to +0.242

On the first trial's sign-off extraction the data ports stayed within
0.3 ns in every placement but one (u_part1's bc_data[46] at -0.367 ns,
whose capture register sits 0.03 ns before the partition's mean and
whose top register came out later than its estimate).

2 Partition reset register
==========================

part_rst_q releases all four partitions. Its removal paths reach the
earliest partition registers, and in run top-route-5 the southeast
tree clocked it 0.23 to 0.28 ns after them. The first trial tapped it
early at the partitions' register mean, from a southeast leaf net 300
um away. The estimate put its clock pin at 2.790 ns, the extraction at
3.460 ns, and rst_n's removal paths came out 0.58 to 0.60 ns apart in
all four placements.

The tree stage now moves the register and its two gates into the spine,
between the partitions' rst_n pins, and removes the five buffers that
carried rst_n along the spine, so the spine's tree clocks it with the
top's port registers and the repair buffers the shorter nets again.
The stage reports the move as below.

.. code-block:: text

   partition reset: 3 cells moved to (995.8, 1599.6), 5 rst_n buffers removed

3 Hold ECO on the routed database
=================================

In both trials the final stage's hold repair reported every endpoint
above 0.05 ns, yet the final extraction left ring slot 3's A_DIN[0] at
-0.021 ns at fast, as the sign-off also read (-0.0213 ns). The repair
had put its three delay cells on other paths. The second trial also
showed a delay cell that the repair had placed at the driver end of
slot 1's A_ADDR[7] wire, giving 1.80 ns of slew at the pin against
0.595 ns at slow.

The final stage now extracts its routed database once more. Where a
slew or load limit is broken, the electrical repair runs again, and
every endpoint still under 0.01 ns of hold, with at least 1 ns of
setup, gets a delay cell beside its pin. The changes are routed
incrementally, and the stage reports the lines below.

.. code-block:: text

   slew and load misses on the routed database: 1
   hold misses on the routed database: 2, delay cells added: 2

4 Ring SRAM lead
================

The first trial aimed the ring SRAMs 0.43 ns ahead, since the
extraction had read three of four leads shorter than the estimate in
run top-route-5. The leads came out 0.349, 0.489, 0.299 and 0.500 ns.
The error is about 0.1 ns either way, so the aim went back to 0.40 ns.

5 Results
=========

The figures against run top-route-5 are below (slow corner for setup
and port clocks, fast for hold, sign-off extraction unless marked).
Run top-route-6 is the top of run release-1, whose placement was built
again at the release commit, so its tree differs a little from the
trials'.

==============================  ============  ============  =============  ============
Figure                          top-route-5   first trial   second trial   top-route-6
==============================  ============  ============  =============  ============
Setup (ns)                      +0.616        +0.494        +0.619 (flow)  +0.605
Hold (ns)                       +0.025        -0.021        +0.016 (flow)  +0.029
Port paths over 0.3 ns, func    52            10            2              0
Widest port path (ns)           +0.336        -0.602        -0.351         -0.299
rst_n removal, farthest (ns)    -0.281        -0.602        -0.244         -0.244
Top register skew (ns)          0.833         0.798         not run        0.534
Ring SRAM leads (ns)            0.297-0.455   0.299-0.500   not run        0.302-0.423
Sign-off                        PASS          FAIL (slack)  PASS           PASS
==============================  ============  ============  =============  ============

The second trial's final stage ran at 6 threads and the rest at 8.
The release has its own run record, release-1.
