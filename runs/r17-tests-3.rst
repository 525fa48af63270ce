.. ----------------------------------------------------------------------
.. r17-tests-3.rst: an encoder case for the product row of width bit 4
.. ----------------------------------------------------------------------

=========================================
Encoder case for the reload's bit-4 row
=========================================

The mutant check of a sign-off run of vsa_top_r17 on a trial database
(run record top-route-11) passed its bars but left one mutant of all
logic alive:

.. code-block:: text

   survivor 20 (all): vsa_encoder.sv:173: u_encoder.width_copy[4] stuck at 0
   as the condition of 'width_copy[i] ? (bin_row << i) : 32'd0', in the
   logic of u_encoder.rows

No width that the encoder cases wrote had bit 4 set where the bin was
not 0 or -1: 65,535 was written at bin -1, where the missing row moves
``lo`` by 16 and no bin. eco/r17_test.patch now adds, after the 4 to 2
and 2 to 4 traces at position 120, a write of BIN_WIDTH = 20 (bits 2 and
4) read back to back from the write, BIN's walk from 30 down to 6, and
a write of 4 back. model/gen_cases.py regenerated the cases; only
tests/cases/encoder.cmd.hex changed.

Run r17-tests-3 ran ``tests/run_bench.sh`` with RUNS=encoder (Verilator)
on the patched copy of the sources, and on the same copy with line 173
of rtl/vsa_encoder.sv changed by hand to hold row 4's condition at 0:

.. code-block:: text

   release 1.7's RTL       encoder  PASS  18.2 s
   row 4 held at 0         encoder  FAIL  18.6 s, the first bench error:
     BIN after E6 of a write of 00000014 to 00000008: expected 29, seen 30

The sign-off's own mutant check was not run again on the new case.
