# ----------------------------------------------------------------------
# floorplan.tcl: partition outline, SRAM stack and port edge
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/ties.tcl
read_constraints $::env(SDC)

set block  [ord::get_db_block]
set report $::env(REPORT)
file delete $report

# ----------------------------------------------------------------------
# Derived sizes
# ----------------------------------------------------------------------
#
# Sizes in um, all origins on 0.48 (x) and 0.42 (y), rows 3.78 tall.
#
#   outline            960.00 x 1474.20   390 rows
#   core               959.04 x 1474.20   1998 sites from x = 0.48
#   SRAM 512x64        784.48 x  191.34   voxel banks A and B
#   SRAM 256x64        784.48 x  118.78   frame stores even and odd
#   west corridor       87.84             SRAM x = 87.84 (183 sites)
#   east corridor       87.68             960 - 87.84 - 784.48
#
# Stack from the port edge (y of each lower edge):
#
#   port strip           0.00   98.28 of cells, 3.78 halo under bank A
#   bank A   MX        102.06   pins up
#   voxel band         293.40   190.44 tall
#   bank B   R0        483.84   pins down
#   pinless gap        675.18   3.96, no rows
#   even     MX        679.14   pins up
#   frame band         797.92   557.42 tall
#   odd      R0       1355.34   pins down, 0.08 below the outline
#
# The height is set by utilization: the first placement held 720,500
# um2 of SRAMs, cells, scan flops and repair buffers, and the tree and
# the SRAM hold cells add about 30,000 more, so 750,000 um2 at 53% asks
# for 1,415,000 um2 of core, 390 rows.
#
# The bands share 747.86 um in proportion to the first synthesis
# (cell area without SRAMs, before scan and repair): frame band
# 155,400 um2 (geometry 118,300, law interpolation 13,900, frame store
# 14,600, control 8,600), voxel band 22,700 (peak-hold) plus the hold
# delay cells of the bank inputs, about 30,000 in all. Equal density
# asks for 165 um of voxel band. It gets 190 for the fan-out of the two
# banks' 400 pins that face it.
#
# Net budget per corridor: 183 Metal2 and 183 Metal4 tracks, of which
# the global router keeps 35% and 85%, so 219 north-south nets. The
# ports need 124 nets to the frame band (bc_, ctl_, cfg_, st_) and 68 to
# the voxel band (dr_), and the bands exchange the voxel stream and the
# control, so the 16-bit cfg_ bus and the east-west split of the pins
# keep each corridor under its budget.

set die_width  960.00
set die_height 1474.20

set sram_x 87.84
set halo_x 2.88
set halo_y 3.78

# ----------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------

# The rows stop one site short of the east and west edges, so that the
# Metal1 rails end inside the outline and pdngen makes no Metal1 supply
# pins there.
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0.48 0 [expr {$die_width - 0.48}] $die_height]
make_routing_tracks
routing_layers

set rows [$block getRows]
set row_height [ord::dbu_to_microns [[[lindex $rows 0] getSite] getHeight]]
if {[llength $rows] != 390 || abs($row_height - 3.78) > 1e-6} {
  utl::error FLW 10 "expected 390 rows of 3.78 um, got [llength $rows] of $row_height"
}

# Synthesis buffers go, so that placement and repair size the nets afresh.
remove_buffers

# ----------------------------------------------------------------------
# SRAM stack
# ----------------------------------------------------------------------

# Each role is found by its master and its instance path.
set stack {
  bank_a RM_IHPSG13_1P_512x64_c2_bm_bist *u_bank_a* 102.06  MX
  bank_b RM_IHPSG13_1P_512x64_c2_bm_bist *u_bank_b* 483.84  R0
  even   RM_IHPSG13_1P_256x64_c2_bm_bist *u_even*   679.14  MX
  odd    RM_IHPSG13_1P_256x64_c2_bm_bist *u_odd*    1355.34 R0
}

