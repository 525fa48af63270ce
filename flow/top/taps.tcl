# ----------------------------------------------------------------------
# taps.tcl: clock arrivals and aims of the top's early taps
# ----------------------------------------------------------------------

# Partition insertion delay is the mean register clock arrival from the
# partition's views. The view's max_clock_tree_path is the latest
# register, 0.23 ns after the mean, and tapping against it left the
# partition registers 0.46 to 0.60 ns ahead of the top's (run top-route-3).
proc insertion_delay {clock_file} {
  set handle [open $clock_file]
  set text [read $handle]
  close $handle
  if {![regexp {mean ([-0-9.]+)} $text -> value]} {
    utl::error FLW 50 "$clock_file gives no mean register arrival"
  }
  return $value
}

proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk slow]} { return "" }
  return [sta::time_sta_ui [dict get $arrival clk slow]]
}

# Partition register mean at slow
#
# The view's mean is measured with an ideal clk source, while a tap at
# the top gives the pin slew, which slows the partition's root buffer.
# Flat timing of run release-4 put the partitions' registers 0.020 and
# 0.019 ns after the view's figure at 0.099 ns of pin slew, and 0.036 ns
# after it at 0.173 and 0.174 ns, so the lead grows by 0.21 times the slew.
set part_slew_factor 0.21

proc partition_arrival {pin part_lead} {
  set arrival [slow_arrival $pin]
  if {$arrival eq ""} { return "" }
  return [expr {$arrival + $part_lead + $::part_slew_factor * [get_property $pin slew_max]}]
}

# Port register offsets
proc read_port_offsets {file} {
  set offsets {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4} { utl::error FLW 54 "$file: unparsed line '$line'" }
    lassign $line port count early late
    dict set offsets $port [list $early $late]
  }
  close $handle
  if {![dict size $offsets]} { utl::error FLW 55 "$file lists no port" }
  return $offsets
}
# Partition aim
#
# The partition's register mean is put in the middle of the range of
# offsets against the top port registers, so the worst distance of either
# sign is smallest. Aiming at the top registers' mean had left partition
# port registers up to 0.336 ns late (run flat-timing-4).
proc port_register_aim {inst_name} {
  lassign [port_pair_range $inst_name] low high count
  set aim [expr {-($low + $high) / 2}]
  utl::report [format "%s: %d register pairs across its ports, partition mean aimed at %.3f ns at slow, registers apart by %+.3f to %+.3f" \
    $inst_name $count $aim [expr {$aim + $low}] [expr {$aim + $high}]]
  return $aim
}

