# ----------------------------------------------------------------------
# route.tcl: partition detailed route
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set report $::env(REPORT)
file delete $report
set markers $::env(STAGE_DIR)/reports/7_route_drc.rpt

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route \
  -output_drc      $markers \
  -droute_end_iter 64 \
  -save_guide_updates \
  -verbose         1

# Diodes on the nets that still break the antenna rule, then another
# pass of the router over the changed nets. One round left two nets
# over the Metal2 ratio, so up to three are run.
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  detailed_route \
    -output_drc      $markers \
    -droute_end_iter 64 \
    -save_guide_updates \
    -verbose         1
  incr antenna_round
}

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
check_antennas -report_file $::env(STAGE_DIR)/reports/7_route_antenna.rpt
puts "router markers: $marker_count"
utl::teeFileEnd

write_db $::env(OUT_DB)
