.. ----------------------------------------------------------------------
.. release-8.rst: release 1.6 from a clean checkout
.. ----------------------------------------------------------------------

=======================
Release 1.6 (release-8)
=======================

Run release-8 is release 1.6: one untouched ``make signoff THREADS=8``
at commit 60fce64 in a fresh clone with an empty build folder, started
at 19:26 (no pull and no stage started by hand during it), then
``signoff run --release`` at each level in a folder of its own and
``make handoff`` from the ECO 2 database. The clone has no lock folder
beside it, so the lock check is not applicable there.

1 Build
=======

The run rebuilt every level in order, each stage checking the DEF that
it starts from, and gave the same final DEFs as the released builds and
as the development runs:

.. code-block:: text

   83b74f99...  partition final DEF, as part-route-6
   254cf2d4...  release 1.3's top final DEF
   787e7327...  ECO 1 final DEF, as release-6 and release-7
   ba946a31...  spare final DEF, as spares-1 and release-7
   e2f52756...  ECO 2 final DEF, as eco2-2

ECO 2's stage ran at eight threads here and at four in run eco2-2, and
both gave the same DEF byte for byte. It made the same six tries:

.. code-block:: text

   try 1, pin covered: spare_c02_a21o_1_a/A1 spare_c02_tie_d   (and six more)
   try 2, pin covered: spare_c07_buf_8_a/A spare_c07_tie_c
   route markers: 8 on routed nets, 42 at joins, 0 between held nets only, 0 against the cover net
   route markers: 2 on routed nets, 43 at joins, 0 between held nets only, 0 against the cover net
   route markers: 1 on routed nets, 46 at joins, 0 between held nets only, 0 against the cover net
   route markers: 0 on routed nets, 44 at joins, 0 between held nets only, 0 against the cover net

2 Sign-off
==========

The levels' sign-offs and own checks ran beside the later stages, as
``make signoff`` starts them (logs in build/signoff/logs):

.. code-block:: text

   SIGNOFF PASS vsa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS vsa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS vsa_top_eco1: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS vsa_top_spare: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS vsa_top_eco2: 31 passed; not applicable: lock, rebuilt, faults

ECO 2's record, written from run eco2-2, held on this build (record: 19
of 19 items passed). The runs under the release bars, each in its own
folder under build/release, were started by a watcher script once the
level's sign-off in ``make signoff`` had passed, beside the later
stages, at four cores each:

.. code-block:: text

   20:11:15 vsa_part: SIGNOFF PASS vsa_part: 29 passed
   21:18:46 vsa_top: SIGNOFF PASS vsa_top: 30 passed
   21:32:21 vsa_top_eco1: SIGNOFF PASS vsa_top_eco1: 31 passed
   21:56:58 vsa_top_spare: SIGNOFF PASS vsa_top_spare: 31 passed
   22:26:36 vsa_top_eco2: SIGNOFF PASS vsa_top_eco2: 31 passed

A ``--record`` run of the ECO 2 level on this build, in a folder of its
own, gave SIGNOFF PASS (30 passed) and wrote the same figures as run
eco2-2, so runs/signoff.csv did not change.

3 Own checks and end
====================

Every own check passed on each top database with its sign-off's
extraction, nine on each. On the spare database the strict antenna deck
and the spare check passed. On the ECO 2 database the strict antenna
deck, the spare check with the 23 used spares counted out and the GDS
comparison passed, and the bad inputs of the last two failed as
required:

.. code-block:: text

   own checks: 9 passed
   PASS  antenna strict: 10 gate shapes over 200, 0 over 220
   ok    used      23 spares used, each on nets of the design
   skip  cover     not judged with spares used: 7921 of 17984 logic cells beyond 200 um of one of 26 complete clusters of free spares, worst 1040.4 um
   ok    pins      2536 signal pins of 754 spares and 232 tie cells clear of other nets' Metal1 and Metal2
   spares: PASS
   FAIL  used      1 of 24 listed spares not in use          (bad input: a free spare listed)
   FAIL  ties      62 faults, ...                            (bad input: no list)
   note  masks that differ: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   gds xor: PASS
   gds xor: FAIL                                             (bad input: release 1.4 against release 1.5)
   signoff: vsa_part, vsa_top, vsa_top_eco1, vsa_top_spare and vsa_top_eco2 passed with their own checks
   make signoff exit 0 after 186 min

``make handoff`` then wrote 45 files, the top's from the ECO 2 database
(its GDS equal to the stage's, MD5 9a42c4e7) with the mask comparison
as ``vsa_top/vsa_top_masks.txt``, and its view check passed.

4 What was not run
==================

The runs under the release bars and the record run were started by hand
or by the watcher script beside ``make signoff``, in their own folders,
and no stage was started by hand. The bad inputs of the spare check
before a metal change (``make check-spares-bad``) were run in run
spares-1, not in this run.
