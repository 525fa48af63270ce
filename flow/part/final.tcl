# ----------------------------------------------------------------------
# final.tcl: partition fill, checks, netlist, DEF and parasitics
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)

set report $::env(REPORT)
file delete $report
set stage $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Plain fill only. Decap cells in the rows after routing break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supply_pins
check_placement -verbose

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

utl::teeFileBegin $report
check_antennas -report_file $stage/reports/7_final_antenna.rpt
utl::teeFileEnd
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------
# Checkpoint, DEF and netlist
# ----------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db $::env(OUT_DB)
write_def $stage/7_final.def
write_verilog $stage/7_final.v

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# One SPEF a corner: maximum RC for slow, minimum for fast, nominal for
# typical, from the kit's OpenRCX rules.
set rules_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
set corner_rules {slow max fast min typ nom}

define_process_corner -ext_model_index 0 X
foreach corner $corner_names {
  extract_parasitics -ext_model_file $rules_dir/ihp-sg13g2.[dict get $corner_rules $corner].magic.rules
  write_spef $stage/7_final_$corner.spef
}
foreach corner $corner_names {
  read_spef -corner $corner $stage/7_final_$corner.spef
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

utl::teeFileAppendBegin $report
puts "\n== slack with extracted parasitics"
foreach corner {slow fast} {
  puts "-- $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  puts "tns max [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]]"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
  puts "tns min [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]"
  report_clock_skew -setup -scenes $corner -digits 3
}
report_design_area
report_cell_usage
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
