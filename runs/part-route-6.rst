.. ----------------------------------------------------------------------
.. part-route-6.rst: second partition release under the same budgets
.. ----------------------------------------------------------------------

================================
Partition release (part-route-6)
================================

Release 1.0 left two of the partition's targets unmet on the build of
run part-route-5: the peak-hold banks' SRAM clock pins led their
registers by 0.185 and 0.296 ns at slow against 0.3 to 0.5 ns, and the
cells and SRAMs filled 53.56% of the core against the accepted 52.5% to
53.5%. Both were taken to their cause below, tried in trials, and the
partition was built again under the same budgets (the budget set of
run rebudget-1, unchanged). The build of commit ``6c4fef5``'s flow is
the partition's release, ``signoff/vsa_part.release`` holds its inputs'
digest, and the top of release 1.1 (run release-2) is built on it.

The trial builds ran in clones whose build folders took part-route-5's
stages up to placement, which the changes below do not touch, and make
reran each stage from the first whose inputs had changed. Each ran with
THREADS=8.

1 SRAM clock lead
=================

Cause
-----

The tree stage aims each SRAM's tap 0.40 ns ahead of the registers'
mean arrival on the placement estimate. On part-route-5's routed
database the tree's branch towards the peak-hold banks runs round the
SRAMs: ``clknet_1_0_0_clk_regs`` has 1,050 um of wire for 413 um
between its two pins (Metal3 320 um, Metal4 362 um, Metal5 369 um) and
0.196 pF at slow, where the estimate sees the straight distance. Its
stage took 0.248 ns on the sign-off's extraction against 0.171 ns
estimated, and the next one 0.204 against 0.161. The branch of the frame
stores matched its estimate within 4 ps a stage. Both banks hang below
that branch, so their taps came out about 0.11 ns later against the
registers' mean than the tree stage had aimed.

The route stage's own extraction (the kit's OpenRCX pattern rules) gave
the same four leads as the sign-off's extraction on part-route-5, to the
picosecond (0.185, 0.296, 0.417 and 0.487 ns).

Fix
---

The final stage aims each tap again on the route stage's extraction
(``reaim_sram_taps`` in flow/part/final.tcl). A tap more than 0.05 ns off
its aim moves to the tree net and buffer size (buf_2, buf_4, buf_8)
whose predicted arrival lies nearest the aim. The prediction is the
extracted arrival at the net's nearest load pin, plus 0.2 ps a micron
of wire to the tap, plus the tap's delay at that size on its own
extracted wires. Nets with
8 loads and nets behind clock gates are not tried, and a net must have a
load within 200 um. The changed nets are routed with the stage's other
changes.

A trial of the procedure on part-route-5's routed database predicted
0.421 and 0.393 ns for the banks (both moved to
``clknet_2_1_0_clk_regs``), and the timer read 0.435 and 0.436 ns once
the moved nets were estimated.

In the first trial build (part-trial-F) the repairs after the moves
stopped on EST-0104 (inconsistent parasitics state) at the first port
buffer. The stage now reads the placement estimate and the SPEF again
after the moves, as at its start.

Result
------

The leads are below, in ns.

=========================  ================  ================  ==============
SRAM                       part-route-5      part-route-6      Tap in
                                             (route stage)     part-route-6
=========================  ================  ================  ==============
u_fstore/u_even.u_macro    0.417             0.423, kept       clknet_3_5_0
u_fstore/u_odd.u_macro     0.487             0.483, moved      clknet_3_7_0,
                                                               buf_8
u_peak/u_bank_a.u_macro    0.185             0.173, moved      clknet_2_1_0,
                                                               buf_4
u_peak/u_bank_b.u_macro    0.296             0.286, moved      clknet_2_1_0,
                                                               buf_2
=========================  ================  ================  ==============

On the sign-off's extraction of part-route-6 (slow) the leads are
0.417 (even), 0.364 (odd), 0.410 (bank A) and 0.432 ns (bank B), all
within 0.3 to 0.5 ns. The registers' mean is 2.035 ns (2.122 in
part-route-5). The prediction for the odd store was 0.358 ns, for the
banks 0.416 and 0.408 ns.

2 Utilization
=============

Cause
-----

The cells that each stage adds were counted on part-route-5 (stage by
stage, by master):

