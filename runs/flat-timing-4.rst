.. ----------------------------------------------------------------------
.. flat-timing-4.rst: flat timing and port slack on the release
.. ----------------------------------------------------------------------

==========================================
Flat timing on the release (flat-timing-4)
==========================================

``make flat-timing port-slack`` timed run top-route-5 with the released
partition (part-route-5) in all four placements, on the sign-off's
extracted parasitics of both levels (OpenSTA, one mode and corner a
session). Flat setup and hold pass in func and shift at slow and fast,
and no partition pin has negative slack in any placement. The
port_clocks check fails at slow, where 52 of 1,544 register-to-register
port paths (52 of 1,536 in shift) have their registers more than 300 ps
apart, at most 0.336 ns. At fast none does.

Summary lines of the port-slack runs:

.. code-block:: text

   --- func_slow
   ok    annotation                 every loaded driver annotated, 694 drivers without loads
   ok    constrained                0 unconstrained endpoints, 0 clock pins without a clock
   ok    setup                      WNS 0.654 ns, TNS 0.000 ns
   ok    hold                       WNS 0.056 ns, TNS 0.000 ns
   ok    port_slack                 800 partition pins, 788 with paths, 0 negative slacks
   FAIL  port_clocks                52 of 1544 register-to-register port paths with registers more than 0.3 ns apart
   flat timing func slow: FAIL
   --- func_fast
   ok    annotation                 every loaded driver annotated, 694 drivers without loads
   ok    constrained                0 unconstrained endpoints, 0 clock pins without a clock
   ok    setup                      WNS 2.377 ns, TNS 0.000 ns
   ok    hold                       WNS 0.021 ns, TNS 0.000 ns
   ok    port_slack                 800 partition pins, 788 with paths, 0 negative slacks
   ok    port_clocks                0 of 1540 register-to-register port paths with registers more than 0.3 ns apart
   flat timing func fast: PASS
   --- shift_slow
   ok    annotation                 every loaded driver annotated, 694 drivers without loads
   ok    constrained                0 unconstrained endpoints, 0 clock pins without a clock
   ok    setup                      WNS 5.530 ns, TNS 0.000 ns
   ok    hold                       WNS 0.056 ns, TNS 0.000 ns
   ok    port_slack                 800 partition pins, 784 with paths, 0 negative slacks
   FAIL  port_clocks                52 of 1536 register-to-register port paths with registers more than 0.3 ns apart
   flat timing shift slow: FAIL
   --- shift_fast
   ok    annotation                 every loaded driver annotated, 694 drivers without loads
   ok    constrained                0 unconstrained endpoints, 0 clock pins without a clock
   ok    setup                      WNS 7.393 ns, TNS 0.000 ns
   ok    hold                       WNS 0.021 ns, TNS 0.000 ns
   ok    port_slack                 800 partition pins, 784 with paths, 0 negative slacks
   ok    port_clocks                0 of 1536 register-to-register port paths with registers more than 0.3 ns apart
   flat timing shift fast: PASS

Worst port slack in func mode at slow, by port group and placement (ns,
flat path slack through the pin):

