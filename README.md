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

The picture is the top's floorplan after its power grid, drawn from
the grid stage's database of run release-5 by scripts/layout_png.py:
the four partitions as their abstracts in the L's west arm with the
spine between the two pairs, the port-station fences shaded, the four
ring SRAMs in the southeast region below the notch, and the TopMetal2
straps as lines. runs/vsa_top_route.png (the partitions as their
abstracts) and runs/vsa_part_route.png show the routed layouts of the
same run.

## Status

### Release 1.7: four mends of the top's logic, laid out again

Release 1.7 mends four faults of release 1.6's top logic (review rows
DR-33 to DR-36): BIN kept the old grid after a BIN_WIDTH write, the
link stopped for good after a one-word frame, STATUS.PAUSED read 1 right
after a write of ENABLE = 1, and an fl_rst_n assertion could move the
FIFO write enable inside the write pointer's setup window. The interface
definition also states ten behaviours that a reader had to guess
(fl_clk runs continuously, the tag's edge, intake while ENABLE is 0, BIN
modulo 65,536, the encoder's reference after rst_n, the edge from which
new BIN_WIDTH and HYST values judge a position, PAUSED after CLOSE, the
last word of a long frame, LINK_ERRORS after resets and the end of the
discard after rst_n).

The bin tracker's mend takes about 2,200 cells, more than the spares or
a cell ECO can carry, so the top is laid out again from release 1.3's
sources with the patches of releases 1.4, 1.6 and 1.7 applied in that
order (eco/eco1_*, eco/eco2_*, eco/r17_*), as the levels
`vsa_top_r17` and `vsa_top_r17_spare` (specification, section 14). The
partition is release 1.3's. Release 1.3's RTL and testbench stay as
they are. The levels `vsa_top`, `vsa_top_eco1`, `vsa_top_spare` and
`vsa_top_eco2` and their stages are no longer built by `make signoff`
or `make ci`; their scripts and patches stay in the tree and run at
commit 83eaff7, which builds and signs off release 1.6.

**Release 1.7 is signed off at every level from one clean `make
signoff`**: run release-11 (runs/release-11.rst), one untouched `make
signoff THREADS=8` at commit 13a3434 in a fresh clone with an empty
build folder. It rebuilt the partition (final DEF MD5 83b74f99, as
part-route-6), release 1.7's top (final DEF MD5 f90bb4ed) and its spare
level (MD5 ac824d8a), the same final DEFs as run release-10, so two
builds of each stage agree byte for byte. It gave SIGNOFF PASS for
`vsa_part` (29 checks), `vsa_top_r17` (30) and `vsa_top_r17_spare`
(31), the tops' records of run release-10 holding on this build, with
every own check passing on both tops, the strict antenna deck on both,
the link reset test with its faulty copy failing, and the spare check
with both faulty copies failing. It ended with exit 0 after 193
minutes. Each level then passed under the release bars in a folder of
its own (29, 30 and 31 checks, each record compared), and `make handoff` took the top from the spare
database (44 files in build/handoff, view check PASS).

The release in figures, from run release-11 unless another run is
named:

- Tests: the encoder, geom_write and stalls runs with release 1.7's
  cases fail on release 1.6's RTL (21, 2 and 1 bench errors) and pass
  on release 1.7's (run r17-tests-1). The link reset test passes on
  release 1.7's intake (32 trials, no write-pointer bit moves in the
  window) and fails on release 1.6's (8 errors, run r17-tests-2). An
  encoder case with BIN_WIDTH = 20 fails on a mutant of the reload's
  width bit 4 and passes on release 1.7's RTL (run r17-tests-3).
- Top placement ends with a repair that holds data nets to 0.75 ns of
  slew, for the register read to the encoder's output copies east of
  the ring SRAMs (specification, section 14.3). The ring SRAM pairs
  stand 90.72 um apart; the global route has no overflow and the route
  no violation.
- Final stage: top registers whose pairs with a partition lie beyond
  0.27 ns move their clock pin to a nearby tree net of their own
  domain, a tree delay buffer that alone drives the clock gate of a
  domain left outside is removed (flow/top/port_registers.tcl), and an
  SRAM input that check_antennas puts over 150 gets a buf_8 at its pin
  (flow/top/macro_antennas.tcl). In this run the stage removed the delay
  buffer ahead of u_part2's stage-2 broadcast gate, met the plan with
  its guard in the first round, buffered one SRAM input of 1,136, and
  left 0 router violations.
- `vsa_top_r17`: setup +0.612 ns at slow, hold +0.040 ns at fast,
  114.91 mW. port_clocks finds no pair over 0.3 ns (widest 0.280 ns),
  the strict antenna deck none over 220 (8 over 200, at 201.25 and
  201.80), and flat timing gives setup +0.612 ns and hold +0.023 ns.
