# ----------------------------------------------------------------------
# grt.tcl: top global route, antenna diodes and congestion
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/route_settings.tcl
spine_capacity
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

# The partition abstract has no antenna areas, so check_antennas cannot
# see across its pins. Every partition input gets a diode outside its pin,
# and every top gate driven by a partition output gets one beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height   [ord::microns_to_dbu 3.78]
set diodes 0

# A diode in a fence joins it, so the legalizer keeps it by its pin.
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

# The tree builder's non-default rules are taken off the root nets. When
# the router dropped one and the repair rerouted the net, an edge's usage
# wrapped to 65,532 (GRT-0229 in a trial of run top-route-2).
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

# Full route with congestion table by region
proc route_and_judge {label {fatal 1}} {
  global reports
  set congestion $reports/6_congestion_$label.rpt
  file delete $congestion
  utl::teeStringBegin
  global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $congestion
  return [judge_route $label [utl::teeStringEnd] $congestion $fatal]
}

# Congestion judgement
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

# An overflowing route is routed once more with half the spine_capacity
# reserve (Metal3 0.15, Metal5 0.05), which the final stage takes too. The
# reserve only eases the detailed router, and commit 2c7d4a3's build
# overflowed here by one gcell on Metal5.
if {[route_and_judge placed 0] > $allowed} {
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal5 0.05
  utl::report "top routing adjustment after an overflow: Metal3 0.15, Metal5 0.05"
  route_and_judge placed_half_reserve
}

# ----------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------

# Long spine nets are repaired again on the routed wires, because they
# come out with several times their placement capacitance. The last route
# must be incremental, because a full route after the repair moved other
# long nets and took slow setup from +0.060 to -1.909 ns (trial of run
# top-place-12).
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
# Rebuffer chains are not removed here, because remove_buffers inside the
# incremental route crashed the router (signal 11 in
# GlobalRouter::removeNet, trial of run top-route-2).
#
# Hold is not repaired here, because the global route's estimate gives
# the clock nets false skew. In trial top-route-7 it added 1,114 delay
# cells against a worst slack of -2.036 ns that the extraction did not
# show.
clear_keep_outs
detailed_placement
check_placement -verbose
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
# Full route fallback on overflow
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
