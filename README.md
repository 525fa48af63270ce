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

![Top floorplan](runs/vsa_top_floorplan.png)

The picture is the top's floorplan after its power grid (run
release-1, drawn from the grid stage's DEF by scripts/layout_png.py):
the four partitions as their abstracts in the L's west arm with the
spine between the two pairs, the southeast region below the notch with
the four ring SRAMs, and the TopMetal2 straps. runs/vsa_top_route.png
(top-route-3) and runs/vsa_part_route.png (part-route-4) show routed
layouts.

## Status

Release 1.0 is run release-1: one uninterrupted `make signoff
THREADS=8` at commit 4ed23c8 in a fresh clone whose build folder began
empty, then `signoff run --release` at each level
(runs/release-1.rst). The partition was rebuilt there from its release
(runs rebudget-1 and part-route-5, recorded in `signoff/vsa_part.release`
and checked by `make check-part-release`), with a final DEF equal to the
release's, and the top (run top-route-6) was built on it.

- The partition is **signed off: SIGNOFF PASS**, 29 checks passed,
  also under the release bars. Setup +0.857 ns at slow, hold +0.021 ns
  at fast.
- The top is **signed off: SIGNOFF PASS**, 30 checks passed, the
  partition's PASS among them. Setup +0.605 ns at slow, hold +0.029 ns
  at fast.
- Flat timing across both levels on the sign-off's extracted parasitics
  passes in func and shift at slow and fast. Every partition pin has
  non-negative slack in all four placements, and all register-to-register
  port paths have their registers within 300 ps (port_clocks), the
  widest by 1 ps.
- The design is **not signed off as a whole**: two of the project's own
  checks fail on the frozen partition, the voxel banks' SRAM clock lead
  and the partition's utilization (53.56%). `make signoff` ends with an
  error for them. They are listed under Open items and in
  `signoff/pending`.

The flow times every corner as the sign-off does, with its capacitance
factors and the flow platform's standard-cell Liberty (flow/common.tcl).

The RTL is frozen at commit 803fee4, and the die outline with it:
3,336.00 x 3,199.14 um with a notch of 1,334.40 x 1,599.36 um, 8.54 mm2.

## Targets and results

The table gives each target of the specification against what was
measured in release 1.0 (run release-1, commit 4ed23c8) unless another
run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.5 ns | setup +0.857 ns at slow, hold +0.021 ns at fast; SIGNOFF PASS | release-1 (same build as part-route-5) |
| Core clock, top | 8.5 ns | setup +0.605 ns at slow, hold +0.029 ns at fast; SIGNOFF PASS | release-1 |
| Flat timing, both levels | met | func: setup +0.713 ns slow, hold +0.021 ns fast; shift: setup +5.612 ns, hold +0.021 ns | release-1 |
| Port slack, four placements | non-negative | 800 pins, 788 with paths, none negative | release-1 |
| Port budgets | one rebudget from a flat run | made once from flat-timing-2, second set in the specification (section 9) | rebudget-1 |
| Clock plan | port-path registers within 300 ps | 0 of 1,544 port paths over 300 ps at slow and fast, widest -0.299 ns; top register skew 0.534 ns | release-1, own checks |
| SRAM clock lead | 0.3 to 0.5 ns at slow | partition: frame store 0.417 and 0.487, banks 0.185 and 0.296; ring 0.302, 0.342, 0.422, 0.423 | own clock check, release-1 |
| Clock-pin slew | at most 150 ps at typical | partition 118.2 ps, top 67.0 ps | sign-off, release-1 |
| Frame rate | at most 2,600 cycles per frame | 2,568 | sign-off bench, release-1 |
| Partition size | 10,530 cells synthesized (specification section 1.3) | 10,530 synthesized, 14,850 placed | release-1, sign-off |
| Top size | 13,428 cells of its own | 13,428 synthesized, 19,330 placed | release-1, sign-off |
| SRAMs | 20 | 20 | netlists |
| Partition utilization | 53% (52.5 to 53.5%) | 53.56% | own check, release-1 |
| Channels between partitions | at most 40 um | 39.84 um | own check, release-1 |
| Routing, both levels | no violation | 0 router violations, DRC and LVS clean at both levels, 0 antenna nets | release-1 |
| Electrical | Liberty's and the SDC's limits | clean at both levels | sign-off, release-1 |
| IR drop | 1.0% (partition), 2.0% (top) of the 3% | 0.041%, 0.062% | sign-off, release-1 |
| Power | reported | partition 22.60 mW, top 115.5 mW | sign-off, release-1 |
| Bench | every run passes | all runs pass in both levels' sign-off runs | sign-off, release-1 |
| Mutants | 26 of 30 and 14 of 20 | partition 29 of 30 and 20 of 20; top 30 of 30 and 18 of 20 | sign-off, release-1 |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.5% and 99.0% | sign-off, release-1 |
| Slice drain | at most 2,097 cycles with vo_ready at 1 | 2,081 | sign-off bench, release-1 |
| Scan | every chain shifts | 2 partition and 12 top chains shift | own check, release-1 |
| TopMetal2 spacing | the specification's rule | pass | own check, release-1 |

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
    make signoff         # released partition (checked against signoff/vsa_part.release), its sign-off and views, the top to GDS, its sign-off and the own checks
    make check-part-release   # the partition's build inputs against the release's digest
    make handoff         # the views that chip integration receives, into build/handoff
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

- SRAM clock leads in the partition: bank A and B lead their registers
  by 0.185 and 0.296 ns at slow, against 0.3 to 0.5 ns. Bank A's best
  tree net within reach gave 0.298 ns already at the tree stage. The
  partition is frozen at its release.
- Partition utilization 53.56% against 52.5 to 53.5%, after three cuts
  (runs/part-route-5.rst).
- Mutants: one partition mutant and two top control mutants survive
  (runs/part-ports-bench.rst).

Weaknesses found and not mended:

- port_clocks passes with 1 ps to spare on u_part1's bc_data[46]. The
  trunk taps come out about 0.08 ns earlier on the extraction than on
  the tree stage's estimate (runs/top-route-6.rst).
- The partition's power and IR checks take the activity of the last
  partition copy that the bench elaborates. The stand-alone partition
  of the partition-port run is declared ahead of the top for that
  reason (tb/vsa_tb.sv).
- The partition's tree stage and flow/repair.tcl hold two copies of
  the far-sink buffering, since the partition's scripts are frozen with
  its release. The other repeats are listed with their reasons in
  runs/duplicates-1.rst.
- The strict antenna deck (diodes joined only through a higher metal
  not counted) flagged eight gates of run top-route-5's GDS at ratios
  of 200.31 to 200.35 against 200, which the sign-off's own check
  passes (runs/top-route-4.rst). It was not run on release 1.0.
