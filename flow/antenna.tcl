# ----------------------------------------------------------------------
# antenna.tcl: antenna repair and rerouting after detailed routing
# ----------------------------------------------------------------------

# Pins of each signal net with their cells' masters and places, to find
# the nets that a repair touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The router keeps the wires of a net whose pins changed or moved, so
# they are taken off before it routes the changes. Returns the count.
proc destroy_changed_wires {before} {
  set block [ord::get_db_block]
  set count 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Pins that an antenna report from check_antennas lists as violated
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

proc route_detailed {markers} {
  detailed_route \
    -output_drc      $markers \
    -droute_end_iter 64 \
    -save_guide_updates \
    -verbose         1
}

# One round of diodes, then a sg13g2_buf_8 in front of each gate that is
# still over the ratio: its larger input area brings the ratio under the
# limit where a diode that the router joined to another island of the
# net did not. Returns the number of buffers.
proc repair_routed_antennas {report markers prefix} {
  if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    route_detailed $markers
  }
  check_antennas -report_file $report
  set pins [violating_pins $report]
  if {![llength $pins]} { return 0 }
  global_route -start_incremental
  set index 0
  foreach name $pins {
    set pin [get_pins $name]
    set net [sta::sta_to_db_net [$pin net]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
      -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr index
  }
  # The top moves new cells off its macros and foreign fences first.
  if {[llength [info procs clear_keep_outs]]} { clear_keep_outs }
  detailed_placement
  global_route -end_incremental -allow_congestion
  route_detailed $markers
  return $index
}
