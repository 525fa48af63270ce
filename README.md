<!-- ---------------------------------------------------------------------
  README.md: what the design is, how to build it, where it stands
---------------------------------------------------------------------- -->

# Dhulikhel-VSA volume scan assembler

Dhulikhel-VSA is the volume scan assembler of a phased-array
weld-inspection ASIC in IHP SG13G2 at 117.6 MHz. It takes beamformed
sectorial frames (32 focal laws by 128 samples) on an 80 MHz link, tags
each with the weld encoder's position, and folds it into a 64 x 128
voxel slice of the part volume by peak-hold of amplitude and time of
flight. Finished slices go to a DMA engine, and a host configures the
assembler over AHB-Lite. The top (`vsa_top`) holds the intake, encoder
decoder, four-slot frame ring, broadcast, drain and AHB slave, and places
four copies of one hardened partition (`vsa_part`), each owning 16
columns. There are 20 SRAMs.

![Routed top](runs/vsa_top_route.png)

The picture is the routed and filled top (run top-route-3, drawn from
its DEF with the partitions as their abstracts by scripts/layout_png.py):
the four partitions in the L's west arm with the spine between the two
pairs, and the southeast region below the notch with the four ring
SRAMs. runs/vsa_part_route.png shows the partition (run part-route-4).

Both levels were built by `make signoff-build` from a clean checkout to
GDS (runs/clean-build-1.rst), and each was signed off whole.

- The partition (run part-route-4) is **signed off: SIGNOFF PASS**, 28
  checks passed, setup +0.175 ns at slow and hold +0.015 ns at fast.
- The top (run top-route-3) is **not signed off: SIGNOFF OPEN**, 29
  checks pass, among them DRC, LVS, slack (setup +0.423 ns, hold +0.043
  ns), antenna, IR drop, power, clocks, crossings and levels (the
  partition's PASS). Open: slew over the limit on 4 pins at slow (worst
  2.731 ns against 2.507), listed in `signoff/pending`.
- Flat timing across both levels on the sign-off's extracted parasitics
  passes in both modes at slow and fast (func setup +0.717 ns, hold
  +0.015 ns; run flat-timing-2). Port slack is positive on every
  partition pin in all four placements, but at slow 189 of 1,544
  register-to-register port paths have their registers more than the
  planned 300 ps apart.

The flow times every corner as the sign-off does: the slow corner's
extraction and estimates take 1.12 times the nominal capacitance and
the fast corner's 0.88 times, with the flow platform's standard-cell
Liberty (flow/common.tcl). Before that change the flow's final report
of run top-route-2 read +0.064 ns of setup where the sign-off read
-0.498 ns.

The RTL is frozen at commit 803fee4, whose one RTL change came from
the first full pass (the AHB slave forwards a completing write into a
read from its local write data; same values, bench 12 of 12), and the
die outline with it: 3,336.00 x 3,199.14 um with a notch of 1,334.40 x
1,599.36 um, 8.54 mm2.

## Targets and results

