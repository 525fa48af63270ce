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

The picture is the routed and filled top (run top-route-2, drawn from
its DEF with the partitions as their abstracts by scripts/layout_png.py):
the four partitions in the L's west arm with the spine between the two
pairs, and the southeast region below the notch with the four ring
SRAMs. runs/vsa_part_route.png shows the partition (run part-route-2).

The design is **not signed off**. This is the first full pass: both
levels are routed, streamed to GDS and signed off whole, and every
miss is listed in `signoff/pending` with its figure.

- The partition (run part-route-3) ends in SIGNOFF OPEN once its stale
  pending rows are removed: 25 checks pass, DRC and LVS among them, and
  slack stays open (setup -0.149 ns on two clock-gate enables fed from
  rst_n, output hold -0.0175 ns on two outputs).
- The top (run top-route-2) passes DRC, LVS, gatesim, equiv, rtl,
  power, IR drop and clocks. Open: setup -0.498 ns on 8 endpoints at
  station S1, output hold -0.019 ns on vo_data, 142 ports with no
  buffer, 6 slew and 6 capacitance pins, one antenna net, and the
  partition's open slack.
- Flat timing across both levels on the sign-off's extracted parasitics
  (runs/flat-timing-1.rst) reads setup -0.600 ns at slow and hold
  -0.022 ns at fast in the functional mode; port slack is positive on
  every partition pin in all four placements, but the partitions'
  registers arrive 0.66 to 0.82 ns before the top's mean at slow
  (sign-off parasitics), beyond the planned 300 ps.

The RTL is frozen at commit 803fee4, whose one RTL change came from
these runs (the AHB slave forwards a completing write into a read from
its local write data; same values, bench 12 of 12), and the die outline
with it: 3,336.00 x 3,199.14 um with a notch of 1,334.40 x
1,599.36 um, 8.54 mm2.

## Targets and results

The table gives each target of the specification against what has been
measured, with the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.5 ns | setup -0.149 ns at slow on 2 endpoints, hold -0.0175 ns (output hold, fast) | part-route-3, sign-off |
| Core clock, top | 8.5 ns | setup -0.498 ns at slow on 8 endpoints, output hold -0.019 ns at fast | top-route-2, sign-off |
| Flat timing, both levels | met | func: setup -0.600 ns slow, hold -0.022 ns fast; shift: setup met, hold -0.022 ns fast | flat-timing-1 |
| Port slack, four placements | met | 800 pins, 788 with paths, none negative | flat-timing-1 |
| Clock plan | partition and top registers within 300 ps | partitions 0.66 to 0.82 ns before the top's mean at slow; top register skew 1.32 ns | own clock-tree check, flat-timing-1 |
| Frame rate | at most 2,600 cycles per frame | 2,568 | sign-off bench, part-route-3 |
| Partition size | about 14,000 cells (27 to 51 nodes) | 10,530 synthesized, 16,095 placed | part-route-3, sign-off |
| Top size | about 11,000 cells of its own | 13,428 synthesized | top-route-2, sign-off |
| SRAMs | 20 | 20 | netlists |
| Partition utilization | 53% | 54.9% | part-route-3 |
| Channels between partitions | at most 40 um | 39.84 um | own check, top-route-2 |
| Routing, both levels | no violation | 0 router violations, DRC clean at both levels | part-route-3, top-route-2 |
| IR drop | 1.0% (partition), 2.0% (top) of the 3% | 0.054%, 0.133% | sign-off |
| Bench | every run passes | all 12 runs pass in both levels' sign-off runs | sign-off, part-route-3 and top-route-2 |
| Mutants | 26 of 30 and 14 of 20 | 100% and 90% (top's run) | sign-off, top-route-2 |
| Coverage | 90% lines and branches | 98.8% lines, 98.2% branches (top's run) | sign-off, top-route-2 |
| Slice drain | at most 2,097 cycles with vo_ready at 1 | 2,081 | sign-off bench |
| Scan | every chain shifts | 2 partition and 12 top chains shift | own check, top-route-2 |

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
ones:

- Top: setup at station S1 (the ring's slot multiplexer drives about
  1 mm from small gates), output hold on vo_data, a buffer on each of
  the 142 ports, 6 slew and 6 capacitance pins, one antenna net.
- Clock plan: the top's registers spread over 1.32 ns after routing (2.890
  to 4.214 ns at slow), and the partitions' registers arrive 0.66 to
  0.82 ns before the top's mean; the partition's bank A and B clock pins
  lead by 0.24 ns against the planned 0.4.
- Partition: setup on two clock-gate enables fed from rst_n, output
  hold on two outputs, utilization 54.9% against 53%.
- A build from a clean checkout (make signoff-build) stops in the top's
  final stage on a one-gcell overflow after the repair, where the
  working folder's build had none (runs/top-route-2.rst, section 6).
- The single rebudget of the port budgets, from the flat run's port
  slack, is not made yet.
- flow/part/route.tcl and flow/part/final.tcl keep their own copies of
  the antenna and net-signature procedures that flow/antenna.tcl holds
  for the top; they are to be joined when the partition is built again.
