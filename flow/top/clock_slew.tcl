# ----------------------------------------------------------------------
# clock_slew.tcl: clock-path slew of the top's trees
# ----------------------------------------------------------------------

# Clock pins over limit at slow
proc clock_slew_misses {limit} {
  set block [ord::get_db_block]
  set misses {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew > $limit} { dict lappend misses $net [list $iterm $slew] }
    }
  }
  return $misses
}

# Worst clock-path slew
proc worst_clock_slew {} {
  set worst [list 0.0 ""]
  dict for {net items} [clock_slew_misses 0.0] {
    foreach item $items {
      lassign $item iterm slew
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $worst
}

# Clock slew repair
#
# A driver under buf_16 is sized up, and a buf_16 or clock gate that still
# misses gets one buf_16 halfway to its far loads. The builder left
# buffers up to 690 um from their loads in the spine (release 1.2). The
# trunk is left alone, because repairing every net in rounds put four
# buffers in series between two trunk buffers in a trial.
proc repair_clock_slew {target rounds refresh {buffers 1}} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_16]
  set dbu [$block getDbUnitsPerMicron]
  set sized 0
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    uplevel #0 $refresh
    set misses [clock_slew_misses $target]
    if {![dict size $misses]} break
    set changed 0
    dict for {net items} $misses {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver_inst [$driver getInst]
      set name [$driver_inst getName]
      if {[string match clk_trunk_* $name] || [dict exists $::clock_slew_treated [$net getName]]} continue
      set worst 0.0
      foreach item $items { set worst [expr {max($worst, [lindex $item 1])}] }
      if {[regexp {^sg13g2_buf_(1|2|4|8)$} [[$driver_inst getMaster] getName]]} {
        $driver_inst swapMaster $strong
        utl::report [format "clock slew %.3f ns on %s: %s sized up to buf_16" $worst [$net getName] $name]
        incr sized
        incr changed
        continue
      }
      if {!$buffers} continue
      dict set ::clock_slew_treated [$net getName] 1
      lassign [$driver getAvgXY] found driver_x driver_y
      set loads {}
      set farthest 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set farthest [expr {max($farthest, $distance)}]
        lappend loads [list $iterm $x $y $distance]
      }
      set pins {}
      set moved ""
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        lassign $load iterm x y distance
        if {$distance < $farthest / 2} continue
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set moved $iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
      set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
        -buffer_name clk_slew_$added -net_name clk_slew_$added
      # The new net is found from a moved load, because the tool renames both.
      [$moved getNet] setSigType CLOCK
      dict set ::clock_slew_treated [[$moved getNet] getName] 1
      utl::report [format "clock slew %.3f ns on %s: buf_16 for %d of its loads at (%.1f, %.1f)" \
        $worst [$net getName] [llength $pins] $x $y]
      incr added
      incr changed
    }
    if {!$changed} break
  }
  uplevel #0 $refresh
  set left [dict size [clock_slew_misses $target]]
  utl::report "clock slew over $target ns at slow: $sized drivers sized up, $added buffers added, $left nets still over"
  return [list $sized $added $left]
}
set ::clock_slew_treated {}

# Clock buffer downsizing
#
# Buffers that drive longer wires keep buf_16, because buf_8 there added
# up to 0.9 ns to a group's insertion delay in a trial.
proc downsize_clock_buffers {limit reach_um} {
  set block [ord::get_db_block]
  set large [[ord::get_db] findMaster sg13g2_buf_16]
  set small [[ord::get_db] findMaster sg13g2_buf_8]
  estimate_parasitics -placement
  set count 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $large || ![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [$output getAvgXY] found driver_x driver_y
    set farthest 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$farthest > [ord::microns_to_dbu $reach_um]} {
      incr kept
      continue
    }
    $inst swapMaster $small
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit} {
      $inst swapMaster $large
      incr kept
    } else {
      incr count
    }
  }
  utl::report "clock buffers from buf_16 to buf_8: $count, kept at buf_16: $kept"
  return $count
}