The table gives each target of the specification against what has been
measured, with the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.5 ns | setup +0.175 ns at slow, hold +0.015 ns at fast; SIGNOFF PASS | part-route-4, sign-off |
| Core clock, top | 8.5 ns | setup +0.423 ns at slow, hold +0.043 ns at fast | top-route-3, sign-off |
| Flat timing, both levels | met | func: setup +0.717 ns slow, hold +0.015 ns fast; shift: setup +5.448 ns, hold +0.015 ns | flat-timing-2 |
| Port slack, four placements | met | 800 pins, 788 with paths, none negative | flat-timing-2 |
| Clock plan | partition and top registers within 300 ps | 189 of 1,544 port paths over 300 ps at slow (at most 0.566 ns); partitions 0.46 to 0.60 ns before the top's mean; top register skew 0.634 ns | own clock-tree check, flat-timing-2 |
| SRAM clock lead | 0.3 to 0.5 ns at slow | partition: frame store 0.322 and 0.472, banks 0.284; ring 0.363, 0.228, 0.098, -0.140 | own clock-tree check, clean-build-1 |
| Frame rate | at most 2,600 cycles per frame | 2,568 | sign-off bench, part-route-4 |
| Partition size | about 14,000 cells (27 to 51 nodes) | 10,530 synthesized, 16,216 placed | part-route-4, sign-off |
| Top size | about 11,000 cells of its own | 13,428 synthesized, 19,832 placed | top-route-3, sign-off |
| SRAMs | 20 | 20 | netlists |
| Partition utilization | 53% | 55.0% | own check, part-route-4 |
| Channels between partitions | at most 40 um | 39.84 um | own check, top-route-3 |
| Routing, both levels | no violation | 0 router violations, DRC clean at both levels, 0 antenna nets | part-route-4, top-route-3 |
| Electrical | Liberty's and the SDC's limits | partition clean; top: 4 pins over the slew limit at slow | sign-off |
| IR drop | 1.0% (partition), 2.0% (top) of the 3% | 0.045%, 0.072% | sign-off |
| Bench | every run passes | all runs pass in both levels' sign-off runs | sign-off, part-route-4 and top-route-3 |
| Mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 18 of 20; top 100% and 90% | sign-off |
| Coverage | 90% lines and branches | 98.8% lines, 98.2% branches (top's run) | sign-off, top-route-3 |
| Slice drain | at most 2,097 cycles with vo_ready at 1 | 2,081 | sign-off bench |
| Scan | every chain shifts | 2 partition and 12 top chains shift | own check, clean-build-1 |

## Building

The tools on the machine are used as installed: Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the
machine's `signoff` command, which is the project's sign-off. The kit is
IHP SG13G2 in `$PDK_ROOT`.

    make ci              # the test command: bench, mutants and coverage, partition flow through placement, early sign-off
    make place-part      # partition: synthesis, floorplan, power grid, scan, placement
    make views-part      # partition LEF and one Liberty view per corner
    make final-part      # partition: clock tree, routing, final database and GDS
    make place-top       # top, with the partition's views
    make final-top gds-top   # top: clock tree, routing, final database and GDS
    make signoff         # both levels to GDS, both sign-off runs and the own checks
    make own-checks      # scan shift, utilization and channels, TM2, clock tree, flat timing, port slack
    tests/run_bench.sh   # every bench run in Verilator, outside sign-off
    scripts/sim_reset_4state.sh   # four-state reset simulation in Icarus

Results go to `build/`. A stage runs again only when the content of one
of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | self-checking top-level testbench and the SRAM models it injects upsets through |
| model/ | reference model and the generator of tests/cases/ |
| tests/ | generated vectors, the bench script and the four-state reset bench |
| constraints/ | one SDC per level and mode (func, shift) |
| flow/ | synthesis and OpenROAD scripts, one per stage, and the make fragments |
| scripts/ | the project's own checks (floorplan and scan targets, four-state reset) |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface definition, review table, integration notes |
| runs/ | run table, run records and the layout picture |

## Open items

What is not met stands in `signoff/pending` with its figure:

- Top: slew over the limit on 4 pins at slow (u_encoder/_2773_/Y 2.727
  ns, against 2.507). The final stage repairs on the route stage's
  wires, and its incremental route overflowed, so the signal nets were
  routed again after the repair with nothing to repair their slew.
- Clock plan: at slow 189 of 1,544 register-to-register port paths have
  their registers more than 300 ps apart; the partitions' registers
  arrive 0.46 to 0.60 ns before the top's mean; three of the four ring
  SRAMs and the partition's bank A and B SRAMs lead their registers by
  less than 0.3 ns.
- Partition utilization 55.0% against 53%.
- The single rebudget of the port budgets, from the flat run's port
  slack, is not made yet.
- Two control mutants survive (request_new and implicit_close in
  vsa_pctl cannot be reached from the top's ports).

Weaknesses found and not yet mended:

- read_corner_spef (flow/common.tcl) writes its corner copies beside
  the SPEF it reads, so two sessions that read the same SPEF at once
  overwrite each other's copies (seen once in a short test session).
  The flow's stages never do so.
- flow/part/route.tcl and flow/part/final.tcl keep their own copies of
  the antenna and net-signature procedures that flow/antenna.tcl holds
  for the top.
- The top's final stage removes no rebuffer chains, since remove_buffers
  inside an incremental route crashed the router in a trial.
