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
(release-3, the partitions as their abstracts) and runs/vsa_part_route.png
(part-route-6) show the routed layouts.

## Status

**The design is not signed off.** Release 1.2's top did not rebuild
from a clean checkout. `make signoff THREADS=8` at commit 13b11f7, whose
build inputs are those of 692f0e3, ran in a fresh clone with an empty
build folder on another machine of the same kind for 131 minutes and
exited 2. The partition repeated run release-3 exactly (SIGNOFF PASS,
setup +0.574 ns, hold +0.023 ns, partition inputs matching the
release's digest). The top did not:

| Figure | Rebuild of 13b11f7 | Release-3 |
|---|---|---|
| Sign-off | SIGNOFF FAIL, 29 passed, failed clocks and record | SIGNOFF PASS |
| port_skew, func, slow | 0.5665 ns (limit 0.5), 2 of 210 port registers over | pass |
| port_skew, func, typical | 0.518 ns | pass |
| Setup slack against the record | 0.167 ns, recorded 0.746 ns (within 0.17) | pass |
| Register arrival at slow | 3.059 to 4.426 ns, mean 3.520 ns | 2.511 to 3.413, mean 2.861 |
| Register skew | 1.368 ns | 0.902 ns |
| Ring SRAMs, slots 0 to 2 ahead | 0.557 to 0.562 ns (0.30 to 0.50 allowed) | 0.369 to 0.373 ns |
| Worst clock slew at slow | 1.048 ns at clk_trunk_6/A | 0.573 ns at clk_far_buffer_14/A |

Flat timing, port slack in the four placements, port_clocks, scan
shift, utilization, channels and TopMetal2 spacing passed in that
build. The top's build therefore depended on something other than its
committed inputs, and a release that does not rebuild from its commit
is not a release. The figures below are those of run release-3, which
stand only for that build. signoff/pending lists the miss.

Release 1.2 is run release-3 (runs/release-3.rst): `make signoff
THREADS=8` at commit 692f0e3 in a fresh clone whose build folder began
empty, which ran through in 113 minutes and exited 0. It rebuilt the
partition from its second release (run part-route-6, recorded in
`signoff/vsa_part.release` and checked by `make check-part-release`)
with a final DEF equal to that run's, built the top on it, signed off
both levels and ran the project's own checks. The commits after
692f0e3 change records, documents and a report script that make does
not run.

- The partition is **signed off: SIGNOFF PASS**, 29 checks passed,
  also under the release bars. Setup +0.574 ns at slow, hold +0.023 ns
  at fast.
- The top is **signed off: SIGNOFF PASS**, 30 checks passed (its record
  among them), also under the release bars. Setup +0.875 ns at slow,
  hold +0.011 ns at fast.
- Flat timing across both levels on the sign-off's extracted parasitics
  passes in func and shift at slow and fast (func setup +0.868 ns, hold
  +0.011 ns). Every partition pin has non-negative slack in all four
  placements, and port_clocks passes in all four runs: no
  register-to-register port path has its registers more than 300 ps
  apart (widest 0.267 ns at slow).
- The project's own checks all pass: scan shift, utilization (53.13%),
  channels, TopMetal2 spacing, both levels' clock trees (ring SRAMs
  0.369 to 0.373 ns ahead at slow), flat timing and port slack.

Release 1.1 (run release-2) had missed the top's clock plan: two ring
SRAMs' taps and the southeast tree's upper nets joined channels of the
SRAM column and were routed round its end. runs/top-route-8.rst gives
the cause and the change.

The flow times every corner as the sign-off does, with its capacitance
factors and the flow platform's standard-cell Liberty (flow/common.tcl).

The RTL is frozen at commit 803fee4, and the die outline with it:
3,336.00 x 3,199.14 um with a notch of 1,334.40 x 1,599.36 um, 8.54 mm2.

## Targets and results

