.. ----------------------------------------------------------------------
.. flat-timing-1.rst: first flat run across both levels
.. ----------------------------------------------------------------------

===================================
Flat timing and port slack, first
===================================

1 Run
=====

``make flat-timing port-slack`` (scripts/flat_timing.tcl and
scripts/port_slack.tcl in OpenSTA) timed the final databases of runs
part-route-3 and top-route-2 in both modes at the slow and fast
corners. Both netlists were written from those databases, and the
partition's netlist was linked into all four placements. Each level's
extracted parasitics came from the sign-off
(build/signoff/vsa_top/parasitics and build/signoff/vsa_part/parasitics,
read with -path for each partition instance). An earlier run of the
same targets with the top's own flow SPEF read setup +0.064 ns at slow.
That SPEF predates the renaming of the top's tie nets (run record
top-route-2, section 3). The results are below.

.. list-table:: Flat results
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - -0.600 (TNS -2.545), u_bcast/pipe_slot[5] to bc_s1_data_q[32]
     - +0.207
   * - func, fast
     - +2.170
     - -0.022 (TNS -0.028)
   * - shift, slow
     - +4.454
     - +0.207
   * - shift, fast
     - +6.929
     - -0.022

Each run fails its annotation item, with 4 drivers read partly
annotated (0 unannotated), which was not traced in this pass. None of
the failing paths crosses a partition boundary. The worst setup path is
the top's own (station S1), and the worst hold paths are inside the
top.

2 Port slack
============

The four placements have 800 partition pins, of which 788 have paths in
func and 784 in shift. None has a negative slack in either mode at
either corner.
The smallest are 0.578 ns of setup at slow and 0.186 ns of hold at fast.
The worst slack of each port group and placement, func at slow, as the
script writes it (build/checks/timing/ports_func_slow/port_slack.rst)::

    ==========  ======  =============  ============  =============  ============  =============  ============  =============  ============
    Port        Dir     u_part0 setup  u_part0 hold  u_part1 setup  u_part1 hold  u_part2 setup  u_part2 hold  u_part3 setup  u_part3 hold
    ==========  ======  =============  ============  =============  ============  =============  ============  =============  ============
    bc_addr     input   3.564          2.872         4.202          2.257         3.786          2.650         4.417          1.958       
    bc_data     input   3.565          2.655         4.232          1.991         3.706          2.397         4.548          1.897       
    bc_valid    input   3.985          3.245         3.641          3.517         4.043          3.193         3.731          3.414       
    cfg_addr    input   4.646          2.361         4.390          2.614         4.633          2.371         4.488          2.508       
    cfg_rdata   output  5.406          1.232         5.542          0.933         5.370          1.205         5.422          1.087       
    cfg_rvalid  output  4.272          1.934         3.907          1.699         4.684          1.904         4.388          1.453       
    cfg_valid   input   4.955          2.283         4.725          2.453         4.868          2.369         4.897          2.279       
    cfg_wdata   input   4.454          2.423         4.296          2.563         4.438          2.434         4.391          2.454       
    cfg_write   input   4.733          2.492         4.526          2.633         4.722          2.503         4.622          2.524       
    clk         input   -              -             -              -             -              -             -              -           
    ctl_close   input   4.051          3.092         3.760          3.319         4.040          3.104         3.854          3.212       
    ctl_first   input   3.831          3.259         3.544          3.482         3.816          3.275         3.633          3.379       
    ctl_frame   input   3.775          3.310         3.456          3.562         3.736          3.347         3.551          3.455       
    dr_credit   input   4.860          2.367         4.257          2.909         4.879          2.349         4.436          2.720       
    dr_data     output  4.985          0.726         5.285          0.584         5.164          0.585         5.417          0.532       
    dr_last     output  5.425          1.860         5.492          1.714         5.645          1.612         5.620          1.585       
    dr_req      input   3.906          3.284         3.704          3.431         3.897          3.295         3.799          3.323       
    dr_valid    output  1.589          2.031         2.004          1.886         3.618          2.119         3.619          1.937       
    rst_n       input   0.597          3.757         1.192          3.148         0.578          3.775         1.526          2.817       
    scan_en     input   -              -             -              -             -              -             -              -           
    scan_in     input   2.866          1.465         1.850          2.173         2.776          1.493         2.417          1.969       
    scan_out    output  4.508          0.597         3.483          0.441         4.502          0.591         3.779          0.540       
    st_busy     output  5.699          1.585         5.903          1.365         5.883          1.468         5.793          1.464       
    st_closed   output  5.886          1.423         6.020          1.273         5.999          1.377         6.022          1.282       
    st_perr     output  6.234          1.109         6.294          1.015         6.208          1.167         6.211          1.091       
    st_ready    output  6.158          1.202         6.190          1.132         6.066          1.318         6.197          1.129       
    test_mode   input   -              -             -              -             -              -             -              -           
    ==========  ======  =============  ============  =============  ============  =============  ============  =============  ============

The port_clocks item fails in every run (1,576 port paths in func with
registers more than 0.3 ns apart). Its figure is the capture clock's
network delay less the launch clock's source latency, 1.8 to 3.0 ns at
slow, which is not the distance between the two registers' clock
arrivals. The clock-tree check (make check-clock-tree, on the same
parasitics) gives that distance, with the partitions' registers 0.66 to
0.82 ns before the top's mean at slow (0.21 to 0.26 ns at fast) and the
top's own registers spread from 2.890 to 4.214 ns. Both exceed the
specification's 300 ps. The port_clocks figure is a weakness of the
script, listed in signoff/pending.

3 Budgets
=========

The first set of budgets (specification, section 9) stands. The
single rebudget, which would set each group's maximum so that the worst
partition and top slacks over the four placements are equal, is not
made in this pass.
