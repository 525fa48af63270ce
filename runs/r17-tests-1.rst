.. ----------------------------------------------------------------------
.. r17-tests-1.rst: release 1.7's tests on release 1.6's and 1.7's RTL
.. ----------------------------------------------------------------------

=========================================
Release 1.7's tests against both releases
=========================================

Run r17-tests-1 runs the three bench runs that hold release 1.7's new
cases (encoder, geom_write and stalls) with ``tests/run_bench.sh``
(Verilator, four threads) on two copies of the sources at commit
2388cfd: release 1.3's sources with the patches eco/eco1_*, eco/eco2_*
and eco/r17_test.patch (release 1.6's RTL with release 1.7's tests),
and the same with eco/r17_rtl.patch as well (release 1.7).

.. code-block:: text

   release 1.6's RTL
   encoder      FAIL   19.7 s   21 bench errors, the first:
     BIN after E6 of a write of 00000002 to 00000008: expected 31, seen 30
   geom_write   FAIL    3.1 s   2 bench errors, the first:
     read of 00000004 right after writing 00000001 to 00000000: expected 00000000, seen 00000001
   stalls       FAIL    5.8 s   1 bench error:
     fl_ready held at 0 for 20000 fl_clk edges with a word offered
   0 passed, 3 failed

   release 1.7's RTL
   encoder      PASS   20.5 s
   geom_write   PASS    2.2 s
   stalls       PASS    6.4 s
   3 passed, 0 failed

The fourth fault, the link reset race, has its own test on the intake
alone: ``make check-intake-reset`` and ``make check-intake-reset-bad``,
which runs it on release 1.6's intake. Neither was run in this run; the
sign-off recipe of the level ``vsa_top_r17`` runs both.
