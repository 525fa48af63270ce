# ----------------------------------------------------------------------
# final.tcl: top fill, netlist, parasitics and final timing
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/route_settings.tcl
source $::env(FLOW_DIR)/../scripts/register_pin.tcl
source $::env(FLOW_DIR)/top/taps.tcl
source $::env(FLOW_DIR)/top/port_registers.tcl
source $::env(FLOW_DIR)/top/clock_slew.tcl
spine_capacity
# The spine_capacity reserve is halved here (Metal3 0.15, Metal5 0.05).
# With the full reserve the incremental route of commit 6362db1's build
# overflowed by 62 gcells, and the detailed router refuses congested
# guides (DRT-0352).
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal5 0.05
utl::report "top routing adjustment for the final stage: Metal3 0.15, Metal5 0.05"
set ::clock_tree_built 1

set block   [ord::get_db_block]
set report  $::env(REPORT)
set reports [file dirname $report]
set stage   $::env(STAGE_DIR)
source $::env(FLOW_DIR)/antenna.tcl
source $::env(FLOW_DIR)/top/keep_outs.tcl
source $::env(FLOW_DIR)/top/macro_antennas.tcl

# The stage runs in three sessions, repair (PHASE=repair), ECO (PHASE=eco)
# and close (PHASE=close). In one session the antenna buffers stopped on
# EST-0104 once the repair's placement estimate had been made (commit
# c157fd3's build), and without that estimate new nets were timed by
# wire-load models.
set phase $::env(PHASE)
if {$phase ni {repair eco close}} {
  utl::error FLW 65 "PHASE must be repair, eco or close, not '$phase'"
}

set markers $reports/7_final_drc.rpt

# The routed database is extracted in a session of its own on a copy,
# because extraction rewrites the router's patches and the next detailed
# route then refuses them (DRT-1010 on 31 wires, run release-2).
proc extract_copy {stage spef} {
  set copy $stage/7_final_eco_check.odb
  set script $stage/7_final_eco_check.tcl
  write_db $copy
  set handle [open $script w]
  puts $handle "read_db $copy"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
  puts $handle "write_spef $spef"
  close $handle
  if {[catch {exec openroad -no_init -threads 1 -exit $script >& $stage/logs/[file rootname [file tail $spef]].log} message]} {
    utl::error FLW 68 "extraction of the routed copy failed: $message"
  }
  file delete $copy $script
  if {![file exists $spef]} {
    utl::error FLW 69 "extraction of the routed copy wrote no $spef"
  }
}

if {$phase eq "repair"} {
file delete $report

# ----------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------

# Long spine and southeast nets are repaired once more on the route
# stage's SPEF. The placement estimate is made first, so that new nets are
# estimated rather than timed by wire-load models (EST-0027).
estimate_parasitics -placement
read_corner_spef $stage/7_route.spef

# The constraints are read after the extraction, because every port
# budget counts from the register nearest the clock's mean arrival when
# the file is read. Read ahead of it, that register's clock was 0.15 ns
# before the extracted mean at slow (run release-4), so the hold repair
# padded hready with 0.70 ns that the sign-off then missed in setup.
read_constraints $::env(SDC)

utl::teeFileBegin $report
slack_line "Slack of the routed database, extracted"
utl::teeFileEnd

set before [net_signatures]
set masters_before [instance_masters]

# The early taps are aimed again on the route's extraction, ahead of the
# buffer removal below. The parasitics are then read again, because the
# edits leave the estimator inconsistent (EST-0104). Their effect is
# measured by the sign-off's extraction and the clock check, not here.
set port_offsets [read_port_offsets $::env(PART_PORTS_SLOW)]
set part_lead [insertion_delay $::env(PART_CLOCK_SLOW)]
utl::teeFileAppendBegin $report
clock_plan_lines "Clock at slow on the route's extraction, before the taps are aimed again"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vsa_part"} continue
  lassign [port_pair_range [$inst getName]] low high count
  set part_mean [partition_arrival [get_pins [$inst getName]/clk] $part_lead]
  puts [format "%-8s %4d register pairs, partition register less top register %+.3f to %+.3f ns" \
    [$inst getName] $count [expr {$part_mean + $low}] [expr {$part_mean + $high}]]
}
utl::teeFileEnd
proc resync_parasitics {} {
  estimate_parasitics -placement
  read_corner_spef $::stage/7_route.spef
}
# This aim moves taps and changes their drive but adds or removes no
# stage (stages 0). The route stage's extraction put u_part1 0.13 ns
# early, this aim gave its tap a stage, and the routed rounds then found
# it up to 0.09 ns late with no stage that they may remove, in runs
# top-route-10 and release 1.7's first builds. The rounds add stages
# where the plan's own extraction asks for them.
lassign [reaim_routed_taps $part_lead 0.40 0.03 0.11 resync_parasitics 0 0.5] tap_lines tap_added tap_removed
utl::teeFileAppendBegin $report
puts "\n==== Early taps aimed again ===="
puts [join $tap_lines "\n"]
puts "tap stages added: $tap_added, removed: $tap_removed"
utl::teeFileEnd
resync_parasitics

