# ----------------------------------------------------------------------
# port_registers.tcl: clock moves of top registers across partition ports
# ----------------------------------------------------------------------

# Sourced by the final stage only, after taps.tcl, whose slow_arrival,
# column_boxes and routed_distance it uses.

# Tree nets below a net through buffers, leaving out the early taps and
# every net that clocks a macro or a partition
proc domain_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set usable 1
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { set usable 0; continue }
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[regexp {^clk_tap_} [$inst getName]]} { set usable 0; continue }
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
    }
    if {$usable} { lappend nets $net }
    lappend pending {*}$next
  }
  return $nets
}

# Delay buffer ahead of a clock gate
#
# A register that no tree net of its own domain brings within the bound
# can lie in a gated domain that the tree builder delayed as a whole. In
# run top-route-13 u_bcast's stage-2 gate of u_part2 stood behind three
# of the tree's delay buffers (delaybuf_6 to delaybuf_8 of clk_spine),
# all 37 registers of its domain arrived together, and bc_data[46]'s
# pair stood at -0.300 ns in every routed round (plan bound 0.28 ns) and
# at 0.316 ns in port_clocks on the sign-off's extraction. The tree
# buffer that alone drives the gate's clock pin, one of the tree
# builder's delaybuf_* cells, is removed when every register of the
# domain on a partition's port paths keeps its pairs within the bound
# with the domain earlier by that buffer's delay (its input to the
# gate's clock pin, at slow). One buffer a domain is removed in a call.
# Returns the buffer's name and the shift, or an empty name and the
# reason.
proc bypass_gate_delay {root registers half_ns} {
  set driver [$root getFirstOutput]
  if {$driver eq "NULL"} { return [list "" 0 "no driver above the domain"] }
  set gate [$driver getInst]
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
    return [list "" 0 "the domain is not below a clock gate"]
  }
  set clock_net [[$gate findITerm CLK] getNet]
  set source [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
  if {$source eq "NULL"} { return [list "" 0 "the gate's clock pin has no driver"] }
  set loads 0
  foreach load [$clock_net getITerms] { if {[$load isInputSignal]} { incr loads } }
  set buffer [$source getInst]
  if {$loads != 1 || ![string match *delaybuf_* [$buffer getName]]
      || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    return [list "" 0 "no delay buffer drives the gate alone"]
  }
  set at_gate  [slow_arrival [get_pins [$gate getName]/CLK]]
  set at_input [slow_arrival [get_pins [$buffer getName]/A]]
  if {$at_gate eq "" || $at_input eq ""} { return [list "" 0 "no arrival at [$buffer getName]"] }
  set shift [expr {$at_gate - $at_input}]
  set domain {}
  foreach net [domain_nets $root] { dict set domain [$net getName] 1 }
  dict for {key value} $registers {
    lassign $value arrival low high parts
    set net [[sta::sta_to_db_pin [get_pins $key]] getNet]
    if {$net eq "NULL" || ![dict exists $domain [$net getName]]} continue
    if {$low + $shift < -$half_ns || $high + $shift > $half_ns} {
      return [list "" 0 [format "%s would stand at %+.3f to %+.3f without %s" $key \
        [expr {$low + $shift}] [expr {$high + $shift}] [$buffer getName]]]
    }
  }
  set name [$buffer getName]
  remove_buffers $name
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 82 "remove_buffers left $name in place"
  }
  return [list $name $shift ""]
}

