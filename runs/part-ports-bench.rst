.. ----------------------------------------------------------------------
.. part-ports-bench.rst: the partition driven at its own ports
.. ----------------------------------------------------------------------

==========================================
Partition-port bench run (part_ports)
==========================================

1 Cause
=======

The partition is tested where it stands, as the four copies under the
top in the top-level testbench. The partition's sign-off checks of
commit 883f871 (bench, coverage and mutants) left four mutants alive,
three of them in the partition sequencer:

::

    note: survivor 7 (all): rtl/vsa_sram_256x64.sv:19: '~we' stuck at 1, in the logic of u_fstore.u_odd.rdata
    note: survivor 14 (all): rtl/vsa_pctl.sv:124: u_pctl.slice_open_q stuck at 1 in '~slice_open_q', in the logic of u_pctl.request_new
    note: survivor 91 (control): rtl/vsa_pctl.sv:125: 'ctl_frame_q & ctl_first_q' stuck at 0 in 'ctl_frame_q & ctl_first_q & slice_open_q', in the logic of u_pctl.implicit_close
    note: survivor 107 (control): rtl/vsa_pctl.sv:249: u_pctl.drain_start stuck at 1 as the condition of 'drain_request_q <= 1'b0;', in the logic of u_pctl.drain_request_q

The top never makes the orders that the three sequencer mutants change.
It closes a slice before every first frame, it sets ``ctl_first`` on the
first frame after a close or a reset, and it sends ``dr_req`` only when a
bank is closed and no drain is under way. The interface definition
(section 6.2) still gives the partition's outcome for each of these
orders. A ``ctl_first`` into an open slice closes that slice, a frame
without ``ctl_first`` while no slice is open opens one, and a ``dr_req``
that arrives before a bank is closed or during a drain is held one deep.
Coverage showed the same gap, because the close taken after a waiting
first frame (rtl/vsa_pctl.sv, lines 147 to 151) was never reached.

2 Fix
=====

The testbench module ``vsa_part_ports`` (tb/vsa_part_ports.sv) holds a
partition of its own, ``vsa_tb.u_part_ports.u_part``. It drives the
partition's ports within the rules of the interface definition (section
6) and checks every output. The sign-off replaces the module
``vsa_part`` by its mutated copy, so this instance carries each mutant
as the four under the top do. The bench already has the twelve runs that
the sign-off allows, so the sequence runs beside the ``ahb_reset`` run
when ``+part_ports`` is given, and that run ends when both have
finished. Without the plusarg the instance's clock is held low. No RTL
was changed.

The expected bank contents come from the reference model.
tests/part_ports_cases.py sweeps pool frames 0 to 7 with partition 0's
nodes of the random geometry table for each GEOM_NODES, and writes
tests/cases/part_ports_g27.hex, part_ports_g34.hex and part_ports_g51.hex,
which are committed with it. The bench applies the voxel update of the
specification (section 2.4) to these values in the order in which its own
stimulus opens and closes slices, and compares every drained word.

The sequence is given in the table below. Each frame's first word
follows ``st_ready`` of the frame before by one cycle, and ``ctl_first``
carries noise while ``ctl_frame`` is low.

.. list-table:: Sequence of the part_ports run
   :header-rows: 1

   * - Step
     - Stimulus
     - Outcome required
   * - 1
     - reset, node table read, GEOM_NODES found by a write and read-back
       of node 27 and 34, table written and read back
     - every node reads 0 after reset, then its written value
   * - 2
     - frame 0 with ``ctl_first`` = 0 after reset, frame 1 with 0
     - both frames form slice 0
   * - 3
     - frame 2 with ``ctl_first`` = 1 while slice 0 is open
     - slice 0 closes (``st_closed``) and drains on the ``dr_req`` made
       before any bank was closed, and frame 2 opens slice 1
   * - 4
     - ``ctl_close``, then a second ``ctl_close``
     - slice 1 closes, the second close is ignored
   * - 5
     - frame 3 with ``ctl_first`` = 0 after the close
     - frame 3 opens slice 2
   * - 6
     - frame 4 with ``ctl_first`` = 1 and ``ctl_close`` in the same cycle
     - slice 2 closes, frame 4 opens slice 3, which closes after it
   * - 7
     - credits held back so that slice 2 stops in its drain, frame 5 with
       ``ctl_first`` = 1, ``ctl_close`` 6 cycles later, credits again
       after 300 cycles
     - frame 5 waits until slice 2 has drained, and slice 4 closes after
       its sweep
   * - 8
     - frames 6 and 7 with ``ctl_first`` = 1 back to back, frame 8 with
       0, then ``ctl_close``
     - slices 5 and 6, with frames 7 and 8 in slice 6

Alongside the frames, register requests follow one another with gaps of
0 to 3 cycles. They are node reads, reads of 0x80 and 0x81, and writes
to both (0x80 stays 0 and 0x81 changes nothing). 300 credits are sent
before the first drain, then one every 9 cycles, and later up to the
limit of 1,023 outstanding. A new ``dr_req`` follows the start of the
previous drain.

The checks are listed below.