- Spare stage: 44 clusters of 21 cells (924 spares, 276 tie cells), worst
  reach 198.0 um, 3,092 signal pins clear. Inputs that flank an output
  on Metal1 take a site with Metal3 room over them where the reach holds
  one (specification, section 14.4): 72 of the 220 such cells took a
  site without it, and the seven tie route rounds left no marker on a
  tie net. The stage adds 1,112 cells and reroutes 276 nets against
  targets of 1,188 and 352 (section 12.5's derivation for 44 clusters).
- `vsa_top_r17_spare`: setup +0.612 ns at slow, hold +0.040 ns at fast,
  114.92 mW, 512,430 um2 of cells; every own check passes on it
  (port_clocks 0 of 1,540 pairs over 0.3 ns), and the strict antenna
  deck finds none over 220.
- `make ci` passed in fresh clones with an empty HOME at commits
  b2a58f7 (THREADS=4), 272be20 and 13a3434 (THREADS=8), 6 targets
  each.

Release 1.7 against release 1.6, from the sign-offs of runs release-11
(`vsa_top_r17_spare`, and the own checks on it) and eco2-2:

| Figure | Release 1.6 (eco2-2) | Release 1.7 (release-11) |
|---|---|---|
| setup at slow / hold at fast | +0.208 / +0.0091 ns | +0.612 / +0.0403 ns |
| flat timing func, setup slow / hold fast (own check) | +0.208 / +0.009 ns | +0.612 / +0.023 ns |
| port register pairs over 0.3 ns (own check, func slow) | 0 of 1,540 | 0 of 1,540 (widest 0.280 ns) |
| power at typical / clock network | 113.51 / 9.86 mW | 114.92 / 10.45 mW |
| IR drop | 0.118% | 0.058% |
| clock insertion at slow, mean / register skew | 3.33 / 0.874 ns | 3.32 / 1.648 ns |
| top cell area (with spares) | 444,628 um2 | 512,430 um2 |
| spare clusters | 37 (754 spares left after ECO 2) | 44 (924 spares, 276 tie cells) |

![Release 1.7 top, routed](runs/vsa_top_r17_route.png)

The picture is release 1.7's top with its spare clusters, from the
spare stage's database of run release-10, whose final DEF run
release-11 repeats, drawn by scripts/layout_png.py with the partitions
as their abstracts.

### Release 1.6: ECO 2, CLEAR_ON_READ in the metal layers

Release 1.6 is signed off at every level and is built at commit 83eaff7
(below). The sections on releases 1.3 to 1.6 give those releases as
they were signed off.

Release 1.6 is release 1.5 with ECO 2, which adds CTRL bit 4,
CLEAR_ON_READ: while it is 1, a read of ENC_ERRORS or LINK_ERRORS
returns the count and clears the counter at the edge that takes the
read data, so that no event is lost between a read and a clearing write
(interface definition, section 4.3). The change is made in the metal
layers alone, from 23 spare cells of release 1.5, by a stage on release
1.5's routed top (`make eco2`) that stops unless that database's DEF is
release 1.5's (MD5 ba946a31). It adds, removes, moves and resizes no
cell, keeps every existing wire, cuts only the branches that reach a
disconnected pin and routes only the new connections. The RTL and test
changes are patches in eco/ on top of ECO 1's, and the level
`vsa_top_eco2` signs the result off against the resynthesized
twice-patched RTL with the top's limits unchanged. The method, the
masks and the targets are derived in the specification, section 13, and
the integration notes (section 3.11) give the bit, the chain lengths and
the spares used and left.

**ECO 2 signs off in development: SIGNOFF PASS for `vsa_top_eco2`**, 30
checks passed, with the record written, in run eco2-2 (runs/eco2-2.rst):
`make eco2 gds-eco2` at commits 1906a14 and fcf5364 (THREADS=4) on a
copy of run spares-1's database. Equiv and rtl pass, and [frozen] holds
ports, pins, outline, base layers, the clock tree (the used spare flop
under except) and TopMetal1, TopMetal2, TopVia1 and TopVia2 of release
1.5's database. Every own check of the top passes on the ECO 2 database
with the sign-off's extraction, and beside them the spare check with the
used spares counted out, the strict antenna deck, and the GDS
comparison with release 1.5, which finds differences on Metal1 to Metal5
and Via1 to Via4 only and fails as required on release 1.4's GDS against
release 1.5's (Activ, GatPoly, Cont, pSD, NWell, Recog). The first run,
eco2-1 (runs/eco2-1.rst), failed routing and DRC at 12 places of its own
wiring (join vias on the net's own Via1, Metal2 stubs left by cuts).

The picture runs/vsa_top_eco2_wires.png, drawn from run eco2-2's
database by scripts/layout_png.py, shows the 56 rerouted nets and their
cells, enlarged: the register read along the spine from its west end
and the change's gates beside the register file at its east end.

The stage against its targets (specification, section 13.6), from the
sign-off of run eco2-2:

| Figure | Target | Release 1.6 |
|---|---|---|
| cells added | 0 | 0 (23 spares used) |
| cells removed | 0 | 0 |
| cells moved | 0 | 0 |
| cells resized | 0 | 0 |
| nets rerouted | at most 56 | 56 (22 new, 43 pins cut, 17 pins joined) |
| masks that differ from release 1.5 | Metal1 to Metal5, Via1 to Via4 | Metal1 to Metal5, Via1 to Via4 (GDS comparison) |
| scan chain 9 | one flop more | 1,123 flops; chains 8, 10 and 11 unchanged |

The top against release 1.5, both from the sign-off unless noted:

| Figure | Release 1.5 (release-7) | Release 1.6 (eco2-2) |
|---|---|---|
| setup at slow / hold at fast | +0.406 / +0.0091 ns | +0.208 / +0.0091 ns |
| flat timing func, setup slow / hold fast (own check) | +0.374 / +0.009 ns | +0.208 / +0.009 ns |
| port register pairs over 0.3 ns (own check, func slow) | 0 of 1,540 | 0 of 1,540 |
| worst setup path at slow | hready to u_ahb/access_write | u_ahb/part_wait to u_ahb/link_errors[14], through access_start's buffer tree and the LINK_ERRORS clear's spare gates |
| power at typical / clock network | 113.49 / 9.85 mW | 113.51 / 9.86 mW |
| IR drop | 0.118% | 0.118% |
| clock insertion at slow, mean / register skew | 3.33 / 0.875 ns | 3.33 / 0.874 ns |
| top cell area | 444,630 um2 | 444,628 um2 |
| spares left | 777 in 37 clusters | 754, 11 clusters short of a kind |

**Release 1.6 is signed off at every level from one clean `make
signoff`**: run release-8 (runs/release-8.rst), one untouched `make
signoff THREADS=8` at commit 60fce64 in a fresh clone with an empty
build folder. It rebuilt the partition (final DEF as part-route-6),
release 1.3's top (MD5 254cf2d4), ECO 1 (787e7327), the spares
(ba946a31) and ECO 2 (e2f52756, the same as run eco2-2 at four threads,
so two runs of the stage agree byte for byte), and gave SIGNOFF PASS for
`vsa_part` (29 checks), `vsa_top` (30), `vsa_top_eco1` (31),
`vsa_top_spare` (31) and `vsa_top_eco2` (31, its record compared), with
every own check passing on each top, the strict antenna deck, the spare
checks and the GDS comparison too. It ended with exit 0 after
186 minutes. Each level then passed under the release bars in a
folder of its own, ECO 2's record was renewed on this build without
change, and `make handoff` took the top from the ECO 2 database
(45 files, view check PASS), with the masks that changed
against release 1.5 in `vsa_top/vsa_top_masks.txt`.

### Release 1.5: spare cells

Release 1.5 is release 1.4 with spare cells in the top, so that a later
fix of the top's logic can be made in the metal layers alone. The cells
are added by a stage on ECO 1's routed database (`make spares`), which
stops unless that database's DEF is release 1.4's (MD5 787e7327), and
the level `vsa_top_spare` signs the result off with ECO 1's RTL and the
top's limits unchanged. The partition is release 1.3's and holds no
spares. The rules and targets are derived in the specification, section
12, and the integration notes (section 3.10) list each cluster.

The clusters in figures, from run spares-1 (runs/spares-1.rst), whose
picture runs/vsa_top_spare_ties.png shows the clusters' cells and tie
nets, enlarged, on the floorplan:

| Figure | Release 1.5 |
|---|---|
| clusters | 37, every one of the same 21 cells (2 sdfrbpq_1, buf_8, mux2_1, dlygate4sd3_1, buf_4, xor2_1, xnor2_1, a21o_1, and2_1, or2_1, a21oi_1, o21ai_1, 2 nand2_1, 2 nor2_1, 2 inv_1, 2 antennanp) |
| spares and tie cells | 777 spares and 232 tielo, 13,835 um2 (3.2% of the top's cell area) |
| reach | every one of the 17,984 logic cells has a cluster with every kind within 187.0 um (rule 200 um) |
| pins | 2,600 signal pins of spares and ties clear of other nets' Metal1 and Metal2 after the tie route |
| leakage | 0.18 uW at typical (Liberty sum) |

**The spare level signs off in development: SIGNOFF PASS for
`vsa_top_spare`**, 31 checks passed, in run spares-1 (runs/spares-1.rst):
the recipe of `make spares gds-spares` at commit 3a56ba1, run by hand as
make runs it (THREADS=8), on a copy of run release-6's build, and its
sign-off with the record written (`--record`, runs/signoff.csv at
4006b49). Equiv and rtl pass against
ECO 1's RTL, and [frozen] holds ports, pins, outline, placement and the
clock tree of ECO 1's final database but for the 74 spare flops. Every
own check passes on the spare database with the sign-off's extraction,
the spare check too, which fails on its two seeded faults (a cluster
taken out, a Metal2 wire over a pin).

**Release 1.5 is signed off at every level from one clean `make
signoff`**: run release-7 (runs/release-7.rst), one untouched `make
signoff THREADS=8` at commit 4006b49 in a fresh clone with an empty
build folder. It rebuilt the partition (final DEF as part-route-6),
release 1.3's top (MD5 254cf2d4), ECO 1 (MD5 787e7327) and the spares
(MD5 ba946a31, the same as run spares-1, so two runs of the stage agree
byte for byte), and gave SIGNOFF PASS for `vsa_part` (29 checks),
`vsa_top` (30), `vsa_top_eco1` (31) and `vsa_top_spare` (31), with
every own check passing on each top, the strict antenna deck and the
spare check too. It ended with exit 0 after 206 minutes. Each level
then passed under the release bars in a folder of its own, the spare
level's record was renewed on this build without change, and `make
handoff` took the top from the spare database (44 files, view check
PASS).

The stage against its targets (specification, section 12.5), from the
sign-off of run spares-1:

| Figure | Target | Release 1.5 |
|---|---|---|
| cells added (spares and ties, diodes not counted) | at most 999 | 935: 703 spares and 232 tie cells |
| cells removed | 0 | 0 |
| cells resized | (none set) | 0 |
| cells moved | 0 | 0 |
| nets rerouted (tie nets) | at most 296 | 232 |

The top against release 1.4, both from the sign-off unless noted:

| Figure | Release 1.4 (release-6) | Release 1.5 (spares-1) |
|---|---|---|
| setup at slow / hold at fast | +0.406 / +0.0096 ns | +0.406 / +0.0091 ns |
| flat timing func, setup slow / hold fast (own check) | +0.373 / +0.010 ns | +0.374 / +0.009 ns |
| port register pairs over 0.3 ns (own check, func slow) | 0 of 1,540 | 0 of 1,540 |
| register skew at slow (own check) | 0.878 ns | 0.875 ns |
| clock insertion at slow, mean (own check) | 3.33 ns | 3.33 ns |
| clock-path slew at slow (own check) | 0.187 ns | 0.187 ns |
| power at typical / clock network | 113.49 / 9.84 mW | 113.49 / 9.85 mW |
| IR drop | 0.118% | 0.118% |
| top cell area | 430,793 um2 | 444,630 um2 (430,795 without spares and ties) |
| scan chains 8 to 11 | 1,120, 1,122, 1,120, 560 | 1,120, 1,122, 1,120, 560 |

### Release 1.4: ECO 1

Release 1.4 is release 1.3 with ECO 1, made on release 1.3's routed top
without rebuilding it. The change adds CTRL bit 3, REVERSE, which
reverses the encoder's count direction (interface definition, sections
3.4 and 4), and repairs the two gates that the strict antenna deck finds
over 220 in release 1.3's top. The partition is release 1.3's. RTL and
test changes are patches in eco/, which make applies to a copy of the
sources, and the level `vsa_top_eco1` signs the ECO off. The method and
the targets are derived in the specification, section 11.

**ECO 1 is signed off: SIGNOFF PASS for `vsa_top_eco1`**, 31 checks
passed, and 32 under the release bars (`--release`, record included),
in run eco1-1 (runs/eco1-1.rst): the ECO stage at commit 06e2305
(`make eco1 gds-eco1 THREADS=4`) on a copy of run release-5's build,
whose final top DEF is release 1.3's (MD5 254cf2d4), and its sign-off
with the record renewed (`--record`, runs/signoff.csv at c92696f).
Equiv and rtl pass against the resynthesized patched RTL, and [frozen]
holds ports, pins, outline, placement and the clock tree but for the two
new registers. Two runs of the stage from that database give the same
final DEF byte for byte (MD5 787e7327).

- Every own check passes on the ECO's database with the sign-off's
  extraction: scan shift through all 12 chains, utilization and
  channels, TopMetal2 spacing, both levels' clock trees (ring SRAMs
  0.415 to 0.421 ns ahead at slow), clock-path slew (0.187 ns at slow),
  flat timing in both modes at both corners (setup +0.373 ns, hold
  +0.010 ns), port slack and port_clocks in all four placements (widest
  pair 0.277 ns), the floorplan check on the final database and the
  four-state reset simulation on the patched RTL and netlist.
- The strict antenna deck finds no gate over 220 on the ECO's GDS (10
  shapes over 200, worst 210.24), against 4 over 220 (261.67 and
  221.12) and 16 over 200 in release 1.3's.
- `make handoff` takes the top from the ECO's database (44 files, view
  check PASS).

Release 1.4 was then built from a clean checkout as run release-6
(runs/release-6.rst): one `make signoff THREADS=8` in a fresh clone
with an empty build folder, started at commit 06e2305 and brought to
c92696f in two pulls during the partition's stages (no build input of either
released level changed, and both release digests hold). It rebuilt the
partition (final DEF equal to part-route-6's) and release 1.3's top
exactly (MD5 254cf2d4), built the ECO to the same final DEF as run
eco1-1 (MD5 787e7327), and gave SIGNOFF PASS for `vsa_part` (29 checks),
`vsa_top` (30) and `vsa_top_eco1` (31), each also under the release
bars in a folder of its own. Every own check passed on both
tops, the strict antenna check on the ECO's GDS too, and `make
signoff` ended with exit 0 after 205 minutes. `make handoff` took the
top from the ECO's database. Its ECO stage
and the runs under the release bars were started by hand in the same
folder beside `make signoff`, which then found the ECO up to date.

The ECO in figures, from runs eco1-1 and release-6, which give the same
final DEF and the same sign-off figures, against the targets of the
specification (section 11.5):

| Figure | Target | ECO 1 |
|---|---|---|
| cells added (logic, scan, buffers) | at most 23 | 19: 9 of the logic change, 2 scan-link delay cells, 8 buffers, no hold cell |
| cells removed | 0 | 0 |
| cells resized | (none set) | 0 |
| cells moved | 0 | 0 |
| nets rerouted | at most 42 | 37 |
| antenna diodes (physical, not counted above) | one per partition input on the two nets | 5 |
| gates of the strict antenna deck over 200 / 220 | none over 220 | 10 / 0 (16 / 4 shapes in release 1.3) |

A literal copy of the changed registers' cones from the resynthesized
netlist would add 413 gates. The ECO edits the released netlist at the
step decoder's inputs and the register file's read and write instead,
and the sign-off's equivalence check proves the result against the
resynthesized netlist.

The ECO top against release 1.3, both from the sign-off unless noted:

| Figure | Release 1.3 (release-5) | ECO 1 (eco1-1, release-6) |
|---|---|---|
| setup at slow / hold at fast | +0.413 / +0.0096 ns | +0.406 / +0.0096 ns |
| flat timing func, setup slow / hold fast (own check) | +0.380 / +0.010 ns | +0.373 / +0.010 ns |
| widest port register pair at slow (own check) | 0.277 ns, u_part1 st_ready | 0.277 ns, u_part1 st_ready |
| register skew at slow | 0.878 ns | 0.878 ns |
| clock insertion at slow | 3.33 ns | 3.33 ns |
| power at typical / clock network | 113.47 / 9.83 mW | 113.49 / 9.84 mW |
| IR drop | 0.118% | 0.118% |
| top cell area | 430,401 um2 | 430,793 um2 |
| scan chains 8 to 11 | 1,120, 1,120, 1,120, 560 | 1,120, 1,122, 1,120, 560 |

### Release 1.3

**Both levels are signed off: SIGNOFF PASS.** Release 1.3 is run
release-5 (runs/release-5.rst), built by one `make signoff THREADS=8`
at commit 4d29c75 in a fresh clone with an empty build folder. A clean
`make signoff` at commit e7a4f52 on another machine gave the same
release (238 minutes, both levels SIGNOFF PASS, the same final DEFs).

- The partition gives SIGNOFF PASS, 29 checks passed, also under the
  release bars. Its final DEF equals run part-route-6's byte for byte.
  Setup +0.574 ns at slow, hold +0.023 ns at fast.
- The top gives SIGNOFF PASS, 30 checks passed, also under the release
  bars. Setup +0.413 ns at slow, hold +0.0096 ns at fast. In the first
  `make signoff` run it failed only the record, which still held run
  release-4's setup (-0.039 ns). With the record renewed on this build
  and committed (5efc254), `make signoff` ran again in the same build
  folder, rebuilt no stage, and gave SIGNOFF PASS at both levels and
  all seven own checks.
- A second build of the top from the same commit gives the same final
  DEF byte for byte (MD5 254cf2d4).
- Every own check passes: scan shift, utilization (53.13%), channels,
  TopMetal2 spacing, both levels' clock trees (ring SRAMs 0.414 to
  0.420 ns ahead at slow), clock-path slew (worst 0.187 ns at slow
  against 0.23 ns), flat timing in both modes at both corners (setup
  +0.380 ns, hold +0.010 ns), port slack in all four placements and
  port_clocks (widest register pair 0.277 ns against 0.3 ns).

Release 1.3's first build (run release-4, commit 76a2dd6) rebuilt the
same from its commit but missed setup at the top by 0.039 ns on the
hready input. The top's SDCs count each port budget from the register
clocked nearest the registers' mean, picked when the file is read, and
the final stage read them before its extraction, so its reference
register was clocked 0.157 ns before the sign-off's. The stage now
reads the constraints after the extraction, predicts a partition's
registers with the slew at its clk pin, and ends with an ECO on the
routed database.

Release 1.2 (run release-3) did not rebuild from a clean checkout: on
another machine its top failed port_skew (0.5665 ns at slow against
0.5) and its record. The fences' member lists were sorted by OpenDB
handle, that is by memory address, so the legalizer placed fence
registers in another order in every run. The lists are sorted by name
since run release-4.

The flow times every corner as the sign-off does, with its capacitance
factors and the flow platform's standard-cell Liberty (flow/common.tcl).

Release 1.3 against release 1.2 (run release-3) and against its first
build (run release-4):

| Figure | Release-3 | Release-4 | Release-5 |
|---|---|---|---|
| Top register skew, slow / fast | 0.902 / 0.524 ns | 0.800 / 0.309 ns | 0.878 / 0.356 ns |
| Worst clock-path slew, slow / typical / fast | 0.573 / 0.481 / 0.413 ns | 0.201 / 0.147 / 0.116 ns | 0.187 / 0.128 / 0.100 ns |
| Clock gates from their sinks' centroid, placed | 6.0 to 706.6 um | 0.4 to 20.1 um | 0.4 to 20.1 um |
| Delay cells of the top | 683 | 498 | 542 |
| Top's own cells and cell area | 19,587, 443,844 um2 | 19,391, 429,906 um2 | 19,463, 430,401 um2 |
| Power at typical: clock network, registers, combinational | 11.75, 9.35, 1.56 mW | 9.99, 9.34, 1.54 mW | 9.83, 9.34, 1.53 mW |
| Power at typical: SRAMs, partitions, total | 2.80, 89.97, 115.44 mW | 2.80, 89.97, 113.64 mW | 2.80, 89.97, 113.47 mW |
| Final stage: incremental route overflow, nets rerouted round it | 5 gcells, 12,687 nets | 0, none | 0, none |
| Top setup / hold at sign-off | +0.875 / +0.011 ns | -0.039 / +0.012 ns | +0.413 / +0.0096 ns |
| Widest port register pair at slow, flat | 0.267 ns | 0.313 ns | 0.277 ns |

The RTL is frozen at commit 803fee4, and the die outline with it:
3,336.00 x 3,199.14 um with a notch of 1,334.40 x 1,599.36 um, 8.54 mm2.

## Targets and results

The table gives each target of the specification against what release
1.7 measures in run release-11 (commit 13a3434), whose partition is the
build of run part-route-6 (the same final DEF) and whose top is
`vsa_top_r17` and, where named, its spare level `vsa_top_r17_spare`.
The sections on releases 1.3 to 1.6 give the earlier releases' figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8.5 ns | setup +0.574 ns at slow, hold +0.023 ns at fast; SIGNOFF PASS, also under the release bars | release-11 (same DEF as part-route-6) |
| Core clock, top | 8.5 ns | setup +0.612 ns at slow, hold +0.0403 ns at fast, at both top levels; SIGNOFF PASS, also under the release bars | release-11 |
| Flat timing, both levels | met | func: setup +0.612 ns slow, hold +0.023 ns fast; shift: setup +5.275 ns slow, hold +0.023 ns fast; every loaded driver annotated | own check, release-11 |
| Port slack, four placements | non-negative | 800 pins, 788 with paths (784 in shift), none negative at slow and fast in both modes | own check, release-11 |
| Port budgets | one rebudget from a flat run | made once from flat-timing-2, second set in the specification (section 9); the partition built twice under it (part-route-5, part-route-6) | rebudget-1 |
| Clock plan | port-path registers within 300 ps | none of 1,540 (func) and 1,536 (shift) port paths over 300 ps; widest 0.280 ns at slow (u_part3 st_ready), 0.232 ns at fast (u_part1 st_ready); top register skew 1.648 ns at slow | own check, release-11 |
| SRAM clock lead | 0.3 to 0.5 ns at slow | partition: frame store 0.417 and 0.364, banks 0.410 and 0.432; ring slots 0 to 3: 0.447, 0.439, 0.360 and 0.399 | own clock check, release-11 |
| Clock-pin slew | at most 150 ps at typical | partition 117.9 ps, top 62.6 ps | sign-off, release-11 |
| Clock-path slew, top | at most 0.23 ns at every tree pin (section 4.5) | 0.191 ns slow, 0.143 ns typical, 0.116 ns fast, both modes, 5,540 pins | own check, release-11 |
| Clock gates, top | inside their sinks' box, within 64.26 um of their centroid (section 4.4) | 37 gates, farthest 16.2 um after placement and 52.4 um in the final database | floorplan check, release-11 |
| Frame rate | at most 2,600 cycles per frame | 2,568 | sign-off bench, release-11 |
| Partition size | 10,530 cells synthesized (specification section 1.3) | 10,530 synthesized, 14,521 placed | sign-off, release-11 |
| Top size | 13,428 cells of its own (section 1.3), 15,701 with release 1.7's changes (section 14.2) | 15,701 synthesized, 23,610 placed, 495,977 um2; with the spares 24,810 placed, 512,430 um2 | sign-off, release-11 |
| SRAMs | 20 | 20 | netlists |
| Partition utilization | 53% (52.5 to 53.5%) | 53.13% | own check, release-11 |
| Channels between partitions | at most 40 um | 39.84 um | own check, release-11 |
| Routing, every level | no violation | 0 router violations; DRC, LVS and antenna checks pass at every level | sign-off, release-11 |
| Antenna, strict deck | no gate over 220 | 8 gate shapes over 200 (201.25 and 201.80), none over 220, on both tops | own check, release-11 |
| Electrical | Liberty's and the SDC's limits | clean at every level | sign-off, release-11 |
| IR drop | 1.0% (partition), 2.0% (top) of the 3% | 0.030%, 0.058% | sign-off, release-11 |
| Power | reported | partition 22.49 mW, top 114.91 mW (clock network 10.45 mW), 114.92 mW with the spares | sign-off, release-11 |
| Bench | every run passes | all runs pass in each level's sign-off run | sign-off, release-11 |
| Mutants | 26 of 30 and 14 of 20 | partition 29 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | sign-off, release-11 |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.7% and 99.3% | sign-off, release-11 |
| Slice drain | at most 2,097 cycles with vo_ready at 1 | 2,081 | sign-off bench, release-11 |
| Scan | every chain shifts | 2 partition and 12 top chains shift; chains 8 to 11 hold 1,140, 1,140, 1,141 and 565 flops | own check, release-11 |
| TopMetal2 spacing | the specification's rule | pass | own check, release-11 |
| Spare cells (section 12.5, for 44 clusters) | at most 1,188 cells added and 352 nets rerouted; every logic cell within 200 um of a complete cluster | 1,112 cells (836 spares, 276 tie cells) and 276 nets; worst reach 198.0 um | sign-off and spare check, release-11 |

## Building

The tools on the machine are used as installed: Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the
machine's `signoff` command, which is the project's sign-off. The kit is
IHP SG13G2 in `$PDK_ROOT`.

    make ci              # the test command: the partition's release digest, lock, design, bench, mutants and coverage on release 1.7's patched sources, the intake reset test and its bad input, partition flow through placement with early sign-off, early sign-off of release 1.7's top netlist, and the placed top's floorplan check and its clock-gate fault
    make place-part      # partition: synthesis, floorplan, power grid, scan, placement
    make views-part      # partition LEF and one Liberty view per corner, each in a session of its own
    make final-part      # partition: clock tree, routing, final database and GDS
    make r17-src         # release 1.7's patched copy of the sources in build/vsa_top_r17/src
    make place-r17       # release 1.7's top through placement, with the partition's views, and its floorplan check
    make gds-r17         # release 1.7's top: clock tree, routing, final database and GDS
    make spares-r17 gds-spares-r17   # spare clusters on release 1.7's final top, and its GDS
    make check-intake-reset check-intake-reset-bad   # the link reset race on the intake alone, and on release 1.6's intake, which must fail
    make signoff         # the released partition (checked against its digest), release 1.7's top and its spare level to GDS, with each level's sign-off and own checks (logs in build/signoff/logs)
    make check-part-release   # the partition's build inputs against its release digest
    make check-antenna-strict check-antenna-strict-bad   # the strict antenna deck on a top's GDS (ANTENNA_GDS), and on release 1.3's, which must fail
    make formal-forward formal-forward-bad   # proof that the CTRL read's write forwarding never fires, and its counterexample without the bus rule
    make handoff         # the views that chip integration receives (the top from release 1.7's spare database), into build/handoff
    make own-checks      # scan shift, utilization and channels, TM2, clock tree, clock-path slew, flat timing, port slack, floorplan of the final top, four-state reset
    make check-clock-slew-bad check-top-bad   # the clock-slew and clock-gate checks on a bad input, which must fail
    scripts/port_summary.py build/checks/timing   # each placement's worst port slack and register spread, for the run records
    scripts/power_groups.py build/signoff/vsa_top  # the top's sign-off power by group
    IN_DB=build/vsa_top/7_final.odb openroad -exit scripts/area_by_kind.tcl   # standard cells by the step that made them (STAGE_DBS names earlier databases)
    DATABASES="final build/vsa_top/7_final.odb" openroad -exit scripts/gate_distances.tcl   # each clock gate's distance to its sinks' centroid
    tests/run_bench.sh   # every bench run in Verilator, outside sign-off
    scripts/sim_reset_4state.sh   # four-state reset simulation in Icarus

Results go to `build/`. A stage runs again only when the content of one
of its inputs changes. The ECO levels of releases 1.4 to 1.6
(`make eco1`, `make spares`, `make eco2`, `make check-gds-xor` and
their checks) and release 1.3's top (`make place-top`, `make final-top
gds-top`) are outside `make signoff` and `make ci`. They are run at
commit 83eaff7, whose `make signoff` builds and signs off release 1.6;
they have not been run at later commits.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | self-checking top-level testbench and the SRAM models it injects upsets through |
| model/ | reference model and the generator of tests/cases/ |
| tests/ | generated vectors, the bench script and the four-state reset bench |
| constraints/ | one SDC per level and mode (func, shift) |
| flow/ | synthesis and OpenROAD scripts, one per stage, and the make fragments |
| scripts/ | the project's own checks (floorplan and scan targets, four-state reset, strict antenna report) and the ECO's helpers |
| eco/ | RTL and test patches of releases 1.4, 1.6 and 1.7 |
| formal/ | property proofs on the released RTL |
| signoff/ | sign-off configurations, the specification's limits, the release digests and the pending list |
| doc/ | specification, interface definition, review table, integration notes |
| runs/ | run table, run records and the layout picture |

## Open items

In release 1.7 the final stage met its clock plan with its guard, and
the sign-off's extraction puts the widest port pair at 0.280 ns against
0.3 ns. The strict deck's margin for SRAM inputs (150 against 169)
rests on one net's two figures. 72 spares with bridged inputs stand
where another net's Metal3 runs near those pins, so a later change may
find their ties harder to cut; no such change has been tried. The top's
register skew at slow is 1.648 ns (0.874 ns in release 1.6); every own
check and the sign-off pass with it, and nothing aims at it. Weaknesses
of release 1.7's RTL found and not mended: BIN walks one step in three
cycles to its new bin after a width change, which takes longer past
32,767, where the reload takes the bin as negative (DR-37, no case past
32,767); BIN_WIDTH = 0 is accepted as in release 1.3 (DR-40, not
covered); no test emulates the read side's race under rst_n (DR-36).

What is not met stands in `signoff/pending` with its figure:

- Mutants: one partition mutant survives at the partition level, and one
  top control mutant (request_new in u_part0) at the top and ECO levels.
  No order that the interface allows shows it, since a frame never
  reaches a partition without its first-frame flag while no slice is
  open. The second survivor of release 1.3 (implicit_close in u_part1)
  is caught by the ECO level's encoder run (runs/eco1-1.rst).

ECO 2's first development run (eco2-1) failed routing and DRC in its
own wiring and is kept as a record (runs/eco2-1.rst). Run eco2-2 passed.

Still listed for a later job: the top's worst setup path and its clock
insertion (below), the request_new survivor (above), and that the
partition has no spares, so a metal-only change reaches it only at its
ports.

Weaknesses found and not mended:

- ECO 2 makes the LINK_ERRORS clear the top's worst setup path at slow
  (+0.208 ns against release 1.5's +0.406 ns, flat timing of run
  release-8): access_start's released buffer tree along the spine, the
  read start AND in c01, the index AND in c26 about 160 um south, and
  back to the a21o and buf_8 in c01. The register read's own path
  through eight spare buffers keeps +0.254 ns on the stage's extraction.
- With ECO 2's spares counted out, 11 clusters lack a kind, and 7,921
  of 17,984 logic cells lie beyond 200 um of a complete cluster (worst
  1,040 um). The spare check reports the figure and does not judge it
  after a change.
- ECO 2's stage needs six route tries (37 minutes at four threads),
  two for spares whose pins stay under their own tie wire (seven such
  spares in release 1.5) and three for crowded join pins.

- The spare plan needs 37 clusters where the plan estimated about 25,
  since every kind must lie within 200 um of every logic cell and a few
  cells stand alone at the southeast region's south edge (clusters c34
  and c37). The spares and ties take 13,835 um2.
- The tie nets are routed in seven rounds, one tie net of each cluster a
  round, because in one route the router ran tie wires over other tie
  nets' inputs, and a routing obstruction over a pin did not stop it.
  The rounds take about 25 minutes of the stage's 37.
- Where fill runs with clear pins are scarce the cells of one cluster
  spread up to 105 um from its site (c32), and the reach rule holds with
  13 um to spare (187.0 um).
- ECO 1's stage reads other nets' wires near its new cells without the
  patches and without Via2's Metal2, which the spare stage's reading
  includes. ECO 1's stage is released as it is.
- The TopMetal2 check's step over cell masters' own TopMetal2 shapes
  would stop with an error in its Python binding. No cell master of the
  design has TopMetal2, so that step never runs.

- The CTRL read's write forwarding in `vsa_ahb` never fires, as
  `make formal-forward` proves (abc pdr, and k-induction at length 2),
  so release 1.3's RTL carries dead logic there. It stays, since that
  RTL is frozen, and REVERSE is read back without forwarding.
- The top's worst setup path in release 1.3, for a later change: vo_ready
  into u_drain's 64 output multiplexers through a 0.50 ns hold delay
  cell (hold13193) and four levels of sg13g2_buf_1 fanout buffers at
  0.30 to 0.40 ns of slew (+0.440 ns at slow in the flow's timing).
  The top's clock insertion (3.33 ns at slow in the sign-off, about
  3.5 ns to the deepest sinks) runs through 17 buf_8 padding stages,
  which costs OCV and clock power.
- The ECO's placement puts the two scan insertions 100 and 120 um from
  their new registers, because it takes only a flop whose scan input is
  a net of its own, and the read-back's buffers lie on the straight
  line between the register file's ends, not beside an existing path.
- One gate over 200 of the strict deck lies on the top's side of a pin
  that the ECO does not touch (u_part0's bc_data[45] gate, 210.24), and
  eight lie inside the partition (201.25 and 201.80), all under 220.
- The DR-25 bench case (REVERSE written and read with no drain running)
  cannot fail in RTL, where the register has no clock gate. The
  equivalence check and the gate-level simulation of the ECO's netlist
  cover the clock the register gets.
- The ECO level's sign-off mutants put one mutant into the new logic.
  Eight hand-made mutants of the new logic were each caught by the
  encoder run, outside the sign-off (runs/eco1-1.rst).
- The top's register skew rose from 0.800 to 0.878 ns at slow between
  runs release-4 and release-5, since the tree stage now removes three
  idle clock buffers and the tree below them came out otherwise. It is
  within every bound, and nothing aims at it.
- The final stage's rounds of aiming correct a partition's tap by a
  whole buf_8 stage at most once a round, which is coarse against the
  0.6 ns that port_clocks allows and swung u_part3 by 0.18 ns in trial
  f2. The widest register pair of release-5 stands 23 ps inside the
  300 ps (u_part1's st_ready at slow), and the same in the ECO.
- The ECO session of release 1.3's final stage pads the ring SRAMs' data
  inputs that the rounds of aiming leave short of hold (35 delay cells
  in release-5), because the rounds move the SRAMs' taps after the hold
  repair.
- The tree stage moves some clock gates again after placement had put
  them beside their sinks (up to 62.7 um, within the rule's 64.26 um).
  The floorplan check now runs on the final databases too
  (`make check-top-final`) and holds them to the rule there.
- The partitions' own trees carry no clock-path slew limit. Their
  clkbuf_0_clk/A reads 0.271 ns at slow in the flat run, over the top's
  0.23 ns (eight pins over in all).
- The partition's power and IR checks take the activity of the last
  partition copy that the bench elaborates. The stand-alone partition
  of the partition-port run is declared ahead of the top for that
  reason (tb/vsa_tb.sv).
- The partition's build inputs keep the style faults that the record of
  run release-4 lists, since its release digest holds them.