# Rebuffer chains are removed before the incremental route starts, because
# remove_buffers inside one crashed the router (signal 11 in
# GlobalRouter::removeNet, trial of run top-route-2). The changed nets are
# marked for the route by taking one load off and on again.
set chain_buffers [remove_rebuffer_chains]
set chained_nets {}
if {$chain_buffers} {
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend chained_nets $name }
  }
}

# The repair's changes are routed incrementally, so that the clock nets
# keep their wires. A full reroute (commit 6362db1's build) moved the
# clock wires and took fast hold from -0.061 to -0.417 ns. The test
# controls keep their case analysis here, because lifting it inside an
# incremental route left congested guides (DRT-0352).
global_route -start_incremental
foreach name $chained_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $net
    break
  }
}
repair_design -slew_margin 20 -cap_margin 20 {*}[max_wire_args]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 10 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05
set locked [lock_unchanged $masters_before]
clear_keep_outs
detailed_placement
unlock $locked

set changed_nets {}
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed_nets $name }
}
set rerouted [destroy_changed_wires $before]

# Full route fallback on overflow
proc route_overflow {route_log} {
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log]
  if {![llength $totals]} {
    utl::error FLW 63 "no congestion table in the final global route's log"
  }
  return [lindex $totals end]
}
# An overflowing incremental route gets a second one that also rips up
# every signal net near a changed net (10 um margin), so the router can
# spread them. A full route after one overflow ended with 116 gcells over
# in a trial on run part-route-6's partitions.
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} { return {} }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc spread_round {block changed margin_um} {
  set margin [ord::microns_to_dbu $margin_um]
  set regions {}
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set box [pin_box $net]
    if {![llength $box]} continue
    lassign $box x0 y0 x1 y1
    lappend regions [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getName] in $changed} continue
    set box [pin_box $net]
    if {![llength $box]} continue
    lassign $box x0 y0 x1 y1
    set meets 0
    foreach region $regions {
      lassign $region rx0 ry0 rx1 ry1
      if {$x0 <= $rx1 && $x1 >= $rx0 && $y0 <= $ry1 && $y1 >= $ry0} { set meets 1; break }
    }
    if {!$meets} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $net
      break
    }
    incr count
  }
  return $count
}

utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set overflow [route_overflow [utl::teeStringEnd]]
set first_overflow $overflow
utl::report "overflow of the incremental route: $overflow"

# Widened reroute, a fallback only. Its global route reroutes none of
# the ripped nets (GRT-0009, "rerouting 0 nets", in release 1.2), so
# the detailed router routes them again on their earlier guides.
set spread_nets 0
if {$overflow > 0} {
  utl::warn FLW 75 "fallback: widened reroute, since the incremental route overflows by $overflow gcells"
  global_route -start_incremental
  set spread_nets [spread_round $block $changed_nets 10]
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose
  set overflow [route_overflow [utl::teeStringEnd]]
  utl::report "fallback: overflow after the widened reroute of $spread_nets nets around the changes: $overflow"
}
if {$overflow > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -congestion_iterations 50 -verbose -congestion_report_file $reports/7_final_congestion.rpt
}
utl::teeFileAppendBegin $report
puts "nets changed by the repair and routed incrementally: [llength $changed_nets]"
puts "overflow of the incremental route: $first_overflow"
puts "widened reroute (fallback): [expr {$spread_nets ? "ran, $spread_nets nets around the changes" : "not run"}]"
puts "full route but for the clock nets (fallback): [expr {$overflow > 0 ? "ran" : "not run"}]"
utl::teeFileEnd
route_detailed $markers

# ----------------------------------------------------------------------
# Hold ECO
# ----------------------------------------------------------------------

