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

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

set antenna_report $::env(STAGE_DIR)/reports/7_route_antenna.rpt

proc violating_pins {report} {
  set pins {}
  set pin ""
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match "*VIOLATED*" $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}

# Diodes on the nets that still break the antenna rule, then another
# pass of the router over the changed nets.
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route \
    -output_drc      $markers \
    -droute_end_iter 64 \
    -save_guide_updates \
    -verbose         1
}

# A small gate at the end of a long Metal2 run stayed over the ratio
# through two more rounds of diodes, which the router had joined to
# another island of the net. Each such gate gets a sg13g2_buf_8 in
# front, whose larger input area brings the ratio under the limit.
check_antennas -report_file $antenna_report
set pins [violating_pins $antenna_report]
if {[llength $pins]} {
  global_route -start_incremental
  set index 0
  foreach name $pins {
    set pin [get_pins $name]
    set net [sta::sta_to_db_net [$pin net]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
      -buffer_name antenna_buffer_$index -net_name antenna_net_$index
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr index
  }
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc      $markers \
    -droute_end_iter 64 \
    -save_guide_updates \
    -verbose         1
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
check_antennas -report_file $antenna_report
puts "antenna buffers: [llength $pins]"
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
