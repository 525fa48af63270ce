# ----------------------------------------------------------------------
# grt.tcl: top global route, antenna diodes and congestion
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/route_settings.tcl
spine_capacity
clock_layers
source $::env(FLOW_DIR)/top/keep_outs.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)

set block   [ord::get_db_block]
set report  $::env(REPORT)
set reports [file dirname $report]
file delete $report

# ----------------------------------------------------------------------
# Diodes at the partition edges
# ----------------------------------------------------------------------

# The partition abstract has no antenna areas, so check_antennas sees
# neither the gates behind its inputs nor the drivers behind its
# outputs. Every partition input gets a diode just outside its pin, and
# every top gate that a partition output drives gets one beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height   [ord::microns_to_dbu 3.78]
set diodes 0

# A diode that lands in a fence joins it, so the legalizer keeps it
# beside its pin instead of pushing it out.
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master partition_diode_$::diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $diode
        set group [$::block findGroup [$region getName]]
        if {$group ne "NULL"} { $group addInst $diode }
      }
    }
  }
  incr ::diodes
}

foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "vsa_part"} continue
  set part_box [$part getBBox]
  foreach iterm [$part getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set below [expr {[$box yMin] - [$part_box yMin] < $row_height}]
      add_diode $net [$box xMin] [expr {$below ? [$part_box yMin] - 2 * $row_height : [$part_box yMax] + $row_height}]
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $net $x $y
    }
  }
}
utl::report "partition antenna diodes: $diodes"

global_connect
clear_keep_outs
detailed_placement
check_placement -verbose

# The tree builder gives its root nets a non-default rule. When the
# router dropped such a rule to relieve congestion and the repair then
# rerouted the net incrementally, an edge's usage fell below zero and
# read 65,532 (GRT-0229 in run top-route-2's trial; GRT-0232 and a
# Metal5 demand of 264% in the partition). The rules are taken off.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::report "non-default rules taken off: $ndr_nets nets"

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set dbu          [$block getDbUnitsPerMicron]
set spine_bottom [[[$block findInst u_part0] getBBox] yMax]
set spine_top    [[[$block findInst u_part2] getBBox] yMin]
set spine_right  [[[$block findInst u_part1] getBBox] xMax]
set allowed [expr {[info exists ::env(GRT_OVERFLOW_LIMIT)] ? $::env(GRT_OVERFLOW_LIMIT) : 0}]

# Routes the whole design and appends its congestion table to the report.
# Every overflowing gcell counts toward the macro it lies over, the
# spine, the southeast region or the channels, and the nets through
# gcells over a macro are listed by count. A route that overflows by
# more than the limit is kept aside for diagnosis and stops the stage.
proc route_and_judge {label {fatal 1}} {
  global reports
  set congestion $reports/6_congestion_$label.rpt
  file delete $congestion
  utl::teeStringBegin
  global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $congestion
  return [judge_route $label [utl::teeStringEnd] $congestion $fatal]
}

