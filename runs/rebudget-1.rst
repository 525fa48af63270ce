.. ----------------------------------------------------------------------
.. rebudget-1.rst: the single move of the partition's port budgets
.. ----------------------------------------------------------------------

=====================
Rebudget (rebudget-1)
=====================

The partition's port budgets were moved once, per port group, from the
flat run flat-timing-2. That run read the sign-off's extracted
parasitics of both levels for the clean checkout's builds part-route-4
and top-route-3, which are the databases that the closure continues
from. Run flat-timing-1 read the databases of an earlier flow (before
the corner capacitance factors and the platform's Liberty), so its
slack no longer describes either level. Both runs stay in the budget
record of the specification (section 9.1) as the first set's figures.

1 Method
========

``scripts/rebudget.tcl`` (OpenSTA, func mode, slow corner) times the
partition alone on its sign-off SPEF (slow_1p08V_125C) under the first
budgets, and takes each port's worst setup slack through it. A budget
splits one path between the levels, so a port's top slack under the
budget is its flat slack less its partition slack. For each group the
worst partition slack and the worst top slack over the four placements
give the move, half their difference, and the new maximum is rounded
down to 0.05 ns. The minimum (-0.35 ns) and the shift mode's budgets
(10.0 ns of the 40 ns cycle) are not moved.

The command, on the build folder of flat-timing-2 (the clean checkout's
build at commit ``fa5bc5f``)::

    OUT=... PART_NETLIST=build/checks/timing/netlists/vsa_part.v \
    PART_SPEF=build/signoff/vsa_part/parasitics/slow_1p08V_125C.spef \
    PART_SDC=constraints/vsa_part.func.sdc \
    FLAT_PORTS=build/checks/timing/ports_func_slow/port_slack.tsv \
    BUDGET_MAX=4.0 sta -no_init -no_splash -exit scripts/rebudget.tcl

Its table is below, in ns (worst partition slack, worst top slack with
the instance and port that set it, that port's flat slack, and the port
that sets the partition's worst).

.. code-block:: text

   group         dir    ports   part_ns    top_ns worst_top_pin              flat_ns worst_part_pin       new_max
   broadcast_in  input     77    +1.307    +2.109 u_part1/ctl_frame           +3.487 ctl_close               3.55
   status_out    output     4    +2.235    +3.454 u_part0/st_perr             +5.689 st_perr                 3.35
   drain_in      input      2    +1.666    +2.177 u_part1/dr_req              +4.006 dr_credit               3.70
   drain_out     output    66    +1.867    +0.085 u_part0/dr_valid            +2.332 dr_data[19]             4.85
   register_in   input     26    +1.771    +2.437 u_part1/cfg_wdata[10]       +4.387 cfg_wdata[9]            3.65
   register_out  output    17    +2.223    +1.717 u_part1/cfg_rvalid          +4.045 cfg_rdata[10]           4.25
   reset_in      input      1    +0.175    +1.972 u_part2/rst_n               +2.147 rst_n                   3.10
   scan_in       input      2    +1.435    +0.581 u_part3/scan_in[1]          +2.016 scan_in[1]              4.40
   scan_out      output     2    +2.593    +0.867 u_part3/scan_out[0]         +3.460 scan_out[0]             4.85

The scan enable and test mode inputs are held by case analysis in
func mode and have no timed path, so the scan-in group's figure comes
from the two scan inputs alone.

2 Budgets
=========

The second set, as it stands in the partition's functional constraints
and its sign-off configuration, is below (maximum in ns of the 8.5 ns
cycle outside the partition).

=============================  =========  =========  ==========
Group                          First set  Second     Move
=============================  =========  =========  ==========
Broadcast and frame control    4.00       3.55       -0.45
Sweep status (out)             4.00       3.35       -0.65
Drain request and credit       4.00       3.70       -0.30
Drain data (out)               4.00       4.85       +0.85
Register bus (in)              4.00       3.65       -0.35
Register bus (out)             4.00       4.25       +0.25
Reset                          4.00       3.10       -0.90
Scan in (func)                 4.00       4.40       +0.40
Scan out (func)                4.00       4.85       +0.85
=============================  =========  =========  ==========

The drain's data path across the top is the longest (0.085 ns of top
slack on u_part0/dr_valid), so the drain outputs give the top 0.85 ns
more. The reset's recovery inside the partition had 0.175 ns, so the
reset gives the partition 0.90 ns more. Each instance's port slack
under the second set is in the budget record once the partition
released under it and the top built on it have been timed flat.

3 Not checked
=============

The partition slack per port is the worst path through the port, and
the flat slack the worst path through the same pin in one placement.
Where the two worst paths end on different registers, the top slack
derived here is pessimistic for that port. Hold budgets were not moved.
