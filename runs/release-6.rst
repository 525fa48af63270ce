.. ----------------------------------------------------------------------
.. release-6.rst: release 1.4 built from a clean checkout
.. ----------------------------------------------------------------------

=======================
Release 1.4 (release-6)
=======================

Release 1.4 is release 1.3 with ECO 1 (specification, section 11; run
record eco1-1). Run release-6 built it with one ``make signoff
THREADS=8`` in a fresh clone whose build folder was empty, started at
commit 06e2305. The clone was brought to commit c92696f in two pulls
(36474d1 during the partition's tree stage, c92696f during its
sign-off). The commits between add the strict antenna
check to the ECO level's part of ``make signoff`` and the level's record
row, and change no build input of the partition or of release 1.3's top
(both release digests hold in the run's log). The ECO stage was started
by hand in the same folder (``make eco1 gds-eco1 THREADS=8``) once the
top's GDS was written, while the top's sign-off ran, and ``make
signoff`` later found it up to date. The runs under the release bars
were started by hand beside it, each with its own folder.

1 Rebuild of release 1.3
========================

Both released levels rebuild the same:

.. code-block:: text

   ok    partition inputs match the release, digest a813c812e5317e50be6dde923807d268
   ok    top inputs match the release, digest 51da87946d4791584261496163f536f4
   83b74f993f0db6824cbfe59f1c3501ec  build/vsa_part/7_final.def   (part-route-6)
   254cf2d47db7806fbca5d50b1061e8c2  build/vsa_top/7_final.def    (release 1.3)

Both levels of release 1.3 sign off in the run, and under the release
bars, each in its own folder. The lock is not applicable in the clone,
which has no lock to compare with:

.. code-block:: text

   SIGNOFF PASS vsa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS vsa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   own checks: 9 passed
   signoff run signoff/vsa_part.toml --release --out build/release/vsa_part
   SIGNOFF PASS vsa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/vsa_top.toml --release --out build/release/vsa_top
   SIGNOFF PASS vsa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The partition's setup is +0.574 ns at slow and hold +0.023 ns at fast,
and the top's +0.413 ns and +0.0096 ns, as in run release-5. The nine
own checks on release 1.3's top, the floorplan check on its final
database and the four-state reset simulation among them, pass with
release-5's figures (flat timing func +0.380 ns setup at slow and
+0.010 ns hold at fast, widest port register pair 0.277 ns).

2 ECO 1
=======

The stage at THREADS=8 gives the same final DEF as the two runs of
run eco1-1 at THREADS=4, so the ECO's figures are those of run eco1-1:

.. code-block:: text

   787e73270e0f12124383f7ef713411e3  build/vsa_top_eco1/8_eco.def
   nets to route: 37
   route markers: 0 on routed nets, 0 between held nets only

The level signs off in the run, and again under the release bars in
its own folder, with the record row of run eco1-1 (the lock is not
applicable in the clone):

.. code-block:: text

   SIGNOFF PASS vsa_top_eco1: 31 passed; not applicable: lock, rebuilt, faults
   signoff run signoff/vsa_top_eco1.toml --release --out build/release/vsa_top_eco1
   SIGNOFF PASS vsa_top_eco1: 31 passed; not applicable: lock, rebuilt, faults
   own checks: 9 passed

Its figures equal run eco1-1's: cells added 19, removed 0, resized 0,
moved 0, nets rerouted 37, setup +0.406 ns at slow, hold +0.0096 ns at
fast, 113.49 mW. The nine own checks on the ECO's database, with the
sign-off's extraction, give flat timing func +0.373 ns of setup at slow
and +0.010 ns of hold at fast, the widest port register pair at 0.277 ns
(u_part1, st_ready), clock-path slew of 0.187 ns at slow on 5,402 pins,
the ring SRAMs 0.415 to 0.421 ns ahead, chain 9 at 1,122 flops, and a
passing floorplan check on the final database. The strict antenna check on the
ECO's GDS passes, and ``make signoff`` ended with exit 0 after 205
minutes:

.. code-block:: text

   PASS  antenna strict: 10 gate shapes over 200, 0 over 220
   real	205m5.102s
   EXIT 0

``make handoff`` then wrote 44 files, the top's from the ECO's database,
and its view check passed.

A clean, untouched ``make signoff THREADS=8`` at commit 537f852, made as
a new user would make it on another machine of the same kind (a fresh
clone, an empty build folder and no stage started by hand), gave the
same release in 239 minutes and exited 0:

.. code-block:: text

   83b74f99...  partition final DEF, as part-route-6
   254cf2d4...  release 1.3's top final DEF
   787e7327...  ECO 1 final DEF, as above
   SIGNOFF PASS vsa_part: 30 passed (the lock included)
   SIGNOFF PASS vsa_top: 31 passed (the lock included)
   SIGNOFF PASS vsa_top_eco1: 32 passed (the lock included)
   own checks: 9 passed on each top
   PASS  antenna strict: 10 gate shapes over 200, 0 over 220
   ECO 1 setup +0.406 ns at slow, hold +0.0096 ns at fast, 113.49 mW

3 What was not run
==================

The bad-input runs of the new checks (the floorplan check's faults on a
routed database and the strict antenna check on release 1.3's GDS) were
made in run eco1-1, not in this run.
