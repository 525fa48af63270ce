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

3 State when this record was first written
==========================================

At 16:35 the spare level's own checks were running in ``make
signoff`` (the four-state reset simulation on the netlists, then the
strict antenna deck and the spare check), and the spare level's run
under the release bars and its ``--record`` run were running in their
own folders. The next section gives their results.
