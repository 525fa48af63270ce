# ----------------------------------------------------------------------
# final.tcl: top fill, netlist, parasitics and final timing
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)

set block   [ord::get_db_block]
set report  $::env(REPORT)
set reports [file dirname $report]
set stage   $::env(STAGE_DIR)
file delete $report

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Decap went in ahead of the router, so the fill list holds plain
# fillers only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops
# the router's patches.
write_db $::env(OUT_DB)
write_def $stage/7_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
  sg13g2_decap_4 sg13g2_decap_8} $stage/7_final.v

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# One extraction with the kit's OpenRCX pattern rules serves both
# corners, as for the partition: its Magic-derived min and max rules
# gave about three times the wire capacitance of the pattern rules. The
# sign-off extracts again with its own rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $stage/7_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage/7_final.spef
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

check_constrained $report

utl::teeFileAppendBegin $report
puts "\n==== Slack with extracted parasitics ===="
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%-5s setup wns %.3f tns %.3f   hold wns %.3f tns %.3f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 3
}
report_design_area
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
