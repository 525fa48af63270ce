.. ----------------------------------------------------------------------
.. release-7.rst: release 1.5 from a clean checkout
.. ----------------------------------------------------------------------

=======================
Release 1.5 (release-7)
=======================

Run release-7 is release 1.5: one untouched ``make signoff THREADS=8``
at commit 4006b49 in a fresh clone with an empty build folder, started
at 13:20 (no pull and no stage started by hand during it), then
``signoff run --release`` at each level in a folder of its own and
``make handoff`` from the spare database. The clone has no lock folder
beside it, so the lock check is not applicable there.

1 Build
=======

The run rebuilt every level in order, each stage checking the DEF that
it starts from, and gave the same final DEFs as the released builds and
as run spares-1:

.. code-block:: text

   83b74f99...  partition final DEF, as part-route-6
   254cf2d4...  release 1.3's top final DEF
   787e7327...  ECO 1 final DEF, as release-6
   ba946a31...  spare final DEF, as spares-1

The spare stage routed its tie nets in the same seven rounds as run
spares-1, with the same markers:

.. code-block:: text

   round c: route markers: 0 on routed nets, 0 between held nets only, 1 against the cover net
   round d: route markers: 0 on routed nets, 0 between held nets only, 1 against the cover net

2 Sign-off
==========

The levels' sign-offs and own checks ran beside the later stages, as
``make signoff`` starts them (logs in build/signoff/logs):

.. code-block:: text

   SIGNOFF PASS vsa_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS vsa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS vsa_top_eco1: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS vsa_top_spare: 31 passed; not applicable: lock, rebuilt, faults

The spare level's record, written from run spares-1, held within its 2%
on this build. The runs under the release bars, each in its own folder under
build/release, were started once their level's sign-off in
``make signoff`` had passed, beside the later stages:

.. code-block:: text

   SIGNOFF PASS vsa_part: 29 passed (--release)
   SIGNOFF PASS vsa_top: 30 passed (--release)
   SIGNOFF PASS vsa_top_eco1: 31 passed (--release)
   SIGNOFF PASS vsa_top_spare: 31 passed (--release)

A ``--record`` run of the spare level on this build, in a folder of its
own, wrote the same figures as run spares-1, so runs/signoff.csv did not
change.

3 Own checks and end
====================

Every own check passed on both ECO databases with the sign-off's
extraction, nine on each top, and on the spare database also the strict
antenna deck and the spare check:

.. code-block:: text

   own checks: 9 passed
   PASS  antenna strict: 10 gate shapes over 200, 0 over 220
   ok    pins      2600 signal pins of 777 spares and 232 tie cells clear of other nets' Metal1 and Metal2
   spares: PASS
   signoff: vsa_part, vsa_top, vsa_top_eco1 and vsa_top_spare passed with their own checks
   make signoff exit 0 after 206 min

``make handoff`` then wrote 44 files, the top's from the spare database
(its GDS equal to the spare stage's), and its view check passed.

4 What was not run
==================

The bad-input runs of the spare check were made in run spares-1, not in
this run. The runs under the release bars were started by hand beside
``make signoff`` once their level's sign-off in it had passed, in their
own folders, and no stage was started by hand.
