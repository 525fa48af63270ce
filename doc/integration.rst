.. ----------------------------------------------------------------------
.. integration.rst: notes for placing vsa_top on a die
.. ----------------------------------------------------------------------

=====================================
Dhulikhel-VSA integration notes
=====================================

1 Design
========

``vsa_top`` is the volume scan assembler, an L-shaped block of
3,336.00 x 3,199.14 um (8.54 mm2) in IHP SG13G2 that runs at 117.6 MHz. It
contains four placements of the hardened partition ``vsa_part`` and 20
SRAMs. Its ports, registers and data formats are defined in the
Dhulikhel-VSA interface definition, and its floorplan, clocks and
budgets in the Dhulikhel-VSA specification.

The RTL is frozen at commit 803fee4, and the outline with it: the
outline, notch and pin edges below change only with a reason from a
report, a review or a failing test.

2 Hand-off
==========

The views below are handed over. Each is built by ``make`` from the
repository, and none is kept in it.

=============================  ==========================================
View                           Contents
=============================  ==========================================
Partition GDS and LEF          ``vsa_part``, one abstract for all four
                               placements
Partition Liberty              one view per corner (slow, typical, fast),
                               each written in a session of its own
Partition SDC                  one per mode (func, shift), the frozen
                               budgets
Top GDS, LEF and netlist       ``vsa_top`` with the partitions placed
Top SDC and SPEF               one SDC per mode, SPEF per corner
Budget record                  first and rebudgeted port budgets, with
                               each instance's port slack
Flat timing reports            both levels, both modes, slow and fast
=============================  ==========================================

3 Placement
===========

The beamformer occupies the northeast notch of 1,334.40 x 1,599.36 um, and
nothing of the assembler lies in it. The pins are on the edges below.

=================================================  =================================
Ports                                              Edge
=================================================  =================================
fl_clk, fl_rst_n, fl_valid, fl_ready, fl_data,     notch floor, facing the
fl_last                                            beamformer
AHB-Lite (``h*``), vo_valid, vo_ready, vo_data,    west
vo_last
clk, rst_n, scan_en, test_mode, scan_in, scan_out  west
enc_a, enc_b                                       south
=================================================  =================================

The link input budget of 5.0 ns of 12.5 ns assumes that the beamformer
is adjacent. The AHB-Lite budgets (input 4.7 ns, output 4.3 ns) allow
for a bus that crosses the die, and the volume output has 3.8 ns both
ways.

4 Clocks and modes
==================

clk (8.5 ns) also clocks the AHB-Lite slave. fl_clk (12.5 ns) comes
from the beamformer and is asynchronous to clk. In the shift mode both
run at 25 MHz with scan_en and test_mode at 1. In functional operation
both inputs must be held at 0.

5 Resets
========

rst_n (clk domain) and fl_rst_n (fl_clk domain) are active low, and
each may be asserted alone. Each must stay asserted for at least 200 ns
with both clocks running. The effect of each is given in the interface
definition (section 5). After rst_n, a slice that was leaving on vo\_
is cut short without vo_last, and the next header carries sequence
number 0.

6 Power
=======

The top's TopMetal2 straps cover the whole die and are fed from bumps
on a 200 um square grid for each rail. The static IR-drop limit of 3%
per rail is shared out as 1.0% inside each partition and 2.0% in the
top, measured from those bumps, so the package and bump drop must be
held outside it. TopMetal2 lines wider than 5 um keep 5 um apart where
they run side by side for over 50 um (TM2.bR), and any strap that the
integration adds next to them must keep the same rule.

7 Scan
======

There are 12 chains. Chains 0 to 7 are the partition chains, 8 to 10
the top's clk registers and 11 its fl_clk registers. A partition
chain has no top register on it and no lockup latch. An integration
that joins a partition chain to a register on another tree must add a
lockup latch there. The chains are shifted at 25 MHz with a
budget of 10 ns of the 40 ns period on every scan port.

8 Conditions at the ports
=========================

The integration must hold these conditions:

- After power-up and after either reset, the beamformer sends a word
  with fl_last = 1 (or a whole frame, which is then discarded) before
  the first frame that is to be kept.
- During the power-up reset, hready is 1 in at least one clk cycle while
  the AHB-Lite master is idle, as the AHB-Lite multiplexor provides while
  it is itself in reset.
- enc_a and enc_b are each stable for at least 4 clk cycles between
  changes.
- To drain a run of one-frame slices without stalling the sweep, the
  DMA holds vo_ready at 1 in at least 81% of the cycles.
- scan_en and test_mode are 0 in functional operation.
