.. ----------------------------------------------------------------------
.. eco1-1.rst: ECO 1 on release 1.3's routed top
.. ----------------------------------------------------------------------

=====================
ECO 1 (eco1-1)
=====================

ECO 1 adds CTRL.REVERSE to release 1.3's routed top without rebuilding
it (specification, section 11). Run eco1-1 developed the stage on a
copy of run release-5's databases, whose final top DEF is release 1.3's
(MD5 254cf2d4), with ``make eco1 gds-eco1 THREADS=4`` and the sign-off
of the level ``vsa_top_eco1``. This record gives the trials of the
stage, what each one found, and the level's figures against release
1.3. The release build of the ECO is run release-6.

1 Logic change
==============

A literal copy of the changed registers' cones from the resynthesized
netlist would add 413 gates (reports/8_eco_cones.txt):

.. code-block:: text

   new registers: 2
     u_ahb/reverse$_DFFE_PN0P_
     u_encoder/reverse_copy$_DFF_PN0_
   registers whose next state reaches a new register: 34
   gates in their cones, as a literal copy would add them: 413

The stage edits the released netlist with nine cells instead (section
11.1 of the specification). Its first sign-off already proved them
against the resynthesized netlist:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 19 s
   PASS  rtl          6 of 6 items passed, 43 s

2 Trials of the route
=====================

Every trial routed the changed nets alone, with the other 18,843 nets
held as special wiring in a session read from the DEF.

==========  =====================================================  ==============================================
Trial       Result                                                 Change that followed
==========  =====================================================  ==============================================
a           32 nets, 64 router passes in 24.7 min, 6 shorts left   new cells go into fill runs whose pins keep
            on Metal2 where held wires ran over new pins            0.4 um from other nets' Metal1 to Metal2
            (reverse_copy against width_copy[0] and hysteresis[0],
            clock leaf 21 against leaf 18)
b           1 antenna fault: Metal3 run of about 360 um between     buffers every 300 um
            read-back buffers, cumulative ratio 212.50 against 200
c           2 markers at a read-back buffer's input under           pin margin widened across the tracks
            u_drain/_2311_'s Metal2
d           2 markers: TopMetal1 spacing to ring_capture[133],      routing on Metal2 to Metal5; scan insertion
            Metal2 spacing of hysteresis_copy[2], a 6-pin net       ahead of a flop whose scan input is a net of
            rerouted whole because a scan input moved off it        its own
e           37 nets, no marker left, no antenna fault               none
==========  =====================================================  ==============================================

The first final database was read back from the spliced DEF. STA then
found none of its cells in the extracted SPEF (the warning limit of
1,000 reached):

.. code-block:: text

   [WARNING STA-1650] 8_eco.slow.spef line 146786, net u_ahb/access_addr\[13\]$_DFFE_PP_ not found.
   [WARNING STA-1648] ext_rt.spef line 200343, instance u_ahb/g_pair\[1\].cfg_addr_q\[0\]$_DFF_P_:CLK not found.

A copy of release 1.3's final DEF read into a new database gives the
same warnings, and the released database gives none. The final phase
therefore copies the routed nets' wires into the edited database with
the wire encoder.

3 Sign-off of the level
=======================

The first whole sign-off of ``vsa_top_eco1`` failed two checks:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 99 s
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst fanout10105/X 9 (at most 8), u_encoder/fanout10108/X 9 (at most 8)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vsa_top_eco1: run once with --record, and commit it
   SIGNOFF FAIL vsa_top_eco1 (not signed off): 30 passed; failed: electrical, record; not applicable: rebuilt, faults

The two new registers had taken the reset nets of their parallel
registers, each already at eight loads. They now take a reset and a
scan-enable net of the same buffer tree with fewer than eight loads
(commit 06e2305), and the stage stops on any changed net over the
limit. The stage was run again at that commit, and the sign-off with
``--record``, which wrote the level's row of runs/signoff.csv:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 106 s
   PASS  frozen       6 of 6 items passed, 174 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  drc          3 of 3 items passed, 1409 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS vsa_top_eco1: 31 passed; not applicable: rebuilt, faults, record

Under the release bars, with the record committed, the level passes
too (``signoff run --release``, its own folder):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vsa_top_eco1: 32 passed; not applicable: rebuilt, faults

