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

![Routed partition](runs/vsa_part_route.png)

The picture is the routed and filled partition (run part-route-2, drawn
from its DEF by scripts/layout_png.py), port edge at the bottom: voxel
bank A, the voxel band, bank B and the even frame store, the frame band,
and the odd frame store at the top.

The design is **not signed off**. The partition has been taken to GDS
twice and signed off whole (run part-route-2: SIGNOFF OPEN, 24 checks
passed, DRC and LVS clean, setup missed by 0.938 ns on the scan-enable
budget and 20 slew pins open). The top is placed with timing met and
its clock tree built (run top-route-1), but its global route overflows
in the spine's west end and its antenna repair stopped there, so the
top has no detailed route, GDS or sign-off run yet. Flat timing across both
levels has not been run on extracted parasitics. RTL freeze has not
been declared.

## Targets and results

The table gives each target of the specification against what has been
measured, with the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.5 ns | partition placed, WNS +0.034 ns, TNS 0 (slow corner, 5% OCV, ideal clock); top placed, WNS +0.058 ns, TNS 0 | part-place-3, top-place-11 |
| Frame rate | at most 2,600 cycles per frame | 2,568 | signoff bench, commit afdd741 |
| Partition size | about 14,000 cells (27 to 51 nodes) | 10,057 synthesized at GEOM_NODES = 51, 13,004 placed | runs/geom_nodes.rst, part-place-3 |
| Top size | about 11,000 cells of its own | 13,540 synthesized, 4,470 of them in the drain | make synth-top, commit 2c298d0 |
| SRAMs | 20 | 20 | netlists |
| Partition utilization | 53% | 53.9% final | part-route-2 |
| Partition routing | no overflow, no violation | 0 overflow, 0 router violations, DRC and LVS clean | part-route-2 |
| Partition timing, slow and fast corners | setup and hold met | setup -0.938 ns (scan_en budget), hold -0.0003 ns | part-route-2 |
| Partition IR drop | 1.0% of the 3% | 0.054% | part-route-2 |
| Channels between partitions | at most 40 um | 39.84 um | floorplan |
| Bench | every run passes | 12 of 12 | signoff bench, commit afdd741 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | signoff mutants, commit afdd741 |
| Coverage | 90% lines and branches | passes (7 uncovered lines and branches listed) | signoff coverage, commit 29d455f |
| Top placement | WNS at or above -0.43 ns | +0.058 ns, global route estimate overflows by 760 | top-place-11 |
| Top clock tree | partition registers within 300 ps of the top's | within 0.239 ns at slow; ring SRAMs 0.62 to 0.70 ns ahead against 0.4 ns | top-route-1 |
| Top routing | no overflow | 41 gcells after repair, antenna repair stopped (GRT-0232) | top-route-1 |
| Slice drain | at most 2,097 cycles with vo_ready at 1 | 2,081 | bench workload, commit 59c8e5a |
| Flat timing, port slack in four placements | pass | not run on extracted parasitics | |
| Top IR drop, DRC, LVS | pass | not run | |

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

What is not met stands in `signoff/pending` with its figure. The main
ones are the top's placement, the clock trees, routing, GDS, flat timing
and the first set of budgets with each instance's port slack.