The table gives each target of the specification against what was
measured in release 1.2 (run release-3, commit 692f0e3) unless another
run is named. The partition of release-3 is the build of run
part-route-6 (the same final DEF).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.5 ns | setup +0.574 ns at slow, hold +0.023 ns at fast; SIGNOFF PASS, also under the release bars | release-3 (same build as part-route-6) |
| Core clock, top | 8.5 ns | setup +0.875 ns at slow, hold +0.011 ns at fast; SIGNOFF PASS, also under the release bars | release-3 |
| Flat timing, both levels | met | func: setup +0.868 ns slow, hold +0.011 ns fast; shift: setup +5.817 ns, hold +0.011 ns | release-3 |
| Port slack, four placements | non-negative | 800 pins, 788 with paths, none negative (worst setup +1.795 ns, hold +0.511 ns) | release-3 |
| Port budgets | one rebudget from a flat run | made once from flat-timing-2, second set in the specification (section 9); the partition built twice under it (part-route-5, part-route-6) | rebudget-1 |
| Clock plan | port-path registers within 300 ps | 0 of 1,540 port paths over 300 ps (func) and 0 of 1,536 (shift), slow and fast; widest 0.267 ns (u_part3 st_ready, slow); top register skew 0.902 ns | release-3 |
| SRAM clock lead | 0.3 to 0.5 ns at slow | partition: frame store 0.417 and 0.364, banks 0.410 and 0.432; ring 0.373, 0.373, 0.369 and 0.369 | own clock check, release-3 |
| Clock-pin slew | at most 150 ps at typical | partition 117.9 ps, top 81.8 ps | sign-off, release-3 |
| Frame rate | at most 2,600 cycles per frame | 2,568 | sign-off bench, release-3 |
| Partition size | 10,530 cells synthesized (specification section 1.3) | 10,530 synthesized, 14,521 placed | release-3, sign-off |
| Top size | 13,428 cells of its own | 13,428 synthesized, 19,587 placed | release-3, sign-off and final netlist |
| SRAMs | 20 | 20 | netlists |
| Partition utilization | 53% (52.5 to 53.5%) | 53.13% | own check, release-3 |
| Channels between partitions | at most 40 um | 39.84 um | own check, release-3 |
| Routing, both levels | no violation | 0 router violations, DRC and LVS clean at both levels, 0 antenna nets | release-3 |
| Electrical | Liberty's and the SDC's limits | clean at both levels | sign-off, release-3 |
| IR drop | 1.0% (partition), 2.0% (top) of the 3% | 0.030%, 0.118% | sign-off, release-3 |
| Power | reported | partition 22.49 mW, top 115.4 mW | sign-off, release-3 |
| Bench | every run passes | all runs pass in both levels' sign-off runs | sign-off, release-3 |
| Mutants | 26 of 30 and 14 of 20 | partition 29 of 30 and 20 of 20; top 30 of 30 and 18 of 20 | sign-off, release-3 |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.5% and 99.0% | sign-off, release-3 |
| Slice drain | at most 2,097 cycles with vo_ready at 1 | 2,081 | sign-off bench, release-3 |
| Scan | every chain shifts | 2 partition and 12 top chains shift | own check, release-3 |
| TopMetal2 spacing | the specification's rule | pass | own check, release-3 |

## Building

The tools on the machine are used as installed: Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the
machine's `signoff` command, which is the project's sign-off. The kit is
IHP SG13G2 in `$PDK_ROOT`.

    make ci              # the test command: bench, mutants and coverage, partition flow through placement, early sign-off, the placed top's floorplan check and its clock-gate fault
    make place-part      # partition: synthesis, floorplan, power grid, scan, placement
    make views-part      # partition LEF and one Liberty view per corner
    make final-part      # partition: clock tree, routing, final database and GDS
    make place-top       # top, with the partition's views
    make final-top gds-top   # top: clock tree, routing, final database and GDS
    make signoff         # released partition (checked against signoff/vsa_part.release), its sign-off and views, the top to GDS, its sign-off and the own checks
    make check-part-release   # the partition's build inputs against the release's digest
    make handoff         # the views that chip integration receives, into build/handoff
    make own-checks      # scan shift, utilization and channels, TM2, clock tree, clock-path slew, flat timing, port slack
    make check-clock-slew-bad check-top-bad   # the clock-slew and clock-gate checks on a bad input, which must fail
    scripts/port_summary.py build/checks/timing   # each placement's worst port slack and register spread, for the run records
    scripts/power_groups.py build/signoff/vsa_top  # the top's sign-off power by group
    IN_DB=build/vsa_top/7_final.odb openroad -exit scripts/area_by_kind.tcl   # standard cells by the step that made them (STAGE_DBS names earlier databases)
    DATABASES="final build/vsa_top/7_final.odb" openroad -exit scripts/gate_distances.tcl   # each clock gate's distance to its sinks' centroid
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

- Mutants: one partition mutant and two top control mutants survive
  (runs/part-ports-bench.rst).

Weaknesses found and not mended:

- The partition's power and IR checks take the activity of the last
  partition copy that the bench elaborates. The stand-alone partition
  of the partition-port run is declared ahead of the top for that
  reason (tb/vsa_tb.sv).
- The top's register skew is 0.902 ns at slow (release-3), set by the
  73 broadcast stage-1 registers behind u_bcast/u_s1_gate: the placer
  left that clock gate between ring slots 2 and 1, 670 um from its
  registers, the tree stage grouped its clock pin there, and its clock
  reaches the spine through a far-sink buffer with the tree's worst
  slew (0.573 ns). Timing and the clock plan pass with it
  (runs/release-3.rst).
- The partitions' port ranges are about 0.5 ns wide at slow against the
  0.6 ns that port_clocks allows, so the top's taps must land within a
  few tens of picoseconds of the middle; release-3's widest pair stands
  0.033 ns inside the limit. The final stage aims them from the
  partition view's port offsets, which read one end of u_part1's range
  0.04 ns off the flat run in a trial (runs/top-route-8.rst).
- The top's final stage reroutes every signal net near the repair's
  changes when their incremental route overflows (11,347 nets in run
  release-2, 11,604 in trial top-route-8 A). The clock nets kept their
  wires there (5 of 424 changed length by more than 1 um).
- The partition's hold margin moved from its final stage to the top:
  the top's final database holds about 840 more delay cells than in
  release 1.0 (trial on part-route-6), on paths into the partitions'
  inputs, where each partition now holds 243 fewer.
- The strict antenna deck of 'signoff help closing' (diodes joined only
  through a higher metal not counted) flags 14 gates of release 1.2's
  top GDS at ratios of 201.25 to 204.25 against 200, none over the 220
  that may stand; the sign-off's own antenna check passes them
  (runs/release-3.rst, section 6).
- The style pass covered new and changed files only.