- The final stage added 276 delay cells (262 from its hold repairs,
  14 removal pads), 4,500 um2 or 0.32% of the core. Its last hold
  repair ran with a margin of 0.15 ns, which pads every endpoint within
  0.15 ns of a hold miss up to it. The margin had been raised twice
  because the repair times the nets that it changes by estimate and the
  route then moves them (-0.050 and -0.015 ns on frame store and bank
  A_DIN pins in two clean builds).
- The global-route stage's setup repair read -2.480 ns before and
  -0.850 ns after its 278 upsizes and 66 buffers (about 1,400 um2),
  where the route stage's extraction of the same build read +0.861 ns.
- The timing-driven global placement keeps the buffers of its
  repair_design passes, run while the cells are still spread (1,755
  buffers at overflow 0.63, 233 at 0.19).

Trials
------

The trials are listed below.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - part-trial-E
     - global placement with -keep_resize_below_overflow 0, so that one
       repair_design buffers the placed design
     - 846 um2 less after placement, but the tree stage's hold repair
       then added 464 delay cells (202 in part-route-5), and the area
       after the tree was 749,425 um2 against 745,880. Not taken.
   * - part-trial-F
     - far-sink clock buffers on buf_2, no setup repair at global
       route, and SRAM taps aimed again in the final stage
     - 749,324 um2 at global route (752,051 in part-route-5). The
       antenna repair put six diodes on ``clknet_1_1_0`` of
       g_node[2]'s gated clock, whose five far-sink buffers on buf_2
       have a smaller gate than on buf_4, and its driver saw a fanout
       of 11 against 8. The route stage's extraction read -0.702 ns of
       setup at slow on one endpoint. The final stage stopped on
       EST-0104 (section 1). The far-sink buffers stay on buf_4.
   * - part-route-6
     - no setup repair at global route, final hold margins of 0.05 ns
       and then a hold ECO on the routed wires, taps aimed again, and
       the far-sink buffers from the top's procedure (flow/repair.tcl)
       on buf_4
     - below

The hold ECO (``hold_eco`` in flow/repair.tcl, which the top's final
stage now calls too) extracts the routed database, pads each endpoint
under 0.02 ns of hold slack that has over 1 ns of setup to spare with a
delay cell beside its pin, and routes the change incrementally. In
part-route-6 it padded seven frame store A_DIN pins. The route stage's
extraction read +0.174 ns of setup at slow, and the final stage's setup
repair mended its one endpoint under the 0.15 ns margin with two
upsizes.

Area by origin
--------------

The cells are below by the step that made them
(``scripts/area_by_kind.tcl`` on each final database), with area in um2
and share of the 1.414 mm2 core.

==============  ========  =========  ========  =========
Origin          part-route-5         part-route-6
--------------  -------------------  -------------------
                Cells     Area       Cells     Area
==============  ========  =========  ========  =========
Synthesis       9,800     212,680    9,800     212,241
Clock tree      796       12,695     796       12,704
Hold padding    841       13,799     598       9,765
Placement       2,034     18,373     2,035     18,032
Electrical      915       9,689      913       9,290
Setup           67        748        1         24
Antenna         168       969        149       847
Ties            227       1,648      227       1,648
Port buffers    2         29         2         29
Total           14,850    270,629    14,521    264,579
Utilization               53.56%               53.13%
==============  ========  =========  ========  =========

The project's check on the final database reads 53.13% (14,521 cells,
0.2646 mm2 of cells and 0.4866 mm2 of SRAMs), within 52.5% to 53.5%.

3 Sign-off
==========

The whole sign-off of the trial build passed every check but
``record``, whose figures had been recorded from part-route-5 (cell
area 2.2% lower, setup 0.284 ns lower). A run with ``--record`` wrote
the figures of part-route-6. The table compares the two builds.

=============================  ================  ================
Figure                         part-route-5      part-route-6
=============================  ================  ================
Setup, slow                    +0.857 ns         +0.574 ns
Hold, fast                     +0.021 ns         +0.023 ns
Power                          22.60 mW          22.49 mW
Wire                           1.47 m            1.46 m
Cell area                      270,629 um2       264,579 um2
=============================  ================  ================

The flow's own extraction of the final database read +0.500 ns of setup
at slow and +0.023 ns of hold at fast.
