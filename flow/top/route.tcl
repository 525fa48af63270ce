# ----------------------------------------------------------------------
# route.tcl: top decap and detailed route
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)

set block   [ord::get_db_block]
set report  $::env(REPORT)
set reports [file dirname $report]
file delete $report

# ----------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------

# Decap goes in before detailed routing, where IHP's Metal1 rules stay
# clean. Values are um2 of gate area from the kit's netlists.
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap 10000 -cells {sg13g2_decap_8 2.84 sg13g2_decap_4 1.42} -net VDD
global_connect
check_placement -verbose
check_supply_pins

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# Signals off TopMetal2
source $::env(FLOW_DIR)/antenna.tcl
source $::env(FLOW_DIR)/top/keep_outs.tcl
set markers $reports/7_route_drc.rpt
route_detailed $markers

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The routed wires are checked again, because the diodes were placed
# against guides.
set antenna_report $reports/7_route_antenna.rpt
set antenna_buffers [repair_routed_antennas $antenna_report $markers route_antenna]
check_antennas -report_file $antenna_report

write_db $::env(OUT_DB)

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set violations 0
if {[file exists $reports/7_route_drc.rpt]} {
  set handle [open $reports/7_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set decaps 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} { incr decaps }
}

utl::teeFileAppendBegin $report
puts "decap cells $decaps"
puts "antenna buffers $antenna_buffers"
puts "router violations $violations"
utl::teeFileEnd

if {$violations} {
  utl::error FLW 70 "detailed route leaves $violations violations, see $reports/7_route_drc.rpt"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Extraction runs after the checkpoint, because it rewrites the router's
# patches into wires that the router can no longer read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(STAGE_DIR)/7_route.spef