# Offset range and pair count
proc port_pair_range {inst_name} {
  set low ""
  set high ""
  set count 0
  foreach pin [get_pins $inst_name/*] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk VDD VSS rst_n scan_en test_mode}} continue
    if {![llength [get_nets -quiet -of_objects $pin]]} continue
    if {![dict exists $::port_offsets $port]} {
      utl::error FLW 56 "$::env(PART_PORTS_SLOW) has no entry for port $port"
    }
    lassign [dict get $::port_offsets $port] early late
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only -flat]
    } elseif {$direction eq "output"} {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    } else {
      continue
    }
    foreach far $ends {
      if {[$far is_top_level_port]} continue
      if {[get_property [$far instance] ref_name] in [concat vsa_part $::sram_masters]} continue
      set clock_pin [register_clock_pin $far]
      if {$clock_pin eq ""} continue
      set arrival [slow_arrival $clock_pin]
      if {$arrival eq ""} continue
      set below [expr {$early - $arrival}]
      set above [expr {$late - $arrival}]
      if {$low eq "" || $below < $low} { set low $below }
      if {$high eq "" || $above > $high} { set high $above }
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 52 "no clocked top register on the port paths of $inst_name"
  }
  return [list $low $high $count]
}

# Ring SRAM column boxes
proc column_boxes {} {
  set block [ord::get_db_block]
  set spine_right [[[$block findInst u_part1] getBBox] xMax]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $spine_right} continue
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort -integer -index 1 $boxes]
}

# Manhattan distance that goes round the nearer end of a column macro when
# a vertical leg must cross it.
proc routed_distance {x1 y1 x2 y2} {
  set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set low   [expr {min($y1, $y2)}]
  set high  [expr {max($y1, $y2)}]
  set left  [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set detour 0
  foreach box $::column_macros {
    lassign $box mx0 my0 mx1 my1
    if {$my1 <= $low || $my0 >= $high || $left < $mx0 || $right > $mx1} continue
    set detour [expr {max($detour, 2 * min($left - $mx0, $mx1 - $right))}]
  }
  return [expr {$distance + $detour}]
}

# Tap drive strengths
proc tap_masters {inst} {
  if {[[$inst getMaster] getName] eq "vsa_part"} { return {sg13g2_buf_16 sg13g2_buf_8} }
  return {sg13g2_buf_8 sg13g2_buf_4}
}

# Pin clocked by a tap
proc tap_sink {tap} {
  foreach iterm [[[$tap findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return $iterm }
  }
  return ""
}

# Buffer-only tree nets with room
proc clk_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {[llength $loads] < 8} { lappend nets $net }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[string match clk_tap_* [$inst getName]]} continue
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  return $nets
}

# First buffer ahead of a tap
proc tap_head {tap} {
  set head $tap
  while {1} {
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clk_tap_(pad|reaim)_} [[$driver getInst] getName]]} { return $head }
    set head [$driver getInst]
  }
}

# Tap move
#
# A tap moves to the tree net within reach_um and the drive strength that
# bring its pin nearest the target, judged on the extracted wires at 0.2 ps
# a micron of new wire. Nothing is moved unless the gain is 0.02 ns.
proc move_tap {tap sink target tree_nets reach_um masters} {
  set ::column_macros [column_boxes]
  set reach [ord::microns_to_dbu $reach_um]
  set head [tap_head $tap]
  set head_input [$head findITerm A]
  set head_pin [get_pins [$head getName]/A]
  set arrival [slow_arrival $sink]
  set original [$tap getMaster]
  set delays {}
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    $tap swapMaster $master
    dict set delays $master [expr {[slow_arrival $sink] - [slow_arrival $head_pin]}]
  }
  $tap swapMaster $original
  lassign [$head_input getAvgXY] found tap_x tap_y
  set best [list "" $original $arrival]
  foreach net $tree_nets {
    if {$net eq [$head_input getNet]} continue
    set nearest ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [routed_distance $x $y $tap_x $tap_y]
      if {$distance > $reach} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set at [slow_arrival $pin]
      if {$at eq ""} continue
      set at [expr {$at + 0.0002 * [ord::dbu_to_microns $distance]}]
      if {$nearest eq "" || $at < $nearest} { set nearest $at }
    }
    if {$nearest eq ""} continue
    dict for {master delay} $delays {
      set predicted [expr {$nearest + $delay}]
      if {abs($predicted - $target) < abs([lindex $best 2] - $target)} {
        set best [list $net $master $predicted]
      }
    }
  }
  lassign $best net master predicted
  if {$net eq "" || abs($arrival - $target) - abs($predicted - $target) < 0.02} { return {} }
  $head_input disconnect
  $tap swapMaster $master
  $head_input connect $net
  return [list $net [$master getName] $predicted]
}

# Routed tap re-aim
#
# Each early tap is measured again on the route's extraction. A pin off
# its aim by more than tolerance is moved first, and only then padded or
# stripped of stages, because one stage (0.105 to 0.113 ns at slow, trial
# top-route-8) is too coarse for the 0.6 ns that port_clocks allows. In
# run release-2 port_clocks failed on 6 paths by up to 0.073 ns with the
# estimate's aims. With stages at 0 or 3 only moves are made, and at 2
# stages are added but none removed: remove_buffers crashed the router
# inside an incremental route and after one in the same session (signal
# 11, trial e8). A move carries the tap's stages with it. A partition's
# tap is corrected by part_share of its error only, because moving or
# padding it changes the load on its net and the registers' mean moved
# about 0.1 ns the other way in trial e8. A pin under half a stage off
# takes the tap drive that brings it nearest, and the routed rounds add
# one stage a round at most.
proc reaim_routed_taps {part_lead sram_lead tolerance pad_step resync {stages 1} {part_share 1.0} {reach 200}} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival clk slow]
  set lines {}
  set added 0
  set removed 0
  set tree_nets [clk_tree_nets]
  # Every move is made before any stage goes in, because a stage inserted
  # ahead of a move left the estimator inconsistent (EST-0104).
  set stage_edits {}
  foreach tap [$block getInsts] {
    if {![regexp {^clk_tap_(\d+)$} [$tap getName] -> index]} continue
    set sink [tap_sink $tap]
    if {$sink eq ""} {
      utl::error FLW 71 "[$tap getName] clocks no pin"
    }
    set inst [$sink getInst]
    set pin [get_pins [$inst getName]/[[$sink getMTerm] getName]]
    set is_part [expr {[[$inst getMaster] getName] eq "vsa_part"}]
    set arrival [expr {$is_part ? [partition_arrival $pin $part_lead] : [slow_arrival $pin]}]
    if {$arrival eq ""} {
      utl::error FLW 72 "no clk arrival at [$inst getName]"
    }
    if {$is_part} {
      set aim [port_register_aim [$inst getName]]
    } else {
      set aim [expr {$mean - $sram_lead}]
    }
    set error [expr {$arrival - $aim}]
    if {$is_part} {
      set aim [expr {$aim + (1.0 - $part_share) * $error}]
      set error [expr {$arrival - $aim}]
    }
    set source [[[tap_head $tap] findITerm A] getNet]
    if {abs($error) > $tolerance} {
      # Pin aimed at mean less insertion
      set pin_target [expr {$aim - ($is_part ? $arrival - [slow_arrival $pin] : 0)}]
      set masters [expr {$is_part ? {sg13g2_buf_8 sg13g2_buf_16} : {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}]
      set move [move_tap $tap $pin $pin_target $tree_nets $reach $masters]
      if {[llength $move]} {
        lassign $move net master predicted
        lappend lines [format "%-40s %+.3f ns from its aim on %s, moved to %s on %s, %+.3f predicted" \
          [$inst getName] $error [$source getName] $master [$net getName] [expr {$predicted - $pin_target}]]
        continue
      }
    }
    set count [expr {round(abs($error) / $pad_step)}]
    if {abs($error) > $tolerance && $count == 0} {
      # Under half a stage off: the tap's drive takes the rest
      set best [list [$tap getMaster] $error]
      foreach name [expr {$is_part ? {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} : {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}] {
        $tap swapMaster [[ord::get_db] findMaster $name]
        set trial [expr {($is_part ? [partition_arrival $pin $part_lead] : [slow_arrival $pin]) - $aim}]
        if {abs($trial) < abs([lindex $best 1])} { set best [list [$tap getMaster] $trial] }
      }
      $tap swapMaster [lindex $best 0]
      lappend lines [format "%-40s %+.3f ns from its aim, tap now %s, %+.3f" [$inst getName] $error \
        [[lindex $best 0] getName] [lindex $best 1]]
      continue
    }
    if {abs($error) <= $tolerance} {
      lappend lines [format "%-40s %+.3f ns from its aim, kept" [$inst getName] $error]
      continue
    }
    if {$stages >= 2} { set count 1 }
    if {!$stages} {
      lappend lines [format "%-40s %+.3f ns from its aim, no move found, stages not allowed" [$inst getName] $error]
      continue
    }
    lappend stage_edits [list $tap $index [$inst getName] $is_part $error $count]
  }

  # In the routed rounds the stages go in on the placement estimate alone:
  # inserted on nets that the extraction annotates, one stopped the stage
  # with EST-0104 in a trial.
  set allowed $stages
  if {$allowed == 2} {
    estimate_parasitics -placement
  } else {
    uplevel #0 $resync
  }
  foreach edit $stage_edits {
    lassign $edit tap index name is_part error stages
    if {$error < 0 && $allowed == 3} {
      lappend lines [format "%-40s %+.3f ns from its aim, stages wait for the incremental route" $name $error]
      continue
    }
    if {$error < 0} {
      lassign [$tap getLocation] x y
      for {set k 0} {$k < $stages} {incr k} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$tap getName]/A] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clk_tap_reaim_${index}_$k -net_name clk_tap_reaim_${index}_$k
      }
      incr added $stages
      lappend lines [format "%-40s %+.3f ns from its aim, stages added: %d" $name $error $stages]
      continue
    }
    set pads [lsort -dictionary -decreasing [lmap pad [$block getInsts] {
      if {![regexp "^clk_tap_(pad|reaim)_${index}_" [$pad getName]]} continue
      $pad getName
    }]]
    set names [lrange $pads 0 [expr {$stages - 1}]]
    if {[llength $names] && $allowed == 1} {
      remove_buffers {*}$names
      incr removed [llength $names]
      lappend lines [format "%-40s %+.3f ns from its aim, stages removed: %d" $name $error [llength $names]]
      continue
    }
    set strongest [expr {$is_part ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    if {[[$tap getMaster] getName] ne $strongest} {
      $tap swapMaster [[ord::get_db] findMaster $strongest]
      lappend lines [format "%-40s %+.3f ns from its aim, tap now %s" $name $error $strongest]
    } else {
      lappend lines [format "%-40s %+.3f ns from its aim, no stage to remove" $name $error]
    }
  }
  return [list $lines $added $removed]
}

# Clock plan faults at slow, with the largest excess over a bound
proc clock_plan_faults {part_lead sram_low sram_high pair_limit slew_limit} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival clk slow]
  set lines [list [format "registers' mean %.3f ns" $mean]]
  set faults {}
  set excess 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::sram_masters} {
      set lead [expr {$mean - [slow_arrival [get_pins [$inst getName]/A_CLK]]}]
      lappend lines [format "%-24s %.3f ns ahead" [$inst getName] $lead]
      set excess [expr {max($excess, $sram_low - $lead, $lead - $sram_high)}]
      if {$lead < $sram_low || $lead > $sram_high} {
        lappend faults [format "%s %.3f ns ahead, outside %.2f to %.2f" [$inst getName] $lead $sram_low $sram_high]
      }
    } elseif {$master eq "vsa_part"} {
      lassign [port_pair_range [$inst getName]] low high count
      set part_mean [partition_arrival [get_pins [$inst getName]/clk] $part_lead]
      set low  [expr {$part_mean + $low}]
      set high [expr {$part_mean + $high}]
      lappend lines [format "%-24s %d register pairs %+.3f to %+.3f ns" [$inst getName] $count $low $high]
      set excess [expr {max($excess, -$pair_limit - $low, $high - $pair_limit)}]
      if {$low < -$pair_limit || $high > $pair_limit} {
        lappend faults [format "%s register pairs %+.3f to %+.3f, outside %.2f" [$inst getName] $low $high $pair_limit]
      }
    }
  }
  lassign [worst_clock_slew] slew pin
  lappend lines [format "worst clock slew %.3f ns at %s" $slew $pin]
  set excess [expr {max($excess, $slew - $slew_limit)}]
  if {$slew > $slew_limit} {
    lappend faults [format "clock slew %.3f ns at %s, over %.2f" $slew $pin $slew_limit]
  }
  return [list $lines $faults $excess]
}
