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
(release-2, the partitions as their abstracts) and runs/vsa_part_route.png
(part-route-6) show the routed layouts.

## Status

Release 1.1 is run release-2 (runs/release-2.rst): `make signoff
THREADS=8` at commit 21c258a in a fresh clone whose build folder began
empty, which stopped in the top's final stage, continued at commit
2ee3451 from that stage in the same folder. It rebuilt the partition
from its second release (run part-route-6, recorded in
`signoff/vsa_part.release` and checked by `make check-part-release`)
with a final DEF equal to that run's, and built the top on it. The
design is **not signed off as a whole**: the top's clock tree and
port_clocks miss (Open items).

- The partition is **signed off: SIGNOFF PASS**, 29 checks passed,
  also under the release bars. Setup +0.574 ns at slow, hold +0.023 ns
  at fast.
- The top: the sign-off passed every check but `record` (29 passed): the
  figures had been recorded from release 1.0's top, and the cell area
  moved by 2.2% (hold padding on the partitions' inputs moved from the
  partition to the top). A run with `--record` wrote the new figures,
  and the top then passed under the release bars with the record (SIGNOFF
  PASS, 30 checks). Setup +0.746 ns at slow, hold +0.015 ns at fast.
- Flat timing across both levels on the sign-off's extracted parasitics
  passes in func and shift at slow and fast (func setup +0.876 ns,
  hold +0.015 ns). Every partition pin has non-negative slack in all
  four placements, but port_clocks finds 6 of 1,540 port paths with
  their registers more than 300 ps apart at slow (widest -0.373 ns).
- The project's own checks: scan shift, utilization (53.13%), channels,
  TopMetal2 spacing, flat timing and the partition's clock tree pass.
  The top's clock tree fails (register skew 1.051 ns; ring slot 0
  0.268 ns late and slot 3 0.017 ns ahead), and so does port_clocks,
  after the top's final stage rerouted 11,347 nets round its repair.
  They are listed under Open items and in `signoff/pending`.

The flow times every corner as the sign-off does, with its capacitance
factors and the flow platform's standard-cell Liberty (flow/common.tcl).

The RTL is frozen at commit 803fee4, and the die outline with it:
3,336.00 x 3,199.14 um with a notch of 1,334.40 x 1,599.36 um, 8.54 mm2.

## Targets and results

The table gives each target of the specification against what was
measured in release 1.1 (run release-2, commit 21c258a) unless another
run is named. The partition of release-2 is the build of run
part-route-6 (the same final DEF).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.5 ns | setup +0.574 ns at slow, hold +0.023 ns at fast; SIGNOFF PASS | release-2 (same build as part-route-6) |
| Core clock, top | 8.5 ns | setup +0.746 ns at slow, hold +0.015 ns at fast; SIGNOFF PASS under the release bars after the record was renewed | release-2 |
| Flat timing, both levels | met | func: setup +0.876 ns slow, hold +0.015 ns fast; shift: setup +5.557 ns, hold +0.015 ns | release-2 |
| Port slack, four placements | non-negative | 800 pins, 788 with paths, none negative (worst setup +1.707 ns, hold +0.512 ns) | release-2 |
| Port budgets | one rebudget from a flat run | made once from flat-timing-2, second set in the specification (section 9); the partition built twice under it (part-route-5, part-route-6) | rebudget-1 |
| Clock plan | port-path registers within 300 ps | **missed**: 6 of 1,540 port paths over 300 ps at slow (0 at fast), widest -0.373 ns (u_part1 bc_data[46]); top register skew 1.051 ns | release-2 |
| SRAM clock lead | 0.3 to 0.5 ns at slow | partition: frame store 0.417 and 0.364, banks 0.410 and 0.432; ring **missed**: slot 0 -0.268, slot 3 0.017; slots 1 and 2 0.463 and 0.448 | own clock check, release-2 |
| Clock-pin slew | at most 150 ps at typical | partition 117.9 ps, top 72.5 ps | sign-off, release-2 |
| Frame rate | at most 2,600 cycles per frame | 2,568 | sign-off bench, release-2 |
| Partition size | 10,530 cells synthesized (specification section 1.3) | 10,530 synthesized, 14,521 placed | release-2, sign-off |
| Top size | 13,428 cells of its own | 13,428 synthesized, 19,911 placed | release-2, sign-off |
| SRAMs | 20 | 20 | netlists |
| Partition utilization | 53% (52.5 to 53.5%) | 53.13% | own check, release-2 |
| Channels between partitions | at most 40 um | 39.84 um | own check, release-2 |
| Routing, both levels | no violation | 0 router violations, DRC and LVS clean at both levels, 0 antenna nets | release-2 |
| Electrical | Liberty's and the SDC's limits | clean at both levels | sign-off, release-2 |
| IR drop | 1.0% (partition), 2.0% (top) of the 3% | 0.030%, 0.104% | sign-off, release-2 |
| Power | reported | partition 22.49 mW, top 115.6 mW | sign-off, release-2 |
| Bench | every run passes | all runs pass in both levels' sign-off runs | sign-off, release-2 |
| Mutants | 26 of 30 and 14 of 20 | partition 29 of 30 and 20 of 20; top 30 of 30 and 18 of 20 | sign-off, release-2 |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.5% and 99.0% | sign-off, release-2 |
| Slice drain | at most 2,097 cycles with vo_ready at 1 | 2,081 | sign-off bench, release-2 |
| Scan | every chain shifts | 2 partition and 12 top chains shift | own check, release-2 |
| TopMetal2 spacing | the specification's rule | pass | own check, release-2 |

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

- Mutants: one partition mutant and two top control mutants survive
  (runs/part-ports-bench.rst).
- Top clock tree (run release-2): register skew 1.051 ns, ring SRAM
  slot 0 0.268 ns after the registers' mean and slot 3 0.017 ns ahead,
  against 0.3 to 0.5 ns; port_clocks 6 of 1,540 paths over 300 ps at
  slow. The tree stage had aimed the ring SRAMs at 0.411 to 0.419 ns.
  The final stage's incremental route overflowed by 2 gcells, its
  second incremental route took the wires off 11,347 signal nets round
  the repair, and the detailed router moved southeast clock wires with
  them (runs/release-2.rst). Release 1.0's top met all three on the
  first partition release.

Not done:

- Release 1.1 was not built by one uninterrupted `make signoff` from an
  empty folder at its final commit. The run at 21c258a stopped in the
  top's final stage (DRT-1010 after an ECO extraction, mended at
  2ee3451), and the same build folder was carried on from that stage
  (runs/release-2.rst).

Weaknesses found and not mended:

- The partition's power and IR checks take the activity of the last
  partition copy that the bench elaborates. The stand-alone partition
  of the partition-port run is declared ahead of the top for that
  reason (tb/vsa_tb.sv).
- The top's final stage reroutes every signal net near the repair's
  changes when their incremental route overflows (11,347 nets in run
  release-2); the clock-tree miss above follows from that reroute.
- The partition's hold margin moved from its final stage to the top:
  the top's final database holds about 840 more delay cells than in
  release 1.0 (trial on part-route-6), on paths into the partitions'
  inputs, where each partition now holds 243 fewer.
- The strict antenna deck of 'signoff help closing' (diodes joined only
  through a higher metal not counted) flags 16 gates of release 1.1's
  top GDS at ratios of 200.06 to 226.63 against 200, two of them over
  the 220 that may stand; the sign-off's own antenna check passes them
  (runs/release-2.rst).
- The style pass covered new and changed files only.
