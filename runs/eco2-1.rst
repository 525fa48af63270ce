.. ----------------------------------------------------------------------
.. eco2-1.rst: ECO 2 stage, metal-only, in development
.. ----------------------------------------------------------------------

==============
ECO 2 (eco2-1)
==============

ECO 2 adds CTRL.CLEAR_ON_READ to release 1.5's top as a metal-only
change with its spare cells. Run eco2-1 developed the stage
(``make eco2``, flow/eco/eco2.tcl) on a copy of run spares-1's database,
whose final DEF is release 1.5's (MD5 ba946a31), at four threads. The
specification derives its method and targets in section 13. The level's
sign-off fails (section 3 below), so release 1.6 is not built.

1 Method
========

The stage checks the start DEF's MD5 (signoff/vsa_top_spare.release)
and saves a database after each step. Every pin that the change
disconnects loses only the wire from that pin up to the first shape
that the net's remaining pins still need (scripts/def_cut_pins.py). In
a scratch session every other net is held as special wiring, and a new
pin on an existing net is routed as a temporary net to a pin that stays
on that net. Markers between the temporary net and its own net at that
pin are accepted, and the routed wires are appended to the net's
existing wire. A spare left under its own tie net's Metal2, or a join
pin where the temporary net meets another net, is avoided in the next
try. Both runs of the stage needed five tries, the same at every try,
about 8 minutes of route each and 40 minutes in all.

The change uses 23 spares:

=====================================  ==============================================
Function                               Spares
=====================================  ==============================================
CTRL.CLEAR_ON_READ                     spare_c01_sdfrbpq_1_a, clock from leaf 21 of
                                       CTRL.ENABLE's group (5 sinks), reset from
                                       u_encoder/net10095
write multiplexer                      spare_c02_mux2_1_a
read-back into hrdata[4]               spare_c02_nand2_1_b and spare_c02_and2_1_a
                                       into A1 of u_ahb/_1719_ beside the register
                                       file
register read decode (west end)        spare_c05_or2_1_a, spare_c05_nor2_1_a
register read carried east             c32 buf_8, c05 buf_4, c07 mux2_1, c15 buf_8,
                                       c04, c18, c06 and c17 buf_4
access_start and CLEAR_ON_READ         spare_c01_and2_1_a
ENC_ERRORS clear                       a21o_1, index and2_1 and buf_8 of c17
LINK_ERRORS clear                      a21o_1 and buf_8 of c01, index and2_1 of c26
scan link hold                         spare_c02_dlygate4sd3_1_a
antenna on u_ahb/_0210_                spare_c26_antennanp_b
=====================================  ==============================================

ECO 1's read-start net was not used for the clears: it arrives 5.7 ns
after the clock at slow, and an early try missed setup by 3.1 ns. The
register joins top chain 9 ahead of u_bcast/g_part[1].bc_s2_data_q[27]
through the spare delay cell, since the direct link had -0.254 ns of
hold. Chain 9 has 1,123 flops.

2 Figures
=========

Two runs from the same database gave the same final DEF byte for byte
(MD5 d7c9c298). The figures of the sixth run, on its own extraction:

==============================  ==============================================
Figure                          Result
==============================  ==============================================
cells added, removed, moved,    0, 0, 0, 0, fill untouched
resized
nets rerouted                   56 (22 new, 43 pins cut, 17 pins joined to
                                wired nets)
route markers                   0 on routed nets, 43 at the accepted joins
antenna faults                  0
new paths at slow, setup/hold   CLEAR_ON_READ +4.610/+0.852 ns, hrdata[4]
                                +1.606/+0.982 ns, ENC_ERRORS +0.743/+0.939 ns,
                                LINK_ERRORS +0.212/+0.788 ns
new paths at fast, hold         +0.284 ns or more
masks that change               Metal1 to Metal5, Via1 to Via4
==============================  ==============================================

The stage's checks passed in the sixth run: clock tree, clock-path slew,
flat timing and port_clocks in both modes at both corners, and the scan
shift simulation through all 12 chains with no wrong bit. The cut of
LINK_ERRORS' old write-clear driver reaches its Metal5 run, so Via4 and
Metal5 change as well.

A partial sign-off (``--only equiv,rtl,frozen,goals``) passed equiv,
rtl and frozen (ports, pins, outline, base_layers and clock_tree kept,
TopMetal1, TopMetal2, TopVia1 and TopVia2 unchanged, the used spare flop
under except). The goals check ended in ERROR, since the included
limits' figures of the bench and the die come only from checks that the
partial run leaves out. ``make check-gds-xor`` finds differences between
release 1.5's and ECO 2's GDS only on Metal1 to Metal5 and Via1 to Via4,
and ``make check-gds-xor-bad`` (release 1.4 against release 1.5) fails
on Activ, GatPoly, Cont, pSD, NWell, Recog, Via4 and Metal5, as it must.

3 Full sign-off and own checks
==============================

A full sign-off of the level then ran on the same database, in a
folder of its own in the development build, and failed:

.. code-block:: text

   FAIL  routing      5 of 9 items passed, 421 s
           fail rules/Cut_Short/Via1: 6 ... u_ahb/_0197_ at 2018.375 1563.207 um, u_ahb/_0522_ at 307.655 1608.153 um, u_ahb/_0767_ at 2049.618 1567.048 um and 3 more
           fail rules/Cut_Spacing/Via1: 1 ... u_encoder/net10095 at 2030.520 1385.490 um
           fail rules/Metal_Spacing/Metal2: 1 ... u_encoder/net10095 at 2030.520 1385.490 um
           fail rules/Min_Area/Metal2: 5 ... spare_c01_tie_f at 2028.480 1545.180 um, spare_c07_tie_b at 708.480 1604.820 um, spare_c15_tie_b at 915.360 1574.580 um and 2 more
   FAIL  drc          3 of 8 items passed, 1180 s
           fail rule/M2.b: 1, rule/M2.c1: 4, rule/M2.d: 5, rule/V1.a: 6
   SIGNOFF FAIL vsa_top_eco2 (not signed off): 28 passed; failed: routing, drc, record; not applicable: lock, rebuilt, faults

Equiv, rtl, frozen, goals, bench, slack and LVS passed. Every fault lies
in the change's own wiring. At six join pins the new connection's Via1
lands on the net's own Via1 (V1.a, and M2.c1 at four of them), because
the stage accepts every router marker at a join. Five cuts leave a
Metal2 stub under the minimum area of 0.144 um2 (M2.d), because the
stage does not check what a cut leaves. The reset net's new wire keeps
too little Metal2 and Via1 spacing at one place (M2.b, V1.b). The record
fails because runs/signoff.csv has no row for the level.

The nine own checks of the top passed on the ECO 2 database with that
sign-off's extraction, among them scan shift through all 12 chains at
their new lengths and flat timing in both modes at both corners. The
spare check was not run there, since it does not yet count the used
spares out.

4 What is open
==============

- The level's sign-off fails on routing, DRC and the record (section
  3), and release 1.6 has not been built from a clean checkout.
- Tie wires of release 1.5 cross their own spares' pins at seven spares
  (c02 a21o_1 at two pins, c05 buf_8, c05 nor2_1_b, c07 buf_4, c07
  buf_8, c12 and2_1, c32 buf_4), so those cannot take a connection without a larger
  cut. The spare check counts only other nets' wires, so it does not
  find them.
- The stage takes about 40 minutes because of the join retries, and
  LINK_ERRORS' new path has +0.212 ns of setup at slow.
- The second run's own checks were stopped before all had ended.
- The spare check does not count the used spares out, so it was not run
  on the ECO 2 database.
