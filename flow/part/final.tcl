# ----------------------------------------------------------------------
# final.tcl: partition repair on extraction, fill and final views
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antenna.tcl
source $::env(FLOW_DIR)/repair.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)

set report $::env(REPORT)
file delete $report
set stage $::env(STAGE_DIR)
set block [ord::get_db_block]

proc read_parasitics {spef} {
  read_corner_spef $spef
}

proc slack_summary {title} {
  puts "\n== $title"
  foreach corner {slow fast} {
    puts "-- $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    puts "tns max [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]]"
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
    puts "tns min [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]"
  }
}

# ----------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------

# Long wires on small drivers only show after extraction (WNS -0.85 ns
# at slow on the routed database against +0.04 ns at global route). The
# SPEF comes from the route stage, because extraction in this session
# would leave wires that the router rejects (DRT-1010). A setup margin
# of 0.15 ns still left -0.41 ns at the sign-off's maximum RC, and one
# of 0.45 ns gave -1.06 ns after the reroute.
# The placement estimate comes first, so that the nets that the repair
# changes are estimated: the SPEF then replaces it on every routed net.
# Without it the resizer timed new nets by wire-load models (EST-0027),
# found no setup violation, and a clean checkout's build (commit
# ef56703) read -0.310 ns of recovery at slow once extracted.
estimate_parasitics -placement
read_parasitics $stage/7_route.spef
utl::teeFileBegin $report
slack_summary "slack of the routed database, extracted"
utl::teeFileEnd

# Nets that the repair changes are estimated, not extracted, with the
# 0.30 fF/um that common.tcl sets (the extraction's figure for long
# signal nets) at each corner's factor, and slew and load keep a margin
# of 20%. A margin of 40% rerouted twice the nets and lost 0.3 ns of
# setup.

# The tree builder gives its nets non-default rules. With them, the
# incremental route after this repair stopped on congestion (GRT-0232,
# run part-route-3) and a route from scratch undid the repair; with the
# rules taken off (217 nets) the same incremental route had no overflow.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}

set before [net_signatures]
global_route -start_incremental

# ----------------------------------------------------------------------
# SRAM clock taps on the extracted tree
# ----------------------------------------------------------------------

# The tree stage aims each SRAM's tap 0.40 ns ahead of the registers'
# mean on the placement estimate. Two branch nets of the tree run round
# the SRAMs on the routed database (clknet_1_0_0_clk_regs: 1,050 um of
# wire for 413 um between its pins, 0.20 pF at slow), which the estimate
# does not see, and the peak-hold banks came out 0.185 and 0.296 ns
# ahead on the sign-off's extraction (run part-route-5) where the tree
# stage had read 0.298 and 0.409. The route stage's extraction gave the
# same leads as the sign-off's there to the picosecond, so each tap is
# aimed again here on it. A tap more than 0.05 ns off its aim moves to
# the tree net and buffer size whose predicted arrival is nearest: the
# arrival at the net's nearest load pin, extracted, plus 0.2 ps a micron
# of wire to the tap, plus the tap's own delay at that size. Nets with 8
# loads and nets behind clock gates are not tried.
proc slow_clock_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrival clk slow]]
}