.. list-table:: Checks of the part_ports run
   :header-rows: 1

   * - Output
     - Check
   * - ``dr_data``, ``dr_last``
     - every word equals the model's, slices drain in the order of
       closing, ``dr_last`` only on word 511, no word without a closed
       slice or a ``dr_req``
   * - ``dr_valid``
     - word k comes at least 6 cycles after credit k, and exactly 6 when
       the drain was waiting for that credit
   * - ``st_ready``
     - one for each ``ctl_frame``
   * - ``st_closed``
     - one for each closed slice, each before the next ``ctl_frame``
   * - ``st_busy``
     - rises 2 cycles after ``ctl_frame`` or an accepted ``ctl_close``,
       falls only with ``st_closed`` or 5 cycles after ``st_ready``, and is
       low at the end
   * - ``st_perr``
     - never pulses, since no upset is injected
   * - ``cfg_rvalid``, ``cfg_rdata``
     - 3 cycles after each request, read data as written, 0 for a write,
       never without a request

3 Results
=========

The figures below are from these commands, before on a copy of commit
883f871 and after on the commit of this record. The top's figures
before are those of its last whole sign-off (run top-route-3).

::

    signoff run signoff/vsa_part.toml -j 4 --only design,bench,coverage,mutants --out OUT
    signoff run signoff/vsa_top.toml -j 4 --only lock,design,bench,mutants,coverage --out OUT
    signoff run signoff/vsa_part.toml -j 4 --only gatesim --out OUT

The partition run printed the lines below, and its mutants table names
the new run against each of the three sequencer mutants.

::

    PASS  bench        15 of 15 items passed, 54 s
            note: tested through a level above, as vsa_tb.dut.u_part0, vsa_tb.dut.u_part1, vsa_tb.dut.u_part2, vsa_tb.dut.u_part3, vsa_tb.u_part_ports.u_part
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 141 s
            note: survivor 7 (all): rtl/vsa_sram_256x64.sv:19: '~we' stuck at 1, in the logic of u_fstore.u_odd.rdata

    14,all,caught,"test=ahb_reset,part_ports","rtl/vsa_pctl.sv:124: u_pctl.slice_open_q stuck at 1 in '~slice_open_q', ..."
    91,control,caught,"test=ahb_reset,part_ports","rtl/vsa_pctl.sv:125: 'ctl_frame_q & ctl_first_q' stuck at 0 in ..."
    107,control,caught,"test=ahb_reset,part_ports","rtl/vsa_pctl.sv:249: u_pctl.drain_start stuck at 1 as the condition of ..."

The table compares the figures.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - partition mutants, all
     - 28 of 30
     - 29 of 30
   * - partition mutants, control
     - 18 of 20
     - 20 of 20
   * - partition line coverage
     - 98.0% (345 of 352)
     - 100% (352 of 352)
   * - partition branch coverage
     - 97.3% (110 of 113)
     - 100% (113 of 113)
   * - top mutants, all
     - 30 of 30
     - 30 of 30
   * - top mutants, control
     - 18 of 20
     - 18 of 20
   * - top line coverage
     - 98.8%
     - 99.5%
   * - top branch coverage
     - 98.2%
     - 99.0%

Every bench run passes in both sign-off runs, and the partition's
gatesim passes on both netlists (24 of 24). The sequence takes 25,600
partition cycles (218 us). With tests/run_bench.sh the ``ahb_reset`` run
took 1.0 s before and 1.1 s after.

4 Failure on bad input
======================

Each of the three sequencer mutants was written by hand into a scratch
copy of the RTL and run with ``RUNS=ahb_reset RTL=COPY
tests/run_bench.sh``. Each run failed, with the first error given
below.

.. list-table:: Hand-made mutants
   :header-rows: 1

   * - Change
     - First error
   * - ``~slice_open_q`` read as 0 in ``request_new``
     - ``st_perr without an upset`` during frame 0 (random SRAM start),
       and a wrong word of slice 2 from a zero start
   * - ``implicit_close`` held at 0
     - ``slice 0, drain word 0: expected 5c65d85fda58ba54, seen
       e2659c5f3359bf54``
   * - ``drain_request_q`` cleared whenever ``dr_req`` is low
     - ``watchdog after 60000 cycles: 4 frames sent, 3 st_ready, 0 of 2
       slices drained``

The bench's own constants were also changed one at a time (the
``st_busy`` rise and fall, the credit latency and the register latency),
and each change failed the run.

5 Open items
============

Survivor 7 is kept. With ``A_REN`` held high on the odd frame-store
SRAM, a write also returns the written word on ``A_DOUT``. The frame
store is never read while it is written, because the top broadcasts only
after ``st_ready``, and the stale output after a write is replaced by
the next read before it is used. No order that the interface allows
shows a difference at the ports.

The top's two control survivors remain (97, ``request_new`` of
``u_part0``, and 109, ``implicit_close`` of ``u_part1``). The top's
sign-off mutates its own flattened copy of the partitions, while the
partition in this run is compiled from the unmutated source, so this run
cannot reach them, and from the top's ports they show no difference.

The gate-level simulation of the top and the whole sign-off of either
level were not run.
