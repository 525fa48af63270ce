.. ----------------------------------------------------------------------
.. release-1.rst: release 1.0 from one clean make signoff
.. ----------------------------------------------------------------------

===============================
Release 1.0 (release-1)
===============================

Run release-1 is one uninterrupted ``make signoff THREADS=8`` at commit
``4ed23c8``, in a fresh clone whose build folder began empty. It took 1
h 39 min. It rebuilt the partition from its release inputs (digest
814c9d50), signed it off and wrote its views, built the top (run
top-route-6) and signed it off, and ran the project's own checks.
``signoff run --release`` followed at each level with its own output
folder, and ``make handoff`` built the hand-off from the same build.

The partition's final DEF equals that of run part-route-5 byte for
byte, so the release's figures stand.

1 Sign-off
==========

The whole sign-off of each level ended as below.

.. code-block:: text

   SIGNOFF PASS vsa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS vsa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release bars gave the lines below.

.. code-block:: text

   signoff run signoff/vsa_part.toml --release --out build/release/vsa_part
   SIGNOFF PASS vsa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/vsa_top.toml --release --out build/release/vsa_top
   SIGNOFF PASS vsa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The main figures of each level follow, from the sign-off.

=============================  ===================  ===================
Figure                         vsa_part             vsa_top
=============================  ===================  ===================
Setup, slow (ns)               +0.857               +0.605
Hold, fast (ns)                +0.021               +0.029
Power, typical (mW)            22.60                115.48
IR drop, worst rail            0.041%               0.062%
Clock-pin slew, typical (ps)   118.2                67.0
Router violations              0                    0
Placed cells                   14,850               19,330
Mutants (control)              29 of 30 (20 of 20)  30 of 30 (18 of 20)
Lines and branches             100% and 100%        99.5% and 99.0%
=============================  ===================  ===================

2 Flat timing and port slack
============================

Summary lines of the port-slack runs (OpenSTA, both netlists, the
sign-off's extraction of both levels, the partition in all four
placements):

.. code-block:: text

   --- func_slow
   ok    setup                      WNS 0.713 ns, TNS 0.000 ns
   ok    hold                       WNS 0.056 ns, TNS 0.000 ns
   ok    port_slack                 800 partition pins, 788 with paths, 0 negative slacks
   ok    port_clocks                0 of 1544 register-to-register port paths with registers more than 0.3 ns apart
   flat timing func slow: PASS
   --- func_fast
   ok    setup                      WNS 2.400 ns, TNS 0.000 ns
   ok    hold                       WNS 0.021 ns, TNS 0.000 ns
   ok    port_slack                 800 partition pins, 788 with paths, 0 negative slacks
   ok    port_clocks                0 of 1540 register-to-register port paths with registers more than 0.3 ns apart
   flat timing func fast: PASS
   --- shift_slow
   ok    setup                      WNS 5.612 ns, TNS 0.000 ns
   ok    hold                       WNS 0.056 ns, TNS 0.000 ns
   ok    port_slack                 800 partition pins, 784 with paths, 0 negative slacks
   ok    port_clocks                0 of 1536 register-to-register port paths with registers more than 0.3 ns apart
   flat timing shift slow: PASS
   --- shift_fast
   ok    setup                      WNS 7.419 ns, TNS 0.000 ns
   ok    hold                       WNS 0.021 ns, TNS 0.000 ns
   ok    port_slack                 800 partition pins, 784 with paths, 0 negative slacks
   ok    port_clocks                0 of 1536 register-to-register port paths with registers more than 0.3 ns apart
   flat timing shift fast: PASS

The partition register's arrival less the top register's, over every
port path of each placement, is below in ns (func).

==========  =================  =================  ===============================
Instance    Slow               Fast               Widest at slow
==========  =================  =================  ===============================
u_part0     -0.242 to +0.154   -0.049 to +0.137   rst_n, cfg_rdata[13]
u_part1     -0.299 to +0.243   -0.042 to +0.200   bc_data[46], st_ready
u_part2     -0.244 to +0.206   -0.050 to +0.165   rst_n, st_ready
u_part3     -0.260 to +0.191   -0.035 to +0.180   bc_data[46], st_ready
==========  =================  =================  ===============================

u_part1's bc_data[46] passes by 1 ps. Its capture register sits 0.03
ns before the partition's register mean, the earliest port register,
and its tap comes from the clock trunk, which the extraction reads
earlier than the tree stage's estimate (0.08 ns in the first trial of
run top-route-6). A later top build can miss this limit by a few
picoseconds.

3 Own checks
============

The project's own checks gave the lines below.

.. code-block:: text

   scan shift: PASS                  (2 partition and 12 top chains)
   clock tree slow: FAIL             (partition: bank A 0.185 and bank B 0.296 ns ahead)
   clock tree fast: PASS             (partition)
   clock tree slow: PASS             (top: skew 0.534 ns, ring SRAMs 0.302 to 0.423 ns ahead)
   clock tree fast: PASS             (top)
   utilization: FAIL                 (partition 53.56%, accepted 52.5 to 53.5%)
   channels: PASS                    (39.84 um)
   tm2 spacing: PASS
   flat timing: PASS                 (func and shift, slow and fast)
   port slack: PASS                  (all four runs)

``make signoff`` therefore ended with an error (make's exit status 2)
on the two own checks that fail. Both belong to the partition, which
is frozen at its release. They stay in signoff/pending.

4 Hand-off
==========

``make handoff`` wrote 40 files with the view check passing (``view
check: PASS``). It now includes the port-register file
``vsa_part_slow.ports``.

5 What was not run
==================

The strict antenna deck (diodes joined only through a higher metal not
counted) was not run on this build's GDS. The run was not repeated at
another thread count.