proc reaim_sram_taps {aim tolerance reach_um} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set masters [lmap name {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {[ord::get_db] findMaster $name}]
  set tree_nets {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_[^/]*_clk(_regs)?$} [$net getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads < 8} { lappend tree_nets $net }
  }
  set lines {}
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set clock_pin [$sram findITerm A_CLK]
    set tap [[[$clock_pin getNet] getFirstOutput] getInst]
    set tap_input [$tap findITerm A]
    set source [$tap_input getNet]
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival clk slow]
    set target [expr {$mean - $aim}]
    set sram_sta [get_pins [$sram getName]/A_CLK]
    set tap_sta [get_pins [$tap getName]/A]
    set arrival [slow_clock_arrival $sram_sta]
    set lead [expr {$mean - $arrival}]
    if {abs($lead - $aim) <= $tolerance} {
      lappend lines [format "%-26s %.3f ns ahead, kept on %s" [$sram getName] $lead [$source getName]]
      continue
    }
    # The tap's delay at each size, on its own extracted wires.
    set original [$tap getMaster]
    set delays {}
    foreach master $masters {
      $tap swapMaster $master
      sta::worst_slack_cmd max
      dict set delays $master [expr {[slow_clock_arrival $sram_sta] - [slow_clock_arrival $tap_sta]}]
    }
    $tap swapMaster $original
    sta::worst_slack_cmd max
    lassign [$tap_input getAvgXY] found tap_x tap_y
    set best [list $source $original $arrival]
    foreach net $tree_nets {
      set nearest ""
      foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq $tap_input} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance > $reach} continue
        set at [expr {[slow_clock_arrival $pin] + 0.0002 * [ord::dbu_to_microns $distance]}]
        if {$nearest eq "" || $at < $nearest} { set nearest $at }
      }
      if {$nearest eq ""} continue
      foreach master $masters {
        set predicted [expr {$nearest + [dict get $delays $master]}]
        if {abs($predicted - $target) < abs([lindex $best 2] - $target)} {
          set best [list $net $master $predicted]
        }
      }
    }
    lassign $best net master predicted
    if {abs($arrival - $target) - abs($predicted - $target) < 0.03} {
      lappend lines [format "%-26s %.3f ns ahead, kept on %s (no net within %d um does better)" \
        [$sram getName] $lead [$source getName] $reach_um]
      continue
    }
    $tap_input disconnect
    $tap swapMaster $master
    $tap_input connect $net
    lappend lines [format "%-26s %.3f ns ahead on %s, moved to %s on %s, %.3f ns ahead predicted" \
      [$sram getName] $lead [$source getName] [$master getName] [$net getName] [expr {$mean - $predicted}]]
  }
  return $lines
}

set tap_lines [reaim_sram_taps 0.40 0.05 200]
# The taps were moved in the database, which left the estimator's state
# inconsistent for the repairs below (EST-0104 at the first port buffer,
# trial part-trial-F), so the parasitics are read again as at the start.
estimate_parasitics -placement
read_parasitics $stage/7_route.spef
utl::teeFileAppendBegin $report
puts "\n== SRAM clock taps, aimed 0.40 ns ahead on the route stage's extraction (slow)"
foreach line $tap_lines { puts $line }
utl::teeFileEnd

# Clock drivers on buf_4 whose pins see more than 0.20 ns of slew at
# slow on the routed wires become buf_8 once the repairs are done. The
# tree stage puts the gated clocks' buffers on buf_4, and four of them,
# each on five registers spread along a node, gave 154 to 203 ps at
# typical where the sign-off allows 150 (release build's first
# sign-off); slow reads 1.68 times typical there. A swap ahead of the
# repairs left them an inconsistent parasitics state (EST-0104).
set weak_clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_4"} continue
  set worst 0.0
  foreach pin [get_pins -of_objects [sta::find_net [$net getName]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  if {$worst > 0.20} { lappend weak_clock_drivers [$driver getInst] }
}

# Every output port is driven by a buffer. The repair had taken the
# buffers off dr_data[58] and scan_out[1], which a register then drove
# straight (sign-off port_buffers, run part-route-3); delay cells count
# as buffers. The buffers go in ahead of the repairs, which then time
# them (a buf_4 added after the hold repair left dr_data[58] 0.0175 ns
# short of output hold at fast in that run), and the setup repair keeps
# every buffer (-skip_buffer_removal). Marking the output buffers
# dont_touch instead stopped the hold repair (RSZ-3009 on
# u_peak/parity_error, whose only load was its port buffer).
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [[$bterm getNet] getName]] \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
  }
}


