.. ----------------------------------------------------------------------
.. runs.rst: table of implementation runs
.. ----------------------------------------------------------------------

==============
Run record
==============

Each run below was made with ``make`` at the commit named, with THREADS
pinned to the figure given. Slack is at the slow corner
(slow_1p08V_125C) with 5% OCV and the specification's uncertainty. Before
the clock tree the clock is ideal. Overflow is the global router's total
overflow, DRC the detailed router's or the deck's marker count. A dash
means the stage was not reached.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - part-place-1
     - vsa_part
     - placement, 960 x 1,742.58 um
     - +0.005
     - 0.000
     - 
     - 
     - 
     - 720,486 (43.1%)
     - part-place-1.rst
   * - part-place-2
     - vsa_part
     - placement, 960 x 1,474.20 um
     - +0.044
     - 0.000
     - 
     - 3,808
     - 
     - 718,022 (50.7%)
     - part-place-1.rst
   * - part-place-3
     - vsa_part
     - placement, corridor blockages
     - +0.034
     - 0.000
     - 
     - 0
     - 
     - 717,915 (50.7%)
     - part-place-1.rst
   * - top-place-1
     - vsa_top
     - placement, first-cut outline
     - -133.818
     - -6,190.3
     - -0.720
     - 
     - 
     - 
     - top-place-1.rst
   * - top-place-2
     - vsa_top
     - placement, 3,336 x 3,199.14 um
     - -19.601
     - -2,539.5
     - -0.705
     - 47,064
     - 
     - 515,769 of rows (27.9%)
     - top-place-1.rst
   * - top-place-4
     - vsa_top
     - placement, pipelined RTL
     - -2.086
     - -48.7
     - -0.702
     - 
     - 
     - 
     - top-place-8.rst
   * - top-place-5
     - vsa_top
     - placement, synthesis without generic ABC
     - -0.025
     - -0.025
     - -0.695
     - 25,325
     - 
     - 365,264 of rows (19.8%)
     - top-place-8.rst
   * - top-place-7
     - vsa_top
     - placement, unit fences at a third
     - -36.561
     - -27,732.0
     - -0.712
     - 670,543
     - 
     - 
     - top-place-8.rst
   * - top-place-8
     - vsa_top
     - placement, no unit fences
     - +0.092
     - 0.000
     - -0.694
     - 4,036
     - 
     - 364,845 of rows (19.7%)
     - top-place-8.rst
   * - top-place-9
     - vsa_top
     - placement, routability mode
     - -0.047
     - -0.051
     - -0.692
     - 3,937
     - 
     - 365,505 of rows (19.8%)
     - top-place-8.rst
   * - top-place-10
     - vsa_top
     - placement, shared pair stations
     - +0.007
     - 0.000
     - -0.693
     - 853
     - 
     - 347,926 of rows (18.8%)
     - top-place-8.rst
   * - top-place-11
     - vsa_top
     - placement, ring bands 120.96 um
     - +0.058
     - 0.000
     - -0.728
     - 760
     - 
     - 346,636 of rows (18.7%)
     - top-place-8.rst
   * - part-route-1
     - vsa_part
     - clock tree
     - +0.064
     - 0.000
     - +0.051
     - 
     - 
     - 
     - part-route-1.rst
   * - part-route-1
     - vsa_part
     - global route
     - -0.147
     - -5.27
     - +0.038
     - 0
     - 
     - 
     - part-route-1.rst
   * - part-route-1
     - vsa_part
     - final, try 4 (sign-off)
     - -0.414
     - -2.005
     - +0.028
     - 0
     - 0
     - 53.1%
     - part-route-1.rst
   * - part-route-2
     - vsa_part
     - final, RTL with registered readback (sign-off)
     - -0.938
     - -38.81
     - -0.0003
     - 0
     - 0
     - 53.9%
     - part-route-1.rst
   * - top-place-12
     - vsa_top
     - placement, final partition views
     - -0.004
     - -0.004
     - -0.709
     - 921
     - 
     - 
     - top-route-1.rst
   * - top-route-1
     - vsa_top
     - clock tree
     - +0.010
     - 0.000
     - +0.048
     - 
     - 
     - 
     - top-route-1.rst
   * - top-route-1
     - vsa_top
     - global route after repair
     - 
     - 
     - 
     - 41
     - 
     - 
     - top-route-1.rst
   * - top-route-1
     - vsa_top
     - antenna repair, stopped by GRT-0232
     - 
     - 
     - 
     - 41
     - 
     - 
     - top-route-1.rst
   * - part-route-3a
     - vsa_part
     - final, test controls unbuffered
     - -2.349
     - -1,384.6
     - +0.122
     - 0
     - 0
     - 54%
     - part-route-3.rst
   * - part-route-3d
     - vsa_part
     - routed, before final repair
     - +0.881
     - 0.000
     - -0.325
     - 0
     - 0
     - 
     - part-route-3.rst
   * - part-route-3d
     - vsa_part
     - final, hold repair at the reset root
     - -1.399
     - -144.4
     - -0.062
     - 0
     - 0
     - 55%
     - part-route-3.rst
   * - part-route-3
     - vsa_part
     - final (sign-off)
     - -0.149
     - -0.158
     - -0.0175
     - 0
     - 0
     - 54.9%
     - part-route-3.rst
   * - top-route-2
     - vsa_top
     - placement, part-route-3 views
     - -0.525
     - -2.608
     - 
     - 410
     - 
     - 64% of rows
     - top-route-2.rst
   * - top-route-2
     - vsa_top
     - clock tree
     - -1.257
     - -7.747
     - +0.050
     - 
     - 
     - 
     - top-route-2.rst
   * - top-route-2
     - vsa_top
     - global route after repair
     - -1.609
     - -12.391
     - -0.170
     - 0
     - 
     - 
     - top-route-2.rst
   * - top-route-2
     - vsa_top
     - detailed route, extracted
     - +0.165
     - 0.000
     - -0.064
     - 
     - 0
     - 
     - top-route-2.rst
   * - top-route-2
     - vsa_top
     - final (sign-off)
     - -0.498
     - -1.801
     - -0.019
     - 
     - 0
     - 64.4% of rows
     - top-route-2.rst
   * - flat-timing-1
     - both
     - flat, sign-off parasitics, func
     - -0.600
     - -2.545
     - -0.022
     - 
     - 
     - 
     - flat-timing-1.rst
   * - part-route-4
     - vsa_part
     - final (sign-off), clean checkout
     - +0.175
     - 0
     - +0.0146
     - 0
     - 0
     - 55.0%
     - clean-build-1.rst
   * - top-route-3
     - vsa_top
     - final (sign-off), clean checkout
     - +0.423
     - 0
     - +0.0434
     - 0
     - 0
     - 64.3% of rows
     - clean-build-1.rst
   * - flat-timing-2
     - both
     - flat, sign-off parasitics, func
     - +0.717
     - 0
     - +0.015
     - 
     - 
     - 
     - clean-build-1.rst
   * - part-trial-B
     - vsa_part
     - clock tree, root buf_16, tree buf_8
     - 
     - 
     - 
     - 
     - 
     - 772,737 (54.7%)
     - part-route-5.rst
   * - part-trial-C
     - vsa_part
     - clock tree, root buf_8, tree buf_4
     - 
     - 
     - 
     - 
     - 
     - 765,534 (54.1%)
     - part-route-5.rst
   * - part-trial-D
     - vsa_part
     - global route, shared ties, gated buffers on buf_4
     - -1.132
     - -5.246
     - +0.001
     - 0
     - 
     - 756,271 (53.5%)
     - part-route-5.rst
   * - part-route-5
     - vsa_part
     - final (sign-off), the release
     - +0.857
     - 0
     - +0.0205
     - 0
     - 0
     - 53.56%
     - part-route-5.rst
   * - top-trial-1
     - vsa_top
     - final, part-route-4's views, locked legalization
     - +0.301
     - 0
     - +0.036
     - 0
     - 0
     - 
     - top-route-4.rst
   * - top-route-4
     - vsa_top
     - final (sign-off), on part-route-5
     - +0.619
     - 0
     - +0.0325
     - 0
     - 0
     - 64.3% of rows
     - top-route-4.rst
   * - flat-timing-3
     - both
     - flat, sign-off parasitics, func (top-route-4)
     - +0.681
     - 0
     - +0.021
     - 
     - 
     - 
     - top-route-4.rst
   * - top-route-5
     - vsa_top
     - final (sign-off), on part-route-5, far-sink buffers
     - +0.616
     - 0
     - +0.0251
     - 0
     - 0
     - 64.3% of rows
     - top-route-4.rst
   * - flat-timing-4
     - both
     - flat, sign-off parasitics, func (top-route-5)
     - +0.654
     - 0
     - +0.021
     - 
     - 
     - 
     - flat-timing-4.rst
   * - top-route-6, first trial
     - vsa_top
     - final (sign-off), port-pair aim, reset register tapped, ring SRAMs at 0.43 ns
     - +0.494
     - 0
     - -0.021
     - 0
     - 0
     - 
     - top-route-6.rst
   * - top-route-6, second trial
     - vsa_top
     - final (sign-off), reset register in the spine, hold ECO
     - +0.619 (flow)
     - 0
     - +0.016 (flow)
     - 0
     - 0
     - 
     - top-route-6.rst
   * - release-1
     - vsa_part
     - final (sign-off), clean make signoff at 4ed23c8, same DEF as part-route-5
     - +0.857
     - 0
     - +0.0205
     - 0
     - 0
     - 53.56%
     - release-1.rst
   * - top-route-6 (release-1)
     - vsa_top
     - final (sign-off), clean make signoff at 4ed23c8
     - +0.605
     - 0
     - +0.0286
     - 0
     - 0
     - 64.3% of rows
     - release-1.rst
   * - release-1, flat timing
     - both
     - flat, sign-off parasitics, func (top-route-6)
     - +0.713
     - 0
     - +0.021
     - 
     - 
     - 
     - release-1.rst
   * - part-trial-E
     - vsa_part
     - tree stage, placement buffers of the timing-driven passes not kept
     - +0.040 (estimate)
     - 0
     - 
     - 
     - 
     - 749,425
     - part-route-6.rst
   * - part-trial-F
     - vsa_part
     - final stage, stopped on EST-0104; far-sink buffers on buf_2, no setup repair at global route
     - -0.702 (route stage, extracted)
     - -0.702
     - -0.076 (fast)
     - 0
     - 
     - 749,324 at global route
     - part-route-6.rst
   * - part-route-6
     - vsa_part
     - final (sign-off), SRAM taps aimed on the extraction, hold ECO, built at 6c4fef5's inputs
     - +0.574
     - 0
     - +0.023
     - 0
     - 0
     - 53.13%
     - part-route-6.rst
   * - top-route-7, trial
     - vsa_top
     - final stage on part-route-6 at THREADS=6; incremental route 3 gcells over, full route 116, stopped; with the second incremental route 0
     - +0.717 (routed, extracted)
     - 0
     - -0.088 (routed, fast)
     - 0
     - 
     - 
     - release-2.rst
   * - release-2, first attempt
     - vsa_top
     - clean make signoff at 9c8f2a6; partition SIGNOFF PASS; top final stage stopped (incremental route 2 gcells over, full route 22)
     - +0.787 (routed, extracted)
     - 0
     - -0.210 (routed, fast)
     - 22
     - 
     - 
     - release-2.rst
   * - release-2
     - vsa_part
     - final (sign-off), make signoff at 21c258a, same DEF as part-route-6
     - +0.574
     - 0
     - +0.023
     - 0
     - 0
     - 53.13%
     - release-2.rst
   * - release-2
     - vsa_top
     - final (sign-off), continued at 2ee3451 from the final stage; 11,347 nets rerouted round the repair
     - +0.746
     - 0
     - +0.015
     - 0
     - 0
     - 19,911 cells
     - release-2.rst
   * - release-2, flat timing
     - both
     - flat, sign-off parasitics, func; port_clocks 6 of 1,540 over 0.3 ns at slow
     - +0.876
     - 0
     - +0.015
     - 
     - 
     - 
     - release-2.rst
   * - top-route-8, trial A
     - vsa_top
     - final (sign-off) on release-2's placement at THREADS=8: southeast bands, first tap re-aim (0.09 ns stages); top clock check passes, port_clocks 7 of 1,540 over at slow; record failed (setup moved)
     - +0.281
     - 0
     - +0.026
     - 0
     - 0
     - 
     - top-route-8.rst
   * - top-route-8, trial B
     - vsa_top
     - final at 692f0e3's flow from the tree stage, THREADS=6; sign-off extraction only; clock check, flat timing and port_clocks pass
     - +0.265 (flat, sign-off parasitics)
     - 0
     - +0.023 (flat, fast)
     - 0
     - 
     - 
     - top-route-8.rst
   * - release-3
     - vsa_part
     - final (sign-off), make signoff at 692f0e3 from an empty folder, same DEF as part-route-6
     - +0.574
     - 0
     - +0.023
     - 0
     - 0
     - 53.13%
     - release-3.rst
   * - release-3
     - vsa_top
     - final (sign-off), same make signoff; taps aimed again on the route's extraction; clock check passes
     - +0.875
     - 0
     - +0.011
     - 0
     - 0
     - 19,587 cells
     - release-3.rst
   * - release-3, flat timing
     - both
     - flat, sign-off parasitics, func; port_clocks 0 of 1,540 over 0.3 ns (widest 0.267)
     - +0.868
     - 0
     - +0.011
     - 
     - 
     - 
     - release-3.rst
   * - rebuild-1 (d1, d2)
     - vsa_top
     - two builds of 13b11f7's top at THREADS=8; floorplan databases 419 bytes apart, placed DEFs 374 lines apart (fence member order); from one placement every later stage equal byte for byte; d1's route read 1.150 ns of slew at clk_trunk_6/A
     - 
     - 
     - 
     - 0
     - 0
     - 
     - release-4.rst
   * - trials e5 to e9
     - vsa_top
     - final, flow of this release in steps; the trunk round the column in e5 and e6, faults of the final stage's rounds in e5, e7, e8 and e9 (release-4.rst, section 2)
     - 
     - 
     - 
     - 0
     - 
     - 
     - release-4.rst
   * - release-4
     - vsa_part
     - final (sign-off), same DEF as part-route-6
     - +0.574
     - 0
     - +0.023
     - 0
     - 0
     - 53.13%
     - release-4.rst
   * - release-4
     - vsa_top
     - final (sign-off FAIL on slack alone); clock plan met in the final stage's first round; clock-slew check passes; final DEF equal to trial e9's
     - -0.039
     - -0.049
     - +0.012
     - 0
     - 0
     - 19,391 cells, 429,906 um2
     - release-4.rst
   * - release-4, flat timing
     - both
     - flat, sign-off parasitics, func; port_clocks 1 of 1,540 over 0.3 ns at slow (u_part3 st_ready, 0.313)
     - -0.097
     - -0.222
     - +0.012
     - 
     - 
     - 
     - release-4.rst
   * - trial f2
     - vsa_top
     - final stage alone on release-4's routed database (commit 75cf4c7 in part); hold repair's 0.68 ns cell on hready left 0.035 ns of setup
     - +0.035
     - 0
     - +0.012
     - 0
     - 0
     - 
     - release-5.rst
   * - trial f1
     - vsa_top
     - final (sign-off) from release-4's placement at 75cf4c7; FAIL on the stale pending row and the record only; final DEF equal to release-5's
     - +0.413
     - 0
     - +0.0096
     - 0
     - 0
     - 19,463 cells, 430,401 um2
     - release-5.rst
   * - release-5
     - vsa_part
     - final (sign-off), same DEF as part-route-6
     - +0.574
     - 0
     - +0.023
     - 0
     - 0
     - 53.13%
     - release-5.rst
   * - release-5
     - vsa_top
     - final (sign-off PASS with the record renewed); final DEF equal to the second build's and trial f1's
     - +0.413
     - 0
     - +0.0096
     - 0
     - 0
     - 19,463 cells, 430,401 um2
     - release-5.rst
   * - release-5, flat timing
     - both
     - flat, sign-off parasitics, func; port_clocks none of 1,540 over 0.3 ns (widest 0.277 at slow)
     - +0.380
     - 0
     - +0.010
     - 
     - 
     - 
     - release-5.rst
   * - eco1-1
     - vsa_top_eco1
     - ECO 1 on a copy of release-5's top (commits cbe9aa8 to 36474d1, THREADS=4): five route trials, then make eco1 gds-eco1 and its sign-off; first sign-off FAIL on fanout (two reset nets at 9) and the missing record, fixed in 06e2305
     - +0.406
     - 0
     - +0.0096
     - 0
     - 0
     - 19,487 cells, 430,793 um2
     - eco1-1.rst
   * - release-6
     - vsa_part
     - final (sign-off PASS, also under the release bars); make signoff in a fresh clone from 06e2305, pulled to c92696f during the partition's route; final DEF equal to part-route-6's
     - +0.574
     - 0
     - +0.023
     - 0
     - 0
     - 53.13%
     - release-6.rst
   * - release-6
     - vsa_top
     - final (sign-off PASS, also under the release bars); final DEF equal to release-5's (MD5 254cf2d4)
     - +0.413
     - 0
     - +0.0096
     - 0
     - 0
     - 19,463 cells, 430,401 um2
     - release-6.rst
   * - release-6
     - vsa_top_eco1
     - ECO 1 and its sign-off (PASS, also under the release bars); final DEF equal to eco1-1's (MD5 787e7327) at THREADS=8
     - +0.406
     - 0
     - +0.0096
     - 0
     - 0
     - 19,487 cells, 430,793 um2
     - release-6.rst
   * - spares-1
     - vsa_top_spare
     - spare clusters on a copy of release-6's ECO 1 database (commits 3a56ba1 to 4006b49, THREADS=8): six trials of placement and tie route, then make spares gds-spares and its sign-off with the record written; final DEF MD5 ba946a31
     - +0.406
     - 0
     - +0.0091
     - 0
     - 0
     - 20,496 cells, 444,630 um2 (37 clusters, 777 spares, 232 ties)
     - spares-1.rst
   * - release-7
     - all four levels
     - make signoff THREADS=8 at 4006b49 in a fresh clone, untouched, exit 0 after 206 min; final DEFs 83b74f99, 254cf2d4, 787e7327, ba946a31 as released and as spares-1; SIGNOFF PASS at every level, also under the release bars
     - +0.406
     - 0
     - +0.0091
     - 0
     - 0
     - spare level 20,496 cells, 444,630 um2
     - release-7.rst
   * - eco2-1
     - vsa_top_eco2
     - make eco2 gds-eco2 on a copy of spares-1's database (commit 30371a9, THREADS=4), five route tries; final DEF MD5 d7c9c298; sign-off FAIL on routing, DRC and the record
     - 
     - 
     - 
     - 0
     - 13 (router), 16 (deck)
     - 20,496 cells (23 spares used)
     - eco2-1.rst
   * - eco2-2
     - vsa_top_eco2
     - make eco2 gds-eco2 on a copy of spares-1's database (commits 1906a14 and fcf5364, THREADS=4), six route tries, 8 join vias merged; final DEF MD5 e2f52756; SIGNOFF PASS with the record written
     - +0.208
     - 0
     - +0.0091
     - 0
     - 0
     - 20,496 cells, 444,628 um2 (23 spares used)
     - eco2-2.rst
   * - release-8
     - all five levels
     - make signoff THREADS=8 at 60fce64 in a fresh clone, untouched, exit 0 after 186 min; final DEFs 83b74f99, 254cf2d4, 787e7327, ba946a31 as released and e2f52756 as eco2-2; SIGNOFF PASS at every level, also under the release bars
     - +0.208
     - 0
     - +0.0091
     - 0
     - 0
     - ECO 2 level 20,496 cells, 444,628 um2
     - release-8.rst
   * - top-place-13
     - vsa_top_r17
     - placement on the partition's placed views (commit c701765, THREADS=6)
     - -2.510
     - -18.881
     - -0.693
     - 236
     - 
     - 397,179 (standard cells)
     - top-place-13.rst
   * - top-place-14
     - vsa_top_r17
     - placement, POSITION and BIN copies fenced after global placement; trials of a held fence and of a 0.75 ns slew repair
     - -2.490
     - -20.361
     - -0.693
     - 557
     - 
     - 397,697 (standard cells)
     - top-place-13.rst
   * - top-place-15
     - vsa_top_r17
     - placement, 0.75 ns data slew on the first repair
     - -1.728
     - -56.421
     - -0.693
     - 1,778
     - 
     - 462,090 (standard cells)
     - top-place-13.rst
   * - top-place-16
     - vsa_top_r17
     - placement, 0.75 ns data slew in a last repair (commit 70dcd28)
     - -0.048
     - -0.092
     - -0.693
     - 977
     - 
     - 435,984 (standard cells)
     - top-place-13.rst
   * - top-place-17
     - vsa_top_r17
     - placement at commit 70dcd28 on the released partition's final views (THREADS=6; the same figures at eight threads in a clean clone)
     - +0.033
     - 0.000
     - -0.684
     - 1,030
     - 
     - 
     - top-place-13.rst
   * - top-route-9
     - vsa_top_r17
     - clock tree (-0.035 ns, hold +0.051 ns at fast) and global route, stopped on 333 gcells of overflow over the middle ring SRAMs
     - -0.035
     - -0.035
     - +0.051
     - 333
     - 
     - 
     - top-place-13.rst
   * - r17-tests-1
     - vsa_top_r17 (bench)
     - encoder, geom_write and stalls on release 1.6's RTL with release 1.7's tests (3 fail) and on release 1.7's RTL (3 pass), commit 2388cfd
     - 
     - 
     - 
     - 
     - 
     - 
     - r17-tests-1.rst
   * - r17-tests-2
     - vsa_top_r17 (intake)
     - link reset test, commit 70cc65c: release 1.7's intake passes (32 trials, 0 errors), release 1.6's fails (8 errors)
     - 
     - 
     - 
     - 
     - 
     - 
     - r17-tests-2.rst
   * - r17-tests-3
     - vsa_top_r17 (bench)
     - encoder run with the width-20 case on release 1.7's RTL (passes) and with the reload's row 4 held at 0 by hand (fails at the first read after E6)
     - 
     - 
     - 
     - 
     - 
     - 
     - r17-tests-3.rst
   * - top-route-10
     - vsa_top_r17
     - commit 3dcecbc (pair gap 90.72 um, THREADS=8, clean clone): placement -0.144 ns, overflow 0 at global route, 0 router violations; final stage stopped on the clock plan (u_part1 +0.312 ns, u_part2 +0.301 ns against 0.30)
     - -0.673 (global route)
     - -3.377
     - -0.341
     - 0
     - 0
     - 
     - top-place-13.rst
   * - top-route-11
     - vsa_top_r17
     - final stage at commit b596e42 (THREADS=8, clean clone of top-route-10's stages; the same rounds at THREADS=6): register moves, three rounds, stopped on the clock plan (u_part3 +0.302 ns against 0.30); setup +0.669 ns and hold +0.012 ns after the rounds
     - +0.669
     - 0.000
     - +0.012
     - 0
     - 0
     - 
     - top-route-11.rst
   * - top-route-12
     - vsa_top_r17
     - final stage at commit 02d3723 (THREADS=8): no partition stage in the rounds; u_part2's earliest pair -0.303 ns in round 3, stopped before the close phase
     - 
     - 
     - 
     - 0
     - 0
     - 
     - top-route-11.rst
   * - top-route-13
     - vsa_top_r17
     - final stage and GDS at commit d33fd32 (THREADS=8, clean clone): clock plan met without guard (widest pair u_part2 -0.29976 ns against 0.30), 0 router violations, 0 antenna nets; final DEF MD5 83fa7d99
     - +0.612
     - 0.000
     - +0.043
     - 0
     - 0
     - 6,757,358 (cells, partitions and SRAMs, 65%)
     - top-route-11.rst
   * - release-9
     - vsa_part, vsa_top_r17
     - release 1.7 candidate in a clean clone (THREADS=8, commits 70cc65c to d33fd32): partition SIGNOFF PASS, vsa_top_r17 SIGNOFF PASS with its record; own checks port_clocks (one pair at 0.316 ns) and strict antenna (2 shapes at 241.93 over 220) fail; spare stage stopped in its tie route
     - +0.612
     - 0.000
     - +0.043
     - 0
     - 0
     - 
     - release-9.rst
   * - top-route-14
     - vsa_top_r17
     - final stage and GDS at commit b2a58f7 (THREADS=8, release-9's clone): delay buffer ahead of u_part2's stage-2 broadcast gate removed, plan met with guard in round 1, one SRAM input buffered against the strict deck, 0 router violations, 0 antenna nets; final DEF MD5 f90bb4ed
     - +0.612
     - 0.000
     - +0.040
     - 0
     - 0
     - 
     - release-10.rst
   * - release-10
     - vsa_part, vsa_top_r17, vsa_top_r17_spare
     - release 1.7's final and spare stages rebuilt in release-9's clone (THREADS=8, commits b2a58f7 and 5eb6a3e): partition SIGNOFF PASS, vsa_top_r17 SIGNOFF PASS with its record and every own check passing; spare stage with 0 markers on tie nets (8_spare.def MD5 ac824d8a); vsa_top_r17_spare SIGNOFF PASS at commit 6b51b72 with its record (first sign-off failed its goal cells_added against release 1.5's 999), spare check and every own check passing; release bars pass at every level; hand-off made
     - +0.612
     - 0.000
     - +0.040
     - 0
     - 0
     - 
     - release-10.rst
   * - release-11
     - vsa_part, vsa_top_r17, vsa_top_r17_spare
     - release 1.7: one untouched make signoff at commit 13a3434 in a fresh clone with an empty build folder (THREADS=8), exit 0 after 193 minutes; final DEFs as release-10 (partition 83b74f99, top f90bb4ed, spare ac824d8a); SIGNOFF PASS at every level with every own check passing, release bars pass at every level; hand-off made
     - +0.612
     - 0.000
     - +0.040
     - 0
     - 0
     - 512,430 (top cells with spares)
     - release-11.rst
