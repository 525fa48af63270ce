# ----------------------------------------------------------------------
# place.tcl: partition placement, scan stitching and repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
read_constraints $::env(SDC)

set report $::env(REPORT)
file delete $report

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

set density 0.60
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/part/scan_stitch.tcl

# ----------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
detailed_placement

# Setup repair only. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 60
detailed_placement
check_placement -verbose
optimize_mirroring

# ----------------------------------------------------------------------
# Fatal checks
# ----------------------------------------------------------------------

global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
check_constrained $report

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

utl::teeFileAppendBegin $report
puts "\n== setup at the slow corner, 5% OCV, uncertainty 0.25 ns, ideal clock"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area
report_cell_usage
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
utl::teeFileEnd

write_db $::env(OUT_DB)

# Congestion estimate from a global route that may overflow. The
# checkpoint is written first, so that it carries no route guides.
global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/reports/4_congestion.rpt