# Port register clock moves
#
# A partition's register pairs can spread wider than its tap can serve.
# In a run of release 1.7's top (top-route-10) u_part1's and u_part2's
# taps stood at buf_16 with no padding stage and their partitions still
# arrived 27 and 39 ps later than the middle of their pairs, so that
# their latest pairs (u_bcast's st_ready registers, both partitions)
# stood 12 and 1 ps over port_clocks' 0.30 ns, and the routed rounds
# remove no stage. The pairs are taken as they stand, with each
# partition's present arrival, over every partition that a register
# meets. A top register with a pair more than half_ns from zero moves its
# clock pin to the tree net within reach_um, in its own clock domain
# (below the same clock gate or the clk port, through buffers only) and
# clocking no macro or partition, whose load pins bring all of the
# register's pairs within the bound and their far end nearest 0.07 ns
# inside it, judged on the extracted wires at 0.2 ps a micron of new
# wire, so that its other paths move no more than they must. Where the
# register is its net's only load, the net's buffer takes the drive
# (buf_1 to buf_16) that does the same instead, since a buffer left with
# no load stops the detailed router (DRT-0222). A net takes
# at most per_net moved registers a call, since the estimate leaves out
# the load that they add, and none once it has max_fanout loads, the
# sign-off's fanout bar (a trial without it left clkbuf_leaf_49 with 13). The registers furthest out choose first.
# Taking the pairs about their median instead moved the low ones and
# left u_part1 0.13 ns later than its new middle, with no stage to
# remove (trial of this step on release 1.7's top).
proc move_port_registers {part_lead half_ns reach_um {per_net 4} {max_fanout 8}} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set lines {}
  set moved 0
  # Each register's arrival and lowest and highest pair, from the
  # partitions' present arrivals
  set registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vsa_part"} continue
    set name [$inst getName]
    set part_mean [partition_arrival [get_pins $name/clk] $part_lead]
    if {$part_mean eq ""} {
      utl::error FLW 79 "no clk arrival at $name"
    }
    set count 0
    foreach pin [get_pins $name/*] {
      set port [get_property $pin lib_pin_name]
      if {$port in {clk VDD VSS rst_n scan_en test_mode}} continue
      if {![llength [get_nets -quiet -of_objects $pin]]} continue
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
        incr count
        set key [get_full_name $clock_pin]
        set low  [expr {$part_mean + $early - $arrival}]
        set high [expr {$part_mean + $late - $arrival}]
        set parts [list $name]
        if {[dict exists $registers $key]} {
          lassign [dict get $registers $key] pin_arrival old_low old_high old_parts
          set low  [expr {min($low, $old_low)}]
          set high [expr {max($high, $old_high)}]
          set parts [lsort -unique [concat $old_parts $name]]
        }
        dict set registers $key [list $arrival $low $high $parts]
      }
    }
    if {!$count} {
      utl::error FLW 78 "no clocked top register on the port paths of $name"
    }
  }

  # Registers outside the bound, furthest out first
  set outside {}
  dict for {key value} $registers {
    lassign $value arrival low high parts
    set out [expr {max(-$half_ns - $low, $high - $half_ns)}]
    if {$out > 0} { lappend outside [list $out $key] }
  }
  set ::column_macros [column_boxes]
  set added {}
  set bypassed {}
  foreach entry [lsort -real -decreasing -index 0 $outside] {
    set key [lindex $entry 1]
    lassign [dict get $registers $key] arrival low high parts
    set label [format "%s %s pairs %+.3f to %+.3f" [join $parts ,] $key $low $high]
    # The register moves no further than brings its pairs 0.07 ns inside
    # the bound
    if {$high > $half_ns} {
      set target [expr {$arrival + $high - ($half_ns - 0.07)}]
    } else {
      set target [expr {$arrival + $low + ($half_ns - 0.07)}]
    }
    set iterm [sta::sta_to_db_pin [get_pins $key]]
    set old_net [$iterm getNet]
    # A register that is its net's only load stays: the net's driver
    # would be left without a load, which the detailed router refuses
    # (DRT-0222 on clk_far_buffer_29 in a trial of release 1.7's top).
    set loads 0
    foreach load [$old_net getITerms] { if {[$load isInputSignal]} { incr loads } }
    if {$loads < 2} {
      # The net's buffer takes the drive that brings the pairs within
      # the bound and their far end nearest the target instead
      set driver [$old_net getFirstOutput]
      set buffer [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
      if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        lappend lines "$label, only load of [$old_net getName], kept"
        continue
      }
      set original [$buffer getMaster]
      set best [list $original ""]
      foreach name {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $buffer swapMaster [[ord::get_db] findMaster $name]
        set at [slow_arrival [get_pins $key]]
        if {$at eq ""} continue
        if {$low + $arrival - $at < -$half_ns || $high + $arrival - $at > $half_ns} continue
        if {[lindex $best 1] eq "" || abs($at - $target) < abs([lindex $best 1] - $target)} {
          set best [list [$buffer getMaster] $at]
        }
      }
      $buffer swapMaster [lindex $best 0]
      lassign $best master predicted
      if {$predicted eq ""} {
        lappend lines "$label, only load of [$old_net getName], no drive of [$buffer getName] brings them within the bound, kept"
        continue
      }
      dict set added [$old_net getName] $per_net
      incr moved
      lappend lines [format "%s, only load of %s, %s now %s, %+.3f to %+.3f predicted" $label [$old_net getName] \
        [$buffer getName] [$master getName] [expr {$low + $arrival - $predicted}] [expr {$high + $arrival - $predicted}]]
      continue
    }
    # The register's domain: the tree above it through buffers, up to
    # the clk port's net or a clock gate's output
    set root $old_net
    while {1} {
      set driver [$root getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} break
      set up [[$driver_inst findITerm A] getNet]
      if {$up eq "NULL"} break
      set root $up
    }
    lassign [$iterm getAvgXY] found reg_x reg_y
    set best [list "" $arrival]
    foreach net [domain_nets $root] {
      if {$net eq $old_net} continue
      if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $per_net} continue
      set net_loads 0
      foreach load [$net getITerms] { if {[$load isInputSignal]} { incr net_loads } }
      if {$net_loads >= $max_fanout} continue
      set nearest ""
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        set distance [routed_distance $x $y $reg_x $reg_y]
        if {$distance > $reach} continue
        set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set at [slow_arrival $load_pin]
        if {$at eq ""} continue
        set at [expr {$at + 0.0002 * [ord::dbu_to_microns $distance]}]
        # Both ends of the register's pairs within the bound
        if {$low + $arrival - $at < -$half_ns || $high + $arrival - $at > $half_ns} continue
        if {$nearest eq "" || abs($at - $target) < abs($nearest - $target)} { set nearest $at }
      }
      if {$nearest eq ""} continue
      if {abs($nearest - $target) < abs([lindex $best 1] - $target)} {
        set best [list $net $nearest]
      }
    }
    lassign $best net predicted
    if {$net eq ""} {
      if {[dict exists $bypassed [$root getName]]} {
        lappend lines "$label, its domain moved earlier by [dict get $bypassed [$root getName]] this call"
        continue
      }
      lassign [bypass_gate_delay $root $registers $half_ns] buffer shift reason
      if {$buffer eq ""} {
        lappend lines "$label, no tree net brings them within the bound, kept ($reason)"
        continue
      }
      dict set bypassed [$root getName] $buffer
      incr moved
      lappend lines [format "%s, delay buffer %s ahead of the domain's clock gate removed, domain %.3f ns earlier predicted" \
        $label $buffer $shift]
      continue
    }
    $iterm disconnect
    $iterm connect $net
    dict incr added [$net getName]
    incr moved
    lappend lines [format "%s, moved from %s to %s, %+.3f to %+.3f predicted" $label [$old_net getName] [$net getName] \
      [expr {$low + $arrival - $predicted}] [expr {$high + $arrival - $predicted}]]
  }
  return [list $lines $moved]
}