A second run of the stage at the same commit and thread count, in
another clone on another copy of release-5's databases, gave the same
final DEF byte for byte:

.. code-block:: text

   787e73270e0f12124383f7ef713411e3  eco1-1           build/vsa_top_eco1/8_eco.def
   787e73270e0f12124383f7ef713411e3  second run       build/vsa_top_eco1/8_eco.def

Every own check passed on the ECO's database with the sign-off's
extraction (``make own-checks`` with the ECO level's variables of
flow/signoff.mk): scan shift through all 12 chains, utilization and
channels, TopMetal2 spacing, both levels' clock trees (ring SRAMs 0.415
to 0.421 ns ahead at slow), clock-path slew (0.187 ns at slow, 0.128
typical, 0.100 fast, none of 5,402 pins over 0.23 ns), flat timing in
both modes at both corners, port slack (800 pins, none negative) and
port_clocks (none of 1,540 and 1,536 port paths over 0.3 ns), the
floorplan check on the final database and the four-state reset
simulation on the patched RTL and the ECO's netlist. The floorplan check
holds each of the 37 clock gates inside its sinks' box and within
64.26 um of their centroid (farthest 62.7 um, unchanged by the ECO),
gates whose sinks share a fence inside that fence, every fence member
in its fence with each fence at most 75% full, and no signal wire above
TopMetal1 nor on TopMetal1 over a partition. On the ECO's database
``make check-top-final-bad`` sees the check fail on a clock gate moved
500 um (3 misses) and on a signal wire put on TopMetal2 and over
u_part3 (2 misses). ``make handoff`` wrote 44
files from the ECO's database, and its view check passed.

4 Figures
=========

The table below gives the level's figures in this run against release
1.3 (run release-5). The ECO's own checks ran on its extraction.

=====================================  ======================  ======================
Figure                                 Release 1.3             ECO 1, eco1-1
=====================================  ======================  ======================
cells added, removed, moved            (none)                  19, 0, 0
nets rerouted                          (none)                  37
top setup at slow, sign-off            +0.413 ns               +0.406 ns
top hold at fast, sign-off             +0.0096 ns              +0.0096 ns
flat timing func, setup slow           +0.380 ns               +0.373 ns
flat timing func, hold fast            +0.010 ns               +0.010 ns
widest port register pair, slow        0.277 ns (u_part1)      0.277 ns (u_part1)
clock tree and clock-path slew         pass                    pass
power at typical                       113.47 mW               113.49 mW
clock network power                    9.83 mW                 9.84 mW
top cell area                          430,401 um2             430,793 um2
top register skew at slow              0.878 ns                0.878 ns
scan chains 8, 9, 10, 11               1,120 / 1,120 / 1,120   1,120 / 1,122 / 1,120
                                       / 560                   / 560
strict antenna deck, gates over 200    16                      10
strict antenna deck, gates over 220    4 (2 gates)             0
=====================================  ======================  ======================

On the ECO's own extraction (the stage's final phase), the new path
from REVERSE to its copy holds +0.241 ns at fast, beside +0.222 ns on
the parallel path from bin_width[0] to width_copy[0], and the read-back
through the a21o to hrdata[3] has +2.946 ns of setup at slow.

The strict deck's worst gate on the ECO's GDS is u_part0's
``u_fstore/hold9798`` behind bc_data[45] at 210.24, which the ECO does
not touch. Its diode also joins through Metal5, so a diode at that pin
would bring it under 200 as well. The other eight shapes over 200 lie
inside the partition (201.25 and 201.80) and are the same in every
placement.

5 What was not run
==================

The strict antenna deck is not part of the sign-off, and runs as the
project's check ``make check-antenna-strict`` on the ECO's GDS. Its
bad input is release 1.3's GDS, which it fails (``make
check-antenna-strict-bad``, run in this folder):

.. code-block:: text

   PASS  antenna strict: 10 gate shapes over 200, 0 over 220      ECO's GDS
   FAIL  antenna strict: 16 gate shapes over 200, 4 over 220      release 1.3's GDS The stage's antenna repair is not a loop: an antenna fault on the
ECO's nets after its route stops the stage, because a diode added in
the route's scratch session would not reach the edited database.