# Removal at the few reset pins nearest the port's buffer missed at fast
# (-0.13 ns on u_pctl/read_addr_q[5] in the routed database of run
# part-route-3), and the hold repair fixed it with delay cells at the
# root of the reset tree, which cost every recovery path 2.7 ns (-1.40
# ns at slow). Each reset pin with less than 0.1 ns of removal slack
# gets a delay cell of its own first, and the port's net is kept from
# the repair.
set removal_pads 0
foreach pin [get_pins -hierarchical */RESET_B] {
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack >= 0.1} continue
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -buffer_name removal_pad_$removal_pads -net_name removal_pad_$removal_pads
  incr removal_pads
}
set reset_net [get_nets rst_n]
set_dont_touch $reset_net
# As in placement, the test controls' case analysis is lifted for the
# electrical repair, so their nets keep within the fanout limit.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 62 -skip_buffer_removal
# The sign-off's extraction left one frame store A_DIN 0.034 ns short of
# hold at fast after a repair to 0.05 ns on the flow's (run
# part-route-3). The hold ECO after the route now mends such misses on
# the routed wires, so the margin stays at 0.05 ns.
repair_timing -hold -hold_margin 0.05 -max_utilization 62
unset_dont_touch $reset_net

# The removal pads and the hold buffers hang new loads on the reset tree
# (22 on its root buffer in run part-route-3), so the electrical repair
# runs once more over them.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Its buffers are timed once more: in a clean checkout's build (commit
# a959b8a) it put a buf_1 on 0.176 pF in the reset tree, and recovery
# at slow read -0.310 ns on the final database.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization 62 -skip_buffer_removal
# Hold is repaired last: after these two repairs a clean checkout's
# build (commit 6726d58) read -0.050 ns at fast on a frame store A_DIN,
# behind a slew buffer of the second electrical repair. With a margin of
# 0.1 ns here the next build (commit 2c7d4a3) read -0.015 ns at fast
# once routed and extracted, on u_peak's bank B A_DIN[33]. A margin of
# 0.15 ns then met hold, but padded every endpoint within it: this
# stage added 262 delay cells, 4,270 um2 or 0.30% of the core, in run
# part-route-5. The margin is 0.05 ns, and the hold ECO after the route
# pads what the route leaves under 0.02 ns.
set_dont_touch $reset_net
repair_timing -hold -hold_margin 0.05 -max_utilization 62
unset_dont_touch $reset_net
set strong_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach inst $weak_clock_drivers { $inst swapMaster $strong_master }
set clock_upsized [llength $weak_clock_drivers]
utl::report "clock drivers upsized for slew: $clock_upsized"
detailed_placement

set rerouted [destroy_changed_wires $before]
global_route -end_incremental
route_detailed $stage/reports/7_final_drc.rpt

# Antennas as in the route stage
set antenna_report $stage/reports/7_final_antenna.rpt
set antenna_buffers [repair_routed_antennas $antenna_report $stage/reports/7_final_drc.rpt final_antenna]

# Hold on the routed wires (flow/repair.tcl). Endpoints under 0.02 ns
# are padded: flat timing reads hold inside a block a few picoseconds
# worse than the block alone ('signoff help closing').
define_process_corner -ext_model_index 0 X
lassign [hold_eco $stage/7_final_eco.spef $stage/reports/7_final_drc.rpt 0.02 {} {}] \
  electrical hold_misses eco_cells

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

utl::teeFileAppendBegin $report
puts "\nnon-default rules taken off: $ndr_nets nets"
puts "clock drivers upsized for slew: $clock_upsized"
puts "nets rerouted after repair: $rerouted"
puts "reset pins padded for removal: $removal_pads"
puts "output ports given a buffer: $port_buffers"
puts "antenna buffers: $antenna_buffers"
puts "slew and load misses on the routed database: $electrical"
puts "hold misses on the routed database: $hold_misses, delay cells added: $eco_cells"
check_antennas -report_file $antenna_report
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
# Parasitics and reports
# ----------------------------------------------------------------------

# One extraction with the pattern rules serves every corner (the
# process corner was defined for the hold ECO).
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $stage/7_final.spef
read_parasitics $stage/7_final.spef

utl::teeFileAppendBegin $report
slack_summary "slack of the final database, extracted"
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 3
}
report_design_area
report_cell_usage
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