# The routed database is extracted and repaired for hold once more,
# because the hold repair above can misjudge routed paths and its delay
# cells can drive long wires (1.80 ns of slew on slot 1's A_ADDR[7] in run
# top-route-6).
file delete $stage/7_final_eco_check.spef
extract_copy $stage $stage/7_final_eco_check.spef
read_corner_spef $stage/7_final_eco_check.spef
set check_hold [llength [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0.01]]
set check_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::report "routed copy, extracted: $check_hold hold misses, $check_electrical slew and load misses"
set electrical 0
set hold_misses 0
set eco_cells 0
if {$check_hold || $check_electrical} {
  define_process_corner -ext_model_index 0 X
  lassign [hold_eco $stage/7_final_eco.spef $markers 0.01 [max_wire_args] clear_keep_outs] \
    electrical hold_misses eco_cells
}

# ----------------------------------------------------------------------
# Clock plan on the routed wires
# ----------------------------------------------------------------------

# The routed database is extracted after every round of tap moves and the
# taps are aimed again, at most three times, because new wires can land
# elsewhere (three ring SRAMs measured 0.15 ns off aim in a rebuild of
# release 1.2) and a move changes the load on its old and new nets, so
# each round adds one stage to a tap at most. The bounds keep 10 ps inside
# the clock check and the SDC's clock-path slew limit, and 20 ps inside
# port_clocks, whose register pairs the sign-off's extraction put up to
# 0.014 ns further apart than this one in run release-4. When
# every round misses, the round nearest the bounds goes on, and the close
# phase stops the stage if it lies outside them without the guard.
set plan_rounds 0
set port_registers_moved 0
set best_round -1
set best_excess 0.0
proc resync_parasitics {} {
  estimate_parasitics -placement
  read_corner_spef $::stage/7_final_plan.spef
}
for {set round 0} {1} {incr round} {
  file delete $stage/7_final_plan.spef
  extract_copy $stage $stage/7_final_plan.spef
  read_corner_spef $stage/7_final_plan.spef
  lassign [clock_plan_faults $part_lead 0.31 0.49 0.28 0.22] plan_lines plan_faults excess
  utl::teeFileAppendBegin $report
  puts "\n==== Clock plan on the routed wires, round $round ===="
  puts [join $plan_lines "\n"]
  puts "faults: [expr {[llength $plan_faults] ? [join $plan_faults {; }] : {none}}]"
  utl::teeFileEnd
  if {![llength $plan_faults]} break
  if {$best_round < 0 || $excess < $best_excess} {
    set best_round $round
    set best_excess $excess
    write_db $stage/7_final_best.odb
  }
  if {$round == 3} {
    utl::warn FLW 73 "clock plan missed after three rounds of aiming on the routed wires, by up to [format %.3f $best_excess] ns in round $best_round, whose database goes on to the close phase"
    break
  }
  incr plan_rounds
  set before [net_signatures]
  set masters_before [instance_masters]

  # Moves within 200 um come first, outside the incremental route, and
  # no stage is removed (remove_buffers in a session that has routed
  # crashed the router). Each net that a move changes is then marked for
  # the route by taking one load off and on again. Slew repairs and new
  # stages go in inside it, so that it routes their new nets (a net made
  # outside got no guide, DRT-0222).
  set lines {}
  set first_removed 0
  # A partition's tap is corrected by half its error here too, as in
  # the first aim: in run top-route-11 a full correction took u_part3
  # from 0.036 ns late through a drive change and a stage to 0.09 ns late,
  # a stage that no round may remove, and the stage missed the plan by
  # 2 ps on u_part3. The tolerance is halved with it (0.015 ns), since
  # the halved error is judged against it: with 0.03 ns u_part2 stayed
  # 0.042 ns early, and the stage stopped 3 ps over the plan on its
  # earliest pair (run top-route-12). The SRAM taps take the same
  # tolerance, well inside their 0.18 ns window.
  # Top registers with a pair more than 0.27 ns from zero move to
  # another tree net first, so that the aim below has room
  # (move_port_registers in port_registers.tcl).
  lassign [move_port_registers $part_lead 0.27 150] register_lines registers_moved
  lappend lines {*}$register_lines
  incr port_registers_moved $registers_moved
  if {$registers_moved} { resync_parasitics }
  if {[catch {reaim_routed_taps $part_lead 0.40 0.015 0.11 resync_parasitics 3 0.5 200} result]} {
    utl::warn FLW 77 "round $round: tap moves stopped: $result"
  } else {
    lappend lines {*}[lindex $result 0]
    set first_removed [lindex $result 2]
  }
  resync_parasitics
  global_route -start_incremental
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  if {[catch {repair_clock_slew 0.20 1 resync_parasitics} message]} {
    utl::warn FLW 76 "round $round: clock slew repair stopped: $message"
  }
  if {[catch {reaim_routed_taps $part_lead 0.40 0.015 0.11 resync_parasitics 2 0.5} result]} {
    utl::warn FLW 77 "round $round: tap stages stopped: $result"
    set result [list {} 0 0]
  }
  set result [list [concat $lines [lindex $result 0]] [lindex $result 1] [expr {[lindex $result 2] + $first_removed}]]
  lassign $result tap_lines added removed
  utl::teeFileAppendBegin $report
  puts [join $tap_lines "\n"]
  puts "tap stages added: $added, removed: $removed"
  utl::teeFileEnd
  set locked [lock_unchanged $masters_before]
  clear_keep_outs
  detailed_placement
  unlock $locked
  destroy_changed_wires $before
  global_route -end_incremental -allow_congestion
  route_detailed $markers
}

