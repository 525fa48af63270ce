# ----------------------------------------------------------------------
# place.tcl: top placement, scan chains and first timing
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/top/route_settings.tcl
spine_capacity
read_constraints $::env(SDC)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set report  $::env(REPORT)
set reports [file dirname $report]
file delete $report

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# A low density leaves spine room for cells pushed out of the fences. The
# spine's west half overflowed without routability mode (run top-place-8).
global_placement -density 0.45 -timing_driven -routability_driven

# ----------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------

# Fence members are scaled into the fence's box and held there by a group.
foreach region [$block getRegions] {
  set members [$region getRegionInsts]
  if {![llength $members]} continue
  set box [lindex [$region getBoundaries] 0]
  set x_low 1e12
  set y_low 1e12
  set x_high -1e12
  set y_high -1e12
  foreach inst $members {
    lassign [$inst getLocation] x y
    set x_low  [expr {min($x_low, $x)}]
    set y_low  [expr {min($y_low, $y)}]
    set x_high [expr {max($x_high, $x + [[$inst getMaster] getWidth])}]
    set y_high [expr {max($y_high, $y + [[$inst getMaster] getHeight])}]
  }
  set x_scale [expr {min(1.0, double([$box getDX]) / max(1, $x_high - $x_low))}]
  set y_scale [expr {min(1.0, double([$box getDY]) / max(1, $y_high - $y_low))}]
  set x_shift [expr {max([$box xMin], min($x_low, [$box xMax] - $x_scale * ($x_high - $x_low)))}]
  set y_shift [expr {max([$box yMin], min($y_low, [$box yMax] - $y_scale * ($y_high - $y_low)))}]
  foreach inst $members {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {round($x_shift + $x_scale * ($x - $x_low))}] \
      [expr {round($y_shift + $y_scale * ($y - $y_low))}]
  }
}

# Placer buffers removed
remove_buffers

foreach region [$block getRegions] {
  set group [odb::dbGroup_create $region [$region getName]]
  foreach inst [$region getRegionInsts] {
    $group addInst $inst
  }
}

# Cells off macros and foreign fences
source $::env(FLOW_DIR)/top/keep_outs.tcl
source $::env(FLOW_DIR)/ties.tcl

clear_keep_outs

# ----------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------

# Shared tie cells, about 5,000 fewer than one per load
share_ties

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/top/scan_stitch.tcl

set handle [open $reports/scan_chains.txt w]
foreach {number port chain} $scan_chains {
  puts $handle "chain $number ($port): [llength $chain] flops"
  puts $handle "  scan_in\[$number\]"
  foreach inst $chain { puts $handle "  [$inst getName]" }
  puts $handle "  scan_out\[$number\]"
}
close $handle

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every switching port gets a buffer (142 ports of run top-route-2 met
# logic straight). The test controls' case analysis is lifted for it,
# because buffer_ports skips constant inputs. Later setup repairs run with
# -skip_buffer_removal, because the partition's repair took port buffers
# off (run part-route-3) and dont_touch stopped the hold repair (RSZ-3009).
set named {}
foreach inst [$block getInsts] { dict set named [$inst getName] 1 }
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set_case_analysis 0 [get_ports {scan_en test_mode}]
set port_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $named [$inst getName]]} continue
  incr port_buffers
}
utl::report "port buffers: $port_buffers"
if {$port_buffers == 0} {
  utl::error FLW 64 "buffer_ports added no buffer"
}

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# The case analysis is lifted for the repair, because scan_en and
# test_mode are constant in functional mode yet must meet the fanout
# limit in shift.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design {*}[max_wire_args]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Buffers off partitions, SRAMs and fences
clear_keep_outs
detailed_placement

# Setup repair only
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal
}
clear_keep_outs
detailed_placement

