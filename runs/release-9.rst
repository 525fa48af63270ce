.. ----------------------------------------------------------------------
.. release-9.rst: release 1.7's candidate build and its sign-off
.. ----------------------------------------------------------------------

===============================
Release 1.7 candidate (release-9)
===============================

Run release-9 built release 1.7 in a clean clone at eight threads, with
build/ linked to an empty folder. It is not an untouched
``make signoff``: the clone was pulled between stages while the final
stage was mended, and each stage below was started by ``make`` at the
commit named. Every stage is redone when its inputs' content changes,
and none of the stages before the final stage changed its inputs
between those commits, so only the final stage and GDS ran at the last.

1 Build
=======

.. code-block:: text

   commit 70cc65c  make signoff: partition rebuilt, final DEF MD5 83b74f99
                   (as part-route-6), its sign-off SIGNOFF PASS
   commit 552b15d  make signoff again: partition sign-off SIGNOFF PASS,
                   top synthesis to route (0 overflow, 0 router violations)
   commit d33fd32  make gds-r17: final stage (run top-route-13) and GDS,
                   final DEF MD5 83fa7d99
   commit d33fd32  signoff run signoff/vsa_top_r17.toml --record
   commit d33fd32  own checks and the strict antenna deck on that database
   commit d33fd32  make gds-spares-r17: stopped (section 3)

The encoder case of run r17-tests-3 (commit f89b733) entered the
patched sources with the pull to d33fd32. Synthesis and layout read no
test case, and synthesis was not redone; the sign-off's bench and
mutants ran with the new case.

2 Sign-off of vsa_top_r17
=========================

.. code-block:: text

   SIGNOFF PASS vsa_top_r17: 29 passed; not applicable: lock, frozen,
   rebuilt, faults, record (17 figures written to runs/signoff.csv)
   setup +0.612 ns (slow), hold +0.0429 ns (fast), power 114.93 mW,
   15,701 cells synthesized, 18,863 timed endpoints, wire 2,777,440 um
   DRC, LVS, antenna, IR, gate-level simulation, bench (16 runs),
   crossings and electrical pass
   mutants: 30 of 30 and 19 of 20 (control); survivor request_new in
   u_part0, as in release 1.3 to 1.6; the width-bit-4 mutant of
   r17-tests-3 is not among the survivors

Own checks with the sign-off's extraction:

.. code-block:: text

   scan shift            PASS  2 partition and 12 top chains
   clock tree            PASS  ring SRAMs 0.450, 0.449, 0.360, 0.396 ns
                               ahead at slow
   clock-path slew       PASS
   utilization           PASS  53.13%, channels 39.84 um
   TopMetal2 spacing     PASS
   flat timing           PASS  func setup +0.612 ns slow, hold +0.023 ns
                               fast; shift setup +5.275 ns, hold +0.023 ns
   port slack            PASS  800 pins, 788 with paths, none negative
   port_clocks           FAIL  1 of 1,540 (func) and 1 of 1,536 (shift)
                               register pairs over 0.3 ns: u_part2's
                               bc_data[46], 0.316 ns at slow (setup view)
   floorplan, final      PASS
   reset, four-state     PASS  RTL and netlist, 5 of 5 each
   antenna, strict deck  FAIL  10 gate shapes over 200, 2 over 220: two
                               shapes at (2454.6, 1207.0 and 1209.0),
                               ratio 241.93, inside ring SRAM slot 1's
                               box; the others 201.25 and 201.80

The sign-off's own antenna check passed on the same GDS. The strict
deck is a copy of the kit's antenna deck that counts a diode only where
it joins the net at or below the layer judged, with gates up to 220
allowed (flow/checks.mk); release 1.3's top had 4 shapes over 220, and
ECO 1's antenna repair cleared them (README, release 1.4). No such
repair has run on release 1.7's top.

The final stage's own extraction put that pair at 0.29976 ns, 0.24 ps
inside the bound (runs/top-route-11.rst); the sign-off's extraction
puts it 16 ps further out. The top register, u_bcast's
g_part[2].bc_s2_data_q[46], hangs on a leaf of the stage-2 clock gate
of that partition's broadcast, whose registers arrive about 0.2 ns after
the other top registers facing u_part2 (3.539 ns at slow on the final
stage's extraction). A script on the final database read that domain:
the gate's output net feeds one buffer, whose split net already drives
eight leaf buffers, the fanout bar. The move step found no net of the
domain that brings the pair inside 0.27 ns, within 150 um in the run
and within 300 um in a trial on its round-1 database, and a buf_16 for
the register's leaf buffer made the pair 2 ps wider. The remedy lies in
the tree stage, not in the final stage's moves; it was not tried.

3 Spare stage
=============

The spare stage moved one spare of c25 (a21oi_1) toward a cell at the
notch, so that every logic cell has a full cluster within 198.0 um, and
then stopped in its first tie route: spare_c06_tie_a and spare_c25_tie_a
cross the Metal2 covers of their own spares' open outputs
(spare_c06_nor2_1_a's Y bar, which lies between its A and B pins, and
the moved a21oi), three shorts against the cover in all. The level
vsa_top_r17_spare was not built or signed off, and the hand-off was
not made.