utl::teeFileAppendBegin $report
puts "rounds of aiming on the routed wires: $plan_rounds"
puts "top port registers moved to other tree nets: $port_registers_moved"
if {[llength $plan_faults]} {
  puts "plan missed in every round, round $best_round kept (largest excess [format %.3f $best_excess] ns)"
}
puts "rebuffer chain buffers removed: $chain_buffers"
puts "nets changed by the repair: $rerouted"
puts "slew and load misses on the routed database: $electrical"
puts "hold misses on the routed database: $hold_misses, delay cells added: $eco_cells"
utl::teeFileEnd
if {[llength $plan_faults]} {
  file copy -force $stage/7_final_best.odb $::env(OUT_DB)
} else {
  write_db $::env(OUT_DB)
}
file delete $stage/7_final_best.odb
exit
}

# ----------------------------------------------------------------------
# ECO on the routed database (second session)
# ----------------------------------------------------------------------

# The rounds of aiming move taps after the hold repair and the hold ECO
# have sized their delay cells, and the constraints' port reference is
# fixed when they are read. The routed database is therefore extracted
# again and timed in a session of its own, which reads the constraints on
# that extraction. In trial f1 the rounds left hold at fast 0.004 ns short
# on a ring SRAM's A_DIN, and 0.011 ns of setup at slow on hready behind
# the hold repair's 0.68 ns delay cell.
if {$phase eq "eco"} {
file delete $stage/7_final_late.spef
extract_copy $stage $stage/7_final_late.spef
estimate_parasitics -placement
read_corner_spef $stage/7_final_late.spef
read_constraints $::env(SDC)
utl::teeFileAppendBegin $report
slack_line "Slack after the rounds of aiming, extracted"
utl::teeFileEnd

# Delay cells on short setup paths
# A delay cell through which setup has under 0.1 ns left at slow takes the
# fastest delay cell that keeps 0.05 ns of hold through it. In trial f2
# sg13g2_dlygate4sd1_1 in place of the hold repair's cell on hready took
# setup from 0.035 to 0.437 ns and kept 0.154 ns of hold.
set delay_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set delay_lines {}
set swapped {}
foreach inst [$block getInsts] {
  set original [[$inst getMaster] getName]
  if {$original ni $delay_masters} continue
  set output [get_pins [$inst getName]/X]
  set setup [get_property $output slack_max]
  if {$setup >= 0.1} continue
  set chosen $original
  foreach name $delay_masters {
    $inst swapMaster [[ord::get_db] findMaster $name]
    if {[get_property $output slack_min] >= 0.05} {
      set chosen $name
      break
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $chosen]
  if {$chosen ne $original} {
    lappend delay_lines [format "%s %s to %s, setup %.3f to %.3f ns, hold %.3f ns" [$inst getName] \
      $original $chosen $setup [get_property $output slack_max] [get_property $output slack_min]]
    lappend swapped [list $inst $chosen]
  }
  $inst swapMaster [[ord::get_db] findMaster $original]
}

# A master swap leaves the estimator inconsistent (EST-0104), so the
# trials are undone and the extraction is read again.
estimate_parasitics -placement
read_corner_spef $stage/7_final_late.spef

# Hold misses left by the rounds
# Each endpoint under 0.01 ns of hold with at least 0.5 ns of setup gets
# a delay cell sized for 0.05 ns of hold. The cells are chosen on the
# extraction and inserted on the placement estimate made once the
# incremental route has started, because an insertion stopped on EST-0104
# otherwise.
set late_pins {}
foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0.01] {
  set pin [$end pin]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set name [get_full_name $pin]
  if {$setup < 0.5} {
    lappend delay_lines [format "%s hold %.3f ns left alone: setup %.3f ns" $name $hold $setup]
    continue
  }
  # Delay at fast: sd1 0.09, sd2 0.13, sd3 0.25 ns (trial f2)
  set need [expr {0.05 - $hold}]
  set master [expr {$need < 0.08 ? "sg13g2_dlygate4sd1_1" : ($need < 0.12 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd3_1")}]
  dict set late_pins $name [list $master $hold $setup]
}
set before [net_signatures]
set masters_before [instance_masters]
global_route -start_incremental
estimate_parasitics -placement

set late_cells 0
dict for {name choice} $late_pins {
  lassign $choice master hold setup
  set pin [get_pins $name]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  insert_buffer -buffer_cell $master -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name hold_eco_late_$late_cells -net_name hold_eco_late_net_$late_cells
  lappend delay_lines [format "%s hold %.3f ns, setup %.3f ns, %s added" $name $hold $setup $master]
  incr late_cells
}
foreach swap $swapped {
  lassign $swap inst master
  $inst swapMaster [[ord::get_db] findMaster $master]
  foreach name {A X} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $iterm disconnect
    $iterm connect $net
  }
}
set locked [lock_unchanged $masters_before]
clear_keep_outs
detailed_placement
unlock $locked
destroy_changed_wires $before
global_route -end_incremental -allow_congestion
if {[llength $swapped] || $late_cells} {
  route_detailed $markers
}
utl::teeFileAppendBegin $report
puts "\n==== ECO on the routed database ===="
puts [expr {[llength $delay_lines] ? [join $delay_lines "\n"] : "no delay cell changed, no hold miss"}]
puts "delay cells changed: [llength $swapped], added: $late_cells"
utl::teeFileEnd
write_db $::env(OUT_DB)
exit
}

# ----------------------------------------------------------------------
# Antennas (third session)
# ----------------------------------------------------------------------

# The antenna repair runs up to three rounds, because rerouted nets and
# the buffers' own inputs can break the rule again (4 nets left after one
# round in a trial).
# SRAM inputs first, so that the rounds below judge the buffers' nets too
# (macro_antennas.tcl).
lassign [buffer_macro_antennas 150 $markers final_sram_antenna $reports/7_final_sram_antenna.rpt] \
  sram_antenna_lines sram_antenna_buffers
utl::teeFileAppendBegin $report
puts "\n==== SRAM inputs against the strict antenna deck ===="
puts [join $sram_antenna_lines "\n"]
utl::teeFileEnd

set antenna_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set added [repair_routed_antennas $reports/7_final_antenna.rpt $markers final_antenna_r$round]
  incr antenna_buffers $added
  if {$added == 0} break
}

set violations 0
if {[file exists $markers]} {
  set handle [open $markers]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
utl::teeFileAppendBegin $report
puts "SRAM input buffers against the strict deck: $sram_antenna_buffers"
puts "antenna buffers: $antenna_buffers"
puts "router violations: $violations"
check_antennas -report_file $reports/7_final_antenna.rpt
utl::teeFileEnd

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Plain fillers, decap placed earlier
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
rename_clashing_nets
write_db $::env(OUT_DB)
write_def $stage/7_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
  sg13g2_decap_4 sg13g2_decap_8} $stage/7_final.v

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# One extraction with the kit's OpenRCX pattern rules serves both corners.
# The Magic-derived rules gave about three times the wire capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $stage/7_final.spef
read_corner_spef $stage/7_final.spef
read_constraints $::env(SDC)

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

check_constrained $report

# Clock bounds without guard
set port_offsets [read_port_offsets $::env(PART_PORTS_SLOW)]
lassign [clock_plan_faults [insertion_delay $::env(PART_CLOCK_SLOW)] 0.30 0.50 0.30 0.23] plan_lines plan_faults
utl::teeFileAppendBegin $report
puts "\n==== Clock plan of the final database ===="
puts [join $plan_lines "\n"]
puts "faults: [expr {[llength $plan_faults] ? [join $plan_faults {; }] : {none}}]"
utl::teeFileEnd
if {[llength $plan_faults]} {
  file delete $::env(OUT_DB) $stage/7_final.def $stage/7_final.v
  utl::error FLW 74 "the final database misses the clock plan: [join $plan_faults {; }]"
}

utl::teeFileAppendBegin $report
slack_line "Slack of the final database, extracted"
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 3
}
report_design_area
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
