# ----------------------------------------------------------------------
# route.tcl: partition detailed route
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antenna.tcl

set report $::env(REPORT)
file delete $report
set markers $::env(STAGE_DIR)/reports/7_route_drc.rpt

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

route_detailed $markers

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

set antenna_report $::env(STAGE_DIR)/reports/7_route_antenna.rpt
set antenna_buffers [repair_routed_antennas $antenna_report $markers antenna]

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------

set marker_count 0
if {[file exists $markers]} {
  set handle [open $markers]
  set marker_count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

utl::teeFileBegin $report
check_antennas -report_file $antenna_report
puts "antenna buffers: $antenna_buffers"
puts "router markers: $marker_count"
utl::teeFileEnd

write_db $::env(OUT_DB)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Extraction rewrites the router's patches into wires that the router
# can no longer read, so it runs only after the checkpoint, and the final
# stage reads its SPEF for the repair. The kit's Magic-derived min and
# max rule files gave about three times the wire capacitance of its
# pattern rules through OpenRCX, so the pattern rules serve every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(STAGE_DIR)/7_route.spef