# Judges the congestion table that a route printed. An incremental route
# writes no congestion report, so its overflow is not split by region.
proc judge_route {label route_log congestion {fatal 1}} {
  global block report reports dbu spine_bottom spine_top spine_right allowed

  set table ""
  set in_table 0
  foreach line [split $route_log "\n"] {
    if {[string match {*GRT-0096*} $line]} { set in_table 1 }
    if {$in_table} { append table $line "\n" }
    if {$in_table && [string match Total* $line]} { set in_table 0 }
  }
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $table]
  if {![llength $totals]} {
    utl::error FLW 60 "no congestion table in the global route log"
  }
  set overflow [lindex $totals end]

  set regions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend regions [$inst getName] [$inst getBBox] }
  }
  set tally {}
  set nets_over {}
  if {[file exists $congestion]} {
    set handle [open $congestion]
    set text [read $handle]
    close $handle
    foreach {match direction sources gcell_overflow x1 y1 x2 y2} [regexp -all -inline \
        {violation type: (\S+) congestion\s+srcs: ([^\n]*)\s+comment: capacity:\d+ usage:\d+ overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
      set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
      set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
      set where ""
      foreach {name box} $regions {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set where $name; break }
      }
      if {$where ne ""} {
        foreach source $sources { dict incr nets_over "$where [string range $source 4 end]" }
      } elseif {$y > $spine_bottom && $y < $spine_top && $x < $spine_right} {
        set where spine
      } elseif {$x >= $spine_right} {
        set where southeast
      } else {
        set where channels
      }
      dict incr tally "$where $direction" $gcell_overflow
    }
  }

  utl::teeFileAppendBegin $report
  puts "\n==== Global route, $label ====\n"
  puts -nonewline $table
  puts "\n---- Overflow by region ----"
  puts [format "%-44s %-11s %8s" region direction overflow]
  foreach key [lsort [dict keys $tally]] {
    puts [format "%-44s %-11s %8d" {*}$key [dict get $tally $key]]
  }
  puts "\n---- Nets through overflowing gcells over a macro ----"
  foreach {key count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $nets_over] 0 59] {
    puts [format "%-40s %s (%d gcells)" [lindex $key 0] [lindex $key 1] $count]
  }
  puts "\ntotal overflow $overflow"
  utl::teeFileEnd

  if {$overflow > $allowed && $fatal} {
    write_db [file rootname $::env(OUT_DB)]_congested.odb
    utl::error FLW 61 "global route ($label) overflows by $overflow (limit $allowed), see $report"
  }
  return $overflow
}

# The reserve of spine_capacity eases the detailed router; it is not a
# limit of the layers. A clean checkout's build (commit 2c7d4a3)
# overflowed here by one gcell on Metal5 in the southeast, with 17% of
# Metal5 used over the die, as its final stage had before. A route that
# overflows is routed once more with half the reserve (Metal3 0.15,
# Metal5 0.05), which the final stage takes too, and that route stops
# the stage on any overflow left.
if {[route_and_judge placed 0] > $allowed} {
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal5 0.05
  utl::report "top routing adjustment after an overflow: Metal3 0.15, Metal5 0.05"
  route_and_judge placed_half_reserve
}

# ----------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------

# Long spine nets come out of the route with several times the
# capacitance that placement estimated, so slew, fanout buffers and
# timing are repaired again on the routed wires, and each change is
# routed incrementally. The test controls are lifted for the slew
# repair, as in placement. A full route after the repair (run
# top-place-12's trial) moved other long nets: the ring's slot
# multiplexer then drove 1.1 mm to station S1 unbuffered, and slow
# setup read -1.909 ns where the repair had left +0.060 ns. The last
# route is therefore the incremental one, and it is judged as well.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design {*}[max_wire_args]
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
clear_keep_outs
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10 -skip_buffer_removal
# Rebuffer chains are not removed here: remove_buffers inside the
# incremental route crashed the router (signal 11 in
# GlobalRouter::removeNet, run top-route-2's trial). Placement and the
# tree stage remove them.
#
# Hold is not repaired here. The global route's estimate gives the clock
# nets the signal layers' raised capacitance and reads the registers
# 3.05 to 4.29 ns at slow where the route's extraction reads 2.83 to
# 3.48 ns (trial top-route-8), so its skew is false: 58 to 72 of the 83
# delay cells that it added in release 1.2 were not needed on the
# sign-off's parasitics, and in trial top-route-7 it added 1,114 against
# a worst slack of -2.036 ns that the extraction did not show. The tree
# stage pads on the placement estimate, and the final stage on the
# route's extraction.
clear_keep_outs
detailed_placement
check_placement -verbose
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
# An overflowing incremental route is replaced by a full route with half
# the reserve, which stops the stage on any overflow left.
if {[judge_route repaired [utl::teeStringEnd] "" 0] > $allowed} {
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal5 0.05
  utl::report "top routing adjustment after an overflow: Metal3 0.15, Metal5 0.05"
  route_and_judge repaired_full
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/6_antenna.rpt

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Parasitics are estimated before global_connect, after which the router
# no longer offers its routes to the estimate.
estimate_parasitics -global_routing
check_constrained $report

utl::teeFileAppendBegin $report
slack_line "Slack at global route"
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

global_connect
check_placement -verbose
check_supply_pins

write_db $::env(OUT_DB)
