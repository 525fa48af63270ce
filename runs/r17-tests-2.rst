.. ----------------------------------------------------------------------
.. r17-tests-2.rst: the link reset test on release 1.7's and 1.6's intake
.. ----------------------------------------------------------------------

==========================================
Link reset test on both releases' intake
==========================================

Run r17-tests-2 runs ``make check-intake-reset check-intake-reset-bad``
at commit 70cc65c (tests/run_intake_reset.sh on the patched copy of the
sources). Each run drives 32 trials: an fl_rst_n assertion just ahead of
an fl_clk write edge, at four FIFO words (7, 0, 3 and 15) and eight clk
phases (0.10 to 7.60 ns), and counts the write pointer's D bits that
move inside the window.

.. code-block:: text

   release 1.7's intake (make check-intake-reset)
   32 trials, 33 frames committed, 0 errors
   INTAKE RESET PASS            every trial: 0 D bits moved in the window

   release 1.6's intake (make check-intake-reset-bad, must fail)
   32 trials, 33 frames committed, 8 errors
   INTAKE RESET FAIL            4 to 6 D bits moved in the window in
                                every trial; link_error set in the 8
                                trials at word 7, the first:
   ERROR at 6996.800 ns, word 7, phase 0: link_error is 1
   ok    release 1.6's intake fails the link reset test

The read side's race under rst_n is not emulated by this test (review
row DR-36).
