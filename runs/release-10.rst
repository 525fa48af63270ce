.. ----------------------------------------------------------------------
.. release-10.rst: release 1.7's final and spare stages rebuilt, and their sign-off
.. ----------------------------------------------------------------------

===================================
Release 1.7 candidate (release-10)
===================================

Run release-10 rebuilt the stages of release 1.7 whose inputs changed
after run release-9, in release-9's clone at eight threads, pulled to
commit b2a58f7 and then 5eb6a3e. Every stage is redone when its inputs'
content changes; the partition, the top's synthesis, floorplan, grid,
placement, tree and route kept release-9's results (same content
stamps), and only the top's final stage and GDS and the spare stage and
its GDS ran. It is not an untouched ``make signoff``: the levels' steps
were started one by one, in the order that ``make signoff`` takes, with
the partition's sign-off beside the top's final stage.

1 Build
=======

.. code-block:: text

   commit b2a58f7  partition sign-off (signoff-part-level): SIGNOFF PASS
   commit b2a58f7  make gds-r17: final stage (run top-route-14) and GDS,
                   final DEF MD5 f90bb4ed
   commit b2a58f7  signoff run signoff/vsa_top_r17.toml --record
   commit b2a58f7  own checks and the strict antenna deck on that database,
                   link reset test and its faulty copy
   commit b2a58f7  make gds-spares-r17: stopped in the edit phase, FLW-0141
                   (no site for spare_c34_nand2_1_a within 150 um)
   commit 5eb6a3e  make gds-spares-r17: spare stage and GDS, 8_spare.def
                   MD5 ac824d8a
   commit 5eb6a3e  signoff run signoff/vsa_top_r17_spare.toml --record, own
                   checks, strict antenna deck, spare check and its faulty
                   copies

2 Final stage (run top-route-14)
================================

The routed rounds' register step removed u_bcast's delaybuf_8_clk_spine,
the tree builder's delay buffer that alone drove the stage-2 clock gate
of u_part2's broadcast (0.109 ns predicted, section 14.3 of the
specification), because bc_data[46]'s register pair stood at -0.303 ns
and no tree net of its domain brought it within 0.27 ns. Round 1 then
met the clock plan with the guard (the partitions' pairs from
-0.261 to +0.268 ns, u_part2 -0.249 to +0.221 ns; the ring SRAMs 0.447,
0.446, 0.360 and 0.399 ns ahead). The hold ECO found no miss. The close
phase judged 1,136 SRAM inputs, gave ring slot 1's A_ADDR[6] (186.15,
over 150) a buf_8 at its pin, and the antenna rounds added nothing:

.. code-block:: text

   rounds of aiming on the routed wires: 1
   top port registers moved to other tree nets: 2   (cfg_wdata_q[10] of
                     u_ahb's pair 1 moved to its domain's root net, and the
                     delay buffer above; the count takes both)
   SRAM input buffers against the strict deck: 1
   antenna buffers: 0
   router violations: 0
   slow  setup wns 0.612 tns 0.000   hold wns 0.099 tns 0.000
   fast  setup wns 2.485 tns 0.000   hold wns 0.040 tns 0.000

The stage took 19 minutes (00:35 to 00:54 UTC with the GDS).

3 Sign-off of vsa_top_r17
=========================

.. code-block:: text

   SIGNOFF PASS vsa_top_r17: 29 passed; not applicable: lock, frozen,
   rebuilt, faults, record (figures written to runs/signoff.csv)
   setup +0.6122 ns (slow), hold +0.0403 ns (fast), power 114.91 mW,
   15,701 cells synthesized, 18,863 timed endpoints, wire 2,780,200 um
   mutants: 2 of 2 items; the control survivor is request_new in
   u_part0, as in releases 1.3 to 1.6

Own checks with the sign-off's extraction (make own-checks
check-antenna-strict with the level's variables, flow/signoff.mk):