set placed {}
foreach {role master pattern y orientation} $stack {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 11 "$role: [llength $found] instances of $master match $pattern"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $sram_x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != [llength $placed]} {
  utl::error FLW 12 "$macro_count macros in the netlist, [llength $placed] placed"
}

# Macro legality: lower left on the track grid, inside the core, no overlap.
set core [$block getCoreArea]
foreach inst $placed {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set name [$inst getName]
  if {$x % [ord::microns_to_dbu 0.48] || $y % [ord::microns_to_dbu 0.42]} {
    utl::error FLW 13 "$name origin ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) is off the 0.48 x 0.42 grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 14 "$name lies outside the core"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 15 "$name overlaps [$other getName]"
    }
  }
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The corridors beside the SRAMs carry every north-south net. Global
# placement may fill at most a fifth of them, which leaves room for
# repair buffers on the long nets but keeps band logic out: cells there
# pulled their east-west nets across the SRAMs, where only Metal5 runs.
foreach inst $placed {
  set box [$inst getBBox]
  set low  [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  set east [ord::dbu_to_microns [$box xMax]]
  create_blockage -region [list 0 $low $sram_x $high] -max_density 20
  create_blockage -region [list $east $low $die_width $high] -max_density 20
}

# ----------------------------------------------------------------------
# Port edge
# ----------------------------------------------------------------------

# All ports lie on the south edge, which faces the spine in R0 and, as
# the north edge, in MX. Pins keep their x in both. Drain and register
# bus go west toward the volume output and the AHB slave, broadcast and
# frame control east toward the ring. Neighbours alternate between
# Metal2 and Metal4 on a 0.96 um pitch, every pin on a track.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

set pin_groups [list \
  24.00  [list {scan_in[0]} {scan_out[0]}] \
  28.80  [list dr_valid dr_last {*}[bus dr_data 64] dr_req dr_credit] \
  100.80 [list cfg_valid cfg_write {*}[bus cfg_addr 8] {*}[bus cfg_wdata 16] cfg_rvalid {*}[bus cfg_rdata 16]] \
  474.24 [list scan_en test_mode rst_n clk] \
  852.48 [list st_ready st_busy st_closed st_perr ctl_frame ctl_first ctl_close] \
  860.16 [list bc_valid {*}[bus bc_addr 9] {*}[bus bc_data 64]] \
  935.04 [list {scan_in[1]} {scan_out[1]}] \
]

set pin_pitch 0.96
set pin_layers {Metal2 Metal4}
set pin_count 0
foreach {start names} $pin_groups {
  set x $start
  foreach name $names {
    set layer [lindex $pin_layers [expr {$pin_count % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x 0.42] \
      -pin_size {0.20 0.84} -force_to_die_boundary -placed_status
    set x [expr {$x + $pin_pitch}]
    incr pin_count
  }
}

set port_count [llength [$block getBTerms]]
if {$pin_count != $port_count} {
  utl::error FLW 16 "$pin_count pins placed for $port_count ports"
}

# ----------------------------------------------------------------------
# Tie cells and scan flops
# ----------------------------------------------------------------------

# Neighbouring loads share a tie cell, at most eight of them. The SRAMs'
# tied pins are grouped along their edges. The registers are not placed
# yet, so theirs are grouped in netlist order, which keeps the bits of
# one register together, and the placer then puts each tie among its
# loads. One tie cell for each load took 1,805 cells and 13,100 um2,
# about 0.9% of the core (run part-route-4). Sharing after placement
# instead left the resizer a stale pin (ORD-2018 in repair_design).
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
share_ties

source $::env(FLOW_DIR)/part/scan_replace.tcl

# ----------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------

utl::teeFileBegin $report
foreach inst $placed {
  set box [$inst getBBox]
  puts [format "%-40s %-34s %-3s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
report_design_area
puts "rows [llength [$block getRows]], ports $port_count"
utl::teeFileEnd

write_db $::env(OUT_DB)