.. code-block:: text

   ==========  ======  =============  ============  =============  ============  =============  ============  =============  ============
   bc_addr     input   3.413          3.263         4.095          2.799         3.573          2.603         4.158          2.812       
   bc_data     input   3.453          2.387         3.974          2.034         3.536          2.313         4.071          1.973       
   bc_valid    input   4.244          3.004         4.001          3.202         4.588          2.729         3.990          3.214       
   cfg_addr    input   4.423          2.240         4.310          2.297         4.413          2.247         4.304          2.306       
   cfg_rdata   output  4.962          1.615         4.968          1.353         4.969          1.534         5.071          1.327       
   cfg_rvalid  output  4.010          2.512         3.394          2.332         4.504          2.377         4.160          2.078       
   cfg_valid   input   4.782          2.483         4.679          2.531         4.704          2.566         4.471          2.731       
   cfg_wdata   input   4.286          2.273         4.323          2.191         4.183          2.282         4.155          2.200       
   cfg_write   input   4.467          2.788         4.427          2.781         4.464          2.791         4.419          2.789       
   clk         input   -              -             -              -             -              -             -              -           
   ctl_close   input   4.681          2.628         4.464          2.772         4.822          2.486         4.450          2.784       
   ctl_first   input   4.923          2.409         4.498          2.728         4.912          2.420         4.487          2.738       
   ctl_frame   input   5.286          2.110         4.928          2.383         5.476          1.935         4.918          2.392       
   dr_credit   input   4.768          2.492         4.056          3.136         4.685          2.581         4.308          2.870       
   dr_data     output  4.651          1.770         4.929          1.579         4.703          1.702         4.876          1.450       
   dr_last     output  5.175          2.205         5.147          2.200         5.320          2.068         5.334          2.013       
   dr_req      input   4.386          2.864         3.994          3.197         4.376          2.873         3.985          3.205       
   dr_valid    output  0.975          2.728         2.524          2.359         2.749          2.558         3.437          2.340       
   rst_n       input   1.838          3.243         2.751          2.496         1.861          3.223         3.040          2.235       
   scan_en     input   -              -             -              -             -              -             -              -           
   scan_in     input   2.709          1.997         2.421          2.529         2.741          2.045         1.950          2.498       
   scan_out    output  3.839          1.679         3.455          2.220         3.817          1.701         3.501          2.316       
   st_busy     output  6.101          1.382         6.098          1.365         6.159          1.356         6.122          1.323       
   st_closed   output  5.577          1.850         5.643          1.761         5.790          1.689         5.726          1.693       
   st_perr     output  5.659          1.635         5.647          1.618         5.710          1.616         5.857          1.399       
   st_ready    output  6.229          1.281         6.168          1.302         6.165          1.351         6.200          1.273       
   test_mode   input   -              -             -              -             -              -             -              -           

The failing paths are u_part0's broadcast inputs (bc_data 33, bc_addr
7) and cfg_rdata outputs of u_part0 (3) and u_part2 (2). For every
port path of each placement the partition register's arrival less the
top register's is below (slow, then fast, ns).

==========  =================  =================
Instance    Slow               Fast
==========  =================  =================
u_part0     -0.042 to +0.336   +0.046 to +0.240
u_part1     -0.270 to +0.260   -0.021 to +0.214
u_part2     -0.046 to +0.303   +0.044 to +0.227
u_part3     -0.113 to +0.268   +0.044 to +0.221
==========  =================  =================

The cause lies inside the partition. On the sign-off's extraction the
top's broadcast registers for u_part0 (u_bcast/g_part[0].bc_s2_data_q
and bc_s2_addr_q) arrive at 2.90 ns at slow, where the tap put the mean
of the partition's registers (pin 1.113 ns plus 1.792 ns). The
partition registers that capture them (u_fstore's bc_data_q) are among
its latest, about 0.3 ns after its mean, within its 0.52 ns register
skew. The taps aim the mean of all 2,208 partition registers, which
the clock file gives, and not the mean of the registers on its ports.

A trial that aimed each partition at the middle of its top port
registers' range, instead of their mean, was stopped after the tree
stage. On the placement estimate u_part0's top port registers spanned
only 2.866 to 3.036 ns, so its tap barely moved (2.928 against 2.918
ns) and u_part3's moved 0.1 ns later. Aiming each partition's port
registers rather than all its registers would move every tap by the
same amount, since the partition is one build. About 0.1 ns earlier
clears u_part0 (-0.142 to +0.236 ns) but takes u_part1 from -0.270 to
about -0.370 ns. The spread itself has to shrink. The partition's
register skew (0.52 ns at slow) falls on its port registers, so the
remedy is a partition tree that balances its port strip, which needs a
new release. That was not started.
