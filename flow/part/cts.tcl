# ----------------------------------------------------------------------
# cts.tcl: partition clock tree, SRAM clock taps and repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
read_constraints $::env(SDC)

set report $::env(REPORT)
file delete $report
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The SRAM clock pins leave the clock net while the tree is built, so the
# tree balances only registers and clock gates. They are tapped early
# below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# Liberty's fanout limit of 8 holds on the tree too, so leaf clusters
# take at most 8 sinks, which a buf_4 drives (the builder's own choice,
# buf_8, took 4,300 um2 for 183 leaves in run part-route-4). Level
# balancing was left off because it added 0.2 ns of skew across the
# 1.47 mm height.
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_buffer       sg13g2_buf_4 \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers     150 \
  -repair_clock_nets

set_propagated_clock [all_clocks]

# Each geometry node's two gated clocks reach 10 or 11 registers through
# three buffers, which the builder makes root buffers (buf_16). Those 306
# buffers held 13,900 um2, about 1% of the core (run part-route-4), and
# buf_4 drives their two or six loads.
set gated_resized 0
set small_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
  if {![regexp {^clkbuf_.*g_node.*\.(law|sample)_clk$} [$inst getName]]} continue
  $inst swapMaster $small_master
  incr gated_resized
}
utl::report "gated clock buffers resized to sg13g2_buf_4: $gated_resized"
estimate_parasitics -placement

# ----------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------

# Each SRAM clock pin gets a buffer beside it, fed from the register
# tree net that brings it nearest 0.4 ns ahead of the registers' mean
# arrival at the slow corner. Nets behind clock gates and nets that
# already drive 8 loads are not tried.
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrival clk slow]]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

set sram_lead   0.40
set tap_reach   [ord::microns_to_dbu 300]
set row_height  [ord::microns_to_dbu 3.78]
set tap_master  [[ord::get_db] findMaster sg13g2_buf_4]
set tap_masters [lmap name {sg13g2_buf_2 sg13g2_buf_8} {[ord::get_db] findMaster $name}]
set tree_nets   {}
foreach net [$block getNets] {
  if {[regexp {^clknet_[^/]*_clk(_regs)?$} [$net getName]] && [load_count $net] < 8} {
    lappend tree_nets $net
  }
}

set sram_target [expr {[mean_clock_arrival clk slow] - $sram_lead}]
set tap_summary {}
set tap_index 0
foreach clock_pin $sram_clock_pins {
  set sram [$clock_pin getInst]
  set pin_box [$clock_pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set below [expr {$pin_y - [[$sram getBBox] yMin] < [ord::microns_to_dbu 1]}]
  set tap_y [expr {$below ? $pin_y - $row_height : $pin_y}]

  set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$tap_index]
  $tap setLocation $pin_x $tap_y
  $tap setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block sram_clock_$tap_index]
  $leaf setSigType CLOCK
  [$tap findITerm X] connect $leaf
  $clock_pin connect $leaf
  set tap_input [$tap findITerm A]
  set sta_pin [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == input"]

  set ranked {}
  foreach net $tree_nets {
    set near 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $pin_x) + abs($y - $tap_y) < $tap_reach} { set near 1; break }
    }
    if {!$near} continue
    $tap_input connect $net
    estimate_parasitics -placement
    lappend ranked [list $net [expr {abs([slow_arrival $sta_pin] - $sram_target)}] $tap_master]
    $tap_input disconnect
  }
  if {![llength $ranked]} {
    utl::error FLW 40 "no tree net within reach of [$sram getName]/A_CLK"
  }

  # The nets come in steps of a buffer stage, so the four best are tried
  # again with a weaker and a stronger tap, about 0.05 ns either way.
  set ranked [lsort -real -index 1 $ranked]
  set best [lindex $ranked 0]
  foreach candidate [lrange $ranked 0 3] {
    set net [lindex $candidate 0]
    $tap_input connect $net
    foreach master $tap_masters {
      $tap swapMaster $master
      estimate_parasitics -placement
      set error [expr {abs([slow_arrival $sta_pin] - $sram_target)}]
      if {$error < [lindex $best 1]} { set best [list $net $error $master] }
    }
    $tap_input disconnect
  }
  $tap swapMaster [lindex $best 2]
  $tap_input connect [lindex $best 0]
  lappend tap_summary [list [$sram getName] [$leaf getName] [[lindex $best 0] getName]]
  incr tap_index
}
estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------

# The builder hangs a few registers and clock gates straight on a branch
# net whose buffer stands across an SRAM from them: u_peak's
# vb_b_dout_q[33] sat 350 um from its driver and its clock pin reached
# 191.5 ps at typical against 150 (run part-route-2). Every register or
# clock gate more than 120 um from its clock driver gets a buffer of its
# own beside it (flow/repair.tcl, which the top shares). The buffers
# stay on buf_4: on buf_2, whose input gate is smaller, the antenna
# repair put six diodes on one gated clock net with five of them, and
# its driver saw a fanout of 11 against 8 (trial part-trial-F).
buffer_far_sinks 120 sg13g2_buf_4 clk_far
estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# With the tree built the constraints count the port budgets from the
# registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 62
repair_timing -hold -hold_margin 0.05 -max_utilization 62
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
estimate_parasitics -placement
check_constrained $report

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

utl::teeFileAppendBegin $report
puts "\n== slack after the tree, placement parasitics"
foreach corner {slow fast} {
  puts "-- $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  puts "tns max [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]]"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
  puts "tns min [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]"
  report_clock_skew -setup -scenes $corner -digits 3
  report_clock_skew -hold -scenes $corner -digits 3
}

puts "\n== clock arrival at the registers and the SRAM clock pins"
lassign [::clock_arrival::measure clk] name register_pins means
foreach corner {slow fast} {
  set arrivals {}
  dict for {pin corners} $register_pins { lappend arrivals [dict get $corners $corner] }
  set mean [dict get $means $corner]
  puts [format "%-5s registers   mean %.3f  min %.3f  max %.3f ns" $corner \
    [sta::time_sta_ui $mean] [sta::time_sta_ui [tcl::mathfunc::min {*}$arrivals]] \
    [sta::time_sta_ui [tcl::mathfunc::max {*}$arrivals]]]
  foreach tap $tap_summary {
    lassign $tap sram leaf net
    set pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
    puts [format "%-5s %-26s %.3f ns, %.3f ns ahead, from %s" $corner $sram \
      [sta::time_sta_ui $arrival] [sta::time_sta_ui [expr {$mean - $arrival}]] $net]
  }
}

report_design_area
report_cell_usage
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

write_db $::env(OUT_DB)
