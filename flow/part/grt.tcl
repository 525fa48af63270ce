# ----------------------------------------------------------------------
# grt.tcl: partition global route, repair and antenna diodes
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)

set report $::env(REPORT)
file delete $report
set congestion $::env(STAGE_DIR)/reports/6_congestion.rpt

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Layers and capacity come from common.tcl: Metal2 to Metal5, with
# adjustments of 0.65, 0.5 and 0.15. The router stops on any overflow.
global_route -congestion_report_file $congestion -verbose

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
utl::teeFileAppendBegin $report
puts "== slack before repair, global-route parasitics"
report_checks -path_delay max -scenes slow -format slack_only -digits 3
report_checks -path_delay min -scenes slow -format slack_only -digits 3
report_checks -path_delay min -scenes fast -format slack_only -digits 3
utl::teeFileEnd

global_route -start_incremental
# As in placement, the functional constraints hold the test controls by
# case analysis, and repair_design leaves a constant net alone: scan_en, which reaches
# about 2,200 scan enables, kept one driver and 127 ns of slew (run
# part-route-3, first try). Shift times both nets, so they are lifted
# for the electrical repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
# No setup repair here: the global-route estimate read -2.480 ns at slow
# before its repair and -0.850 ns after it, where the route stage's
# extraction of the same build read +0.861 ns (run part-route-5). That
# repair upsized 278 cells and added 66 buffers, about 1,400 um2, for
# misses that the extraction does not show. Setup is repaired on the
# extraction in the final stage.
repair_timing -hold -hold_margin 0.05 -max_utilization 62
detailed_placement

# The incremental route of the repair overflowed in run part-route-3
# (GRT-0116) where the first route had none. Its overflow is read from
# its congestion table, and an overflowing result is routed again whole,
# which spreads the crowded nets and stops on any overflow left.
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  utl::error FLW 62 "no congestion table in the incremental route's log"
}
utl::report "overflow after the repair's incremental route: $overflow"
if {$overflow > 0} {
  global_route -congestion_report_file $congestion -verbose
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $::env(STAGE_DIR)/reports/6_antenna.rpt

global_connect
check_supply_pins

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing

utl::teeFileAppendBegin $report
puts "\n== slack after repair, global-route parasitics"
foreach corner {slow fast} {
  puts "-- $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  puts "tns max [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]]"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
  puts "tns min [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]"
}
report_design_area
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

write_db $::env(OUT_DB)