.. code-block:: text

   scan shift, clock tree, clock-path slew, utilization (53.13%),
   channels (39.84 um), TopMetal2 spacing, final floorplan,
   four-state reset                                   PASS
   flat timing      PASS  func setup +0.612 ns slow, hold +0.023 ns fast;
                          shift setup +5.275 ns
   port slack       PASS  800 pins, 788 with paths (func), none negative
   port_clocks      PASS  0 of 1,540 (func) and 0 of 1,536 (shift) pairs
                          over 0.3 ns; widest u_part3's st_ready, 0.280 ns
   ring SRAMs       0.399, 0.447, 0.439, 0.360 ns ahead at slow
   antenna, strict  PASS  8 gate shapes over 200 (201.25 and 201.80),
                          none over 220
   link reset test  PASS  on release 1.7's intake, and the faulty copy
                          fails as required

The strict deck's two shapes at 241.93 of run release-9 are gone with
the buffer at A_ADDR[6].

4 Spare stage and vsa_top_r17_spare
===================================

The first spare stage at commit b2a58f7 stopped in its edit phase: with
Metal3 room demanded over bridged inputs at every reach, c34's nand2_1
found no site within 150 um of its cluster's site near the ring SRAMs
(FLW-0141). At commit 5eb6a3e the room is preferred within each reach:

.. code-block:: text

   clusters: 44 (2 fixed), 22,237 logic cells, radius 175 um
   spares placed: 924 in 44 clusters, 1 moved for cells out of reach
   spares with bridged inputs placed without Metal3 room over them: 72
   tie cells: 276, tie nets: 276, worst reach 198.0 um
   rounds a to g: route markers: 0 on routed nets, 0 between held nets
   only, 0 against the cover net (each round)
   stage checks (clock tree, clock-path slew, flat timing with
   port_clocks, spare check): PASS

Spare check and own checks with the sign-off's extraction:

.. code-block:: text

   spare check      PASS  44 clusters of 21 cells, worst reach 198.0 um,
                          1,892 inputs tied by 276 tie cells (at most 8
                          loads), 3,092 signal pins clear, 1,200 cells
                          outside fences and keep-outs
   faulty copies    FAIL as required: one cluster removed (66 cells
                          beyond 200 um), one Metal2 wire across a pin
   own checks       PASS  (port_clocks 0 of 1,540, flat timing setup
                          +0.612 ns)
   antenna, strict  PASS  8 gate shapes over 200, none over 220

The level's first sign-off (run with --record) failed one goal:

.. code-block:: text

   FAIL  goals  5 of 6 items passed: cells_added 1112 (at most 999)

The configuration held release 1.5's targets for 37 clusters. They now
follow the derivation of the specification's section 12.5 for the 44
clusters of release 1.7's top, 1,188 cells and 352 nets (commit
6b51b72), and the level was signed off again at that commit:

.. code-block:: text

   SIGNOFF PASS vsa_top_r17_spare: 30 passed; not applicable: lock,
   rebuilt, faults, record (figures written to runs/signoff.csv)
   setup +0.6122 ns (slow), hold +0.0403 ns (fast), power 114.92 mW,
   cell area 512,430 um2, wire 2,789,962 um, IR drop 0.058%
   [frozen] and goals pass (cells_added 1,112, nets_rerouted 276)

5 Release bars and hand-off
===========================

Each level then ran under the release bars in a folder of its own
(``signoff run ... --release --out build/signoff_rel/NAME``), beside
the runs above:

.. code-block:: text

   SIGNOFF PASS vsa_part: 29 passed (release bars)
   SIGNOFF PASS vsa_top_r17: 30 passed (release bars, record compared)
   SIGNOFF PASS vsa_top_r17_spare: 31 passed (release bars, record
   compared)

``make handoff`` at commit 6b51b72 took the top from the spare
database: 44 files in build/handoff, view check PASS.

Not done in this run: one untouched ``make signoff`` in a clean clone
(release-9's clone and its earlier stages were reused), and a second
build of the final and spare stages to show that they repeat.