# Data nets are then held to a slew of 0.75 ns, where Liberty allows
# 2.5 ns, and setup is repaired once more. The register read crosses
# from the spine's west end to the encoder's output copies in the
# southeast region and back through one-drive gates (a22oi_1, o21ai_1,
# nand3_1) that drove 0.1 to 0.14 pF of wire at 1.1 to 2.2 ns of slew,
# which the setup repair does not buffer, and placed setup was -2.51 ns
# (run top-place-13). On copies of that placement this step buffered
# about 2,000 nets and left -0.09 and +0.01 ns (run top-place-14). Held
# from the first repair instead, the limit buffered 3,400 nets more and
# left -1.73 ns after legalization (run top-place-15); as this step it
# left -0.05 ns (run top-place-16). The later stages read the SDC again,
# so the limit binds this step only.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition 0.75 [current_design]
estimate_parasitics -placement
repair_design {*}[max_wire_args]
set_case_analysis 0 [get_ports {scan_en test_mode}]
clear_keep_outs
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
clear_keep_outs
detailed_placement

# Clock gates beside their registers
source $::env(FLOW_DIR)/top/clock_gates.tcl
place_clock_gates
check_placement -verbose

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
check_constrained $report

write_db $::env(OUT_DB)

# ----------------------------------------------------------------------
# Reports at the slow corner
# ----------------------------------------------------------------------

# Broadcast stations by register name
set s1 [get_pins u_bcast/bc_s1_*/CLK]

utl::teeFileAppendBegin $report

puts "\n==== Summary (all corners; setup binds at slow, 5% OCV, placement parasitics) ===="
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_wns -max -digits 3
report_worst_slack -min -digits 3
report_checks -scenes slow -path_delay max -format end -group_path_count 1 -digits 3
report_design_area

# Standard-cell rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "standard cells %.0f um2 in %.0f um2 of rows: %.1f%%" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]

puts "\n==== Scan chains ===="
foreach {number port chain} $scan_chains {
  puts [format "chain %2d  %-6s %5d flops, ends on %s" $number $port [llength $chain] [[lindex $chain end] getName]]
}

puts "\n==== S1 to S2, every partition ===="
foreach part {0 2 1 3} {
  puts "\n---- u_part$part ----"
  report_checks -scenes slow -path_delay max -from $s1 -to [get_pins u_bcast/g_part?$part?.bc_s2_*/D] \
    -fields {slew cap fanout} -format full_clock_expanded -digits 3
}

puts "\n==== Worst paths ===="
report_checks -scenes slow -path_delay max -group_path_count 5 -format end -digits 3
report_checks -scenes slow -path_delay max -digits 3 -fields {slew cap fanout}

puts "\n==== Port paths ===="
foreach {label from to} {
  "frame link in"   {fl_valid fl_last fl_data[*]} {}
  "frame link out"  {} {fl_ready}
  "AHB in"          {haddr[*] htrans[*] hwrite hsize[*] hsel hready hwdata[*]} {}
  "AHB out"         {} {hrdata[*] hreadyout hresp}
  "volume in"       {vo_ready} {}
  "volume out"      {} {vo_valid vo_last vo_data[*]}
} {
  puts "\n---- $label ----"
  if {[llength $from]} {
    report_checks -scenes slow -path_delay max -from [get_ports $from] -format end -group_path_count 3 -digits 3
  } else {
    report_checks -scenes slow -path_delay max -to [get_ports $to] -format end -group_path_count 3 -digits 3
  }
}

puts "\n==== Partition pins ===="
foreach part {u_part0 u_part1 u_part2 u_part3} {
  puts "\n---- $part ----"
  report_checks -scenes slow -path_delay max -to [get_pins $part/*] -format end -group_path_count 3 -digits 3
  report_checks -scenes slow -path_delay max -from [get_pins $part/*] -format end -group_path_count 3 -digits 3
}

puts "\n==== Hold, fast corner ===="
report_checks -scenes fast -path_delay min -format end -group_path_count 5 -digits 3

utl::teeFileEnd

# ----------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------

# Trial global route
utl::teeFileAppendBegin $report
puts "\n==== Congestion (global route, not kept) ===="
global_route -verbose -allow_congestion -congestion_iterations 3 -congestion_report_file $reports/congestion.rpt
utl::teeFileEnd
