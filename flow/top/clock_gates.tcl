# ----------------------------------------------------------------------
# clock_gates.tcl: clock gates placed beside the registers they clock
# ----------------------------------------------------------------------

# Kit clock gates
proc clock_gates {block} {
  set named {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { dict set named [$inst getName] $inst }
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Sinks through buffers and inverters
proc clock_gate_sinks {gate} {
  set pending {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} { lappend pending [$iterm getNet] }
  }
  set seen {}
  set sinks {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Sink count, box, centroid and fence
proc sink_extent {sinks} {
  set x_low  1e15
  set y_low  1e15
  set x_high -1e15
  set y_high -1e15
  set x_sum 0.0
  set y_sum 0.0
  set regions {}
  foreach inst $sinks {
    set box [$inst getBBox]
    set x_low  [expr {min($x_low, [$box xMin])}]
    set y_low  [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
    lassign [inst_center $inst] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    dict set regions [$inst getRegion] 1
  }
  set count [llength $sinks]
  return [dict create count $count box [list $x_low $y_low $x_high $y_high] \
    x [expr {$x_sum / max(1, $count)}] y [expr {$y_sum / max(1, $count)}] \
    region [expr {[dict size $regions] == 1 ? [lindex [dict keys $regions] 0] : "NULL"}]]
}

# Gate distance to centroid
proc sink_distance {gate extent} {
  lassign [inst_center $gate] x y
  set dbu [[$gate getBlock] getDbUnitsPerMicron]
  return [expr {hypot($x - [dict get $extent x], $y - [dict get $extent y]) / $dbu}]
}

# The reach is the shorter side of the deepest station fence, because the
# floorplan packs a station's registers within that depth.
proc clock_gate_reach {block} {
  set reach 0
  foreach region [$block getRegions] {
    if {![string match station_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
      set reach [expr {max($reach, min([$box getDX], [$box getDY]))}]
    }
  }
  if {$reach == 0} {
    utl::error FLW 150 "no station fence, so the clock gates' reach is undefined"
  }
  return $reach
}

# Candidate gate check
proc clock_gate_misses {gate extent reach} {
  set block  [$gate getBlock]
  set dbu    [$block getDbUnitsPerMicron]
  set name   [$gate getName]
  set misses {}
  lassign [inst_center $gate] x y
  lassign [dict get $extent box] x_low y_low x_high y_high
  if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
    lappend misses [format "%s at (%.2f, %.2f) lies outside its sinks' box (%.2f, %.2f)-(%.2f, %.2f)" $name \
      [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$x_low / $dbu}] [expr {$y_low / $dbu}] \
      [expr {$x_high / $dbu}] [expr {$y_high / $dbu}]]
  }
  set distance [sink_distance $gate $extent]
  if {$distance > double($reach) / $dbu} {
    lappend misses [format "%s lies %.1f um from its sinks' centroid, over %.2f um" $name $distance \
      [expr {double($reach) / $dbu}]]
  }
  set region [dict get $extent region]
  set box [$gate getBBox]
  if {$region ne "NULL"} {
    set inside 0
    foreach fence [$region getBoundaries] {
      if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
          && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} { set inside 1 }
    }
    if {[$gate getRegion] ne $region || !$inside} {
      lappend misses "$name lies outside its sinks' fence [$region getName]"
    }
  } else {
    foreach fence_region [$block getRegions] {
      foreach fence [$fence_region getBoundaries] {
        if {[$box xMax] > [$fence xMin] && [$box xMin] < [$fence xMax]
            && [$box yMax] > [$fence yMin] && [$box yMin] < [$fence yMax]} {
          lappend misses "$name lies in fence [$fence_region getName], which is not its sinks' own"
        }
      }
    }
    if {[$gate getRegion] ne "NULL"} {
      lappend misses "$name belongs to fence [[$gate getRegion] getName], which is not its sinks' own"
    }
  }
  return $misses
}

# Free spans
proc free_spans {spans blocked} {
  set free {}
  foreach span $spans {
    lassign $span low high
    if {$high <= $low} continue
    foreach taken [lsort -real -index 0 $blocked] {
      lassign $taken taken_low taken_high
      if {$taken_high <= $low || $taken_low >= $high} continue
      if {$taken_low > $low} { lappend free [list $low $taken_low] }
      set low [expr {max($low, $taken_high)}]
    }
    if {$high > $low} { lappend free [list $low $high] }
  }
  return $free
}

# Nearest site per row and span
proc clock_gate_sites {gate extent rows blocked fenced} {
  set width  [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set target_x [dict get $extent x]
  set target_y [dict get $extent y]
  lassign [dict get $extent box] x_low y_low x_high y_high
  set region [dict get $extent region]
  set sites {}
  foreach row $rows {
    lassign $row row_y row_left row_right site orient
    set center_y [expr {$row_y + $height / 2.0}]
    if {$center_y < $y_low || $center_y > $y_high} continue

    set spans {}
    set taken [expr {[dict exists $blocked $row_y] ? [dict get $blocked $row_y] : {}}]
    if {$region ne "NULL"} {
      foreach fence [$region getBoundaries] {
        if {[$fence yMin] > $row_y || [$fence yMax] < $row_y + $height} continue
        lappend spans [list [expr {max($row_left, [$fence xMin])}] [expr {min($row_right, [$fence xMax])}]]
      }
    } else {
      lappend spans [list $row_left $row_right]
      if {[dict exists $fenced $row_y]} { lappend taken {*}[dict get $fenced $row_y] }
    }

    foreach span [free_spans $spans $taken] {
      lassign $span low high
      set left  [expr {max($low, $x_low - $width / 2.0)}]
      set right [expr {min($high, $x_high + $width / 2.0)}]
      set first [expr {int(ceil(double($left - $row_left) / $site))}]
      set last  [expr {int(floor(double($right - $width - $row_left) / $site))}]
      if {$first > $last} continue
      set step [expr {round(($target_x - $width / 2.0 - $row_left) / $site)}]
      set x [expr {$row_left + $site * max($first, min($last, $step))}]
      set distance [expr {hypot($x + $width / 2.0 - $target_x, $center_y - $target_y)}]
      lappend sites [list $distance $x $row_y $orient $low $high \
        [expr {$row_left + $site * $first}] [expr {$row_left + $site * $last}] $site [expr {$center_y - $target_y}]]
    }
  }
  return [lsort -real -index 0 $sites]
}

# Room by pushing neighbours
proc open_room {cells x width low high} {
  set middle [expr {$x + $width / 2.0}]
  set right_side {}
  set left_side {}
  foreach cell $cells {
    lassign $cell cell_low cell_high
    if {$cell_high <= $low || $cell_low >= $high} continue
    if {($cell_low + $cell_high) / 2.0 >= $middle} {
      lappend right_side $cell
    } else {
      lappend left_side $cell
    }
  }

  set moves {}
  set cost 0
  set limit [expr {$x + $width}]
  foreach cell [lsort -integer -index 0 $right_side] {
    lassign $cell cell_low cell_high inst
    if {$cell_low >= $limit} break
    set shifted [expr {$limit + $cell_high - $cell_low}]
    if {[$inst getPlacementStatus] ne "PLACED" || $shifted > $high} { return {} }
    lappend moves $inst $limit
    set cost [expr {max($cost, $limit - $cell_low)}]
    set limit $shifted
  }
  set limit $x
  foreach cell [lsort -integer -decreasing -index 1 $left_side] {
    lassign $cell cell_low cell_high inst
    if {$cell_high <= $limit} break
    set shifted [expr {$limit - ($cell_high - $cell_low)}]
    if {[$inst getPlacementStatus] ne "PLACED" || $shifted < $low} { return {} }
    lappend moves $inst $shifted
    set cost [expr {max($cost, $cell_low - $shifted)}]
    set limit $shifted
  }
  return [list $cost {*}$moves]
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Each gate moves to the site nearest its sinks' centroid and joins their
# fence. Neighbours are pushed apart where that keeps the gate nearer,
# because the legalizer alone slides it along the band to the first gap.
proc place_clock_gates {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [clock_gate_reach $block]
  set gates [clock_gates $block]
  if {![llength $gates]} {
    utl::error FLW 151 "no clock gate found"
  }

  set before {}
  foreach gate $gates {
    set sinks [clock_gate_sinks $gate]
    if {![llength $sinks]} {
      utl::error FLW 152 "clock gate [$gate getName] drives no register"
    }
    dict set before $gate [sink_distance $gate [sink_extent $sinks]]
  }

  # Rows and their obstacles
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
  }
  set moving {}
  foreach gate $gates { dict set moving $gate 1 }
  set cells {}
  set blocks {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [dict exists $moving $inst]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set blocked {}
  set fenced {}
  foreach row $rows {
    set row_y   [lindex $row 0]
    set row_top [lindex $row 5]
    foreach box $blocks {
      lassign $box x1 y1 x2 y2
      if {$y2 > $row_y && $y1 < $row_top} { dict lappend blocked $row_y [list $x1 $x2] }
    }
    foreach box $fences {
      lassign $box x1 y1 x2 y2
      if {$y2 > $row_y && $y1 < $row_top} { dict lappend fenced $row_y [list $x1 $x2] }
    }
  }

  # Gates behind gates last
  set pushed 0
  set pending $gates
  while {[llength $pending]} {
    set ready {}
    foreach gate $pending {
      set waits 0
      foreach sink [clock_gate_sinks $gate] {
        if {[lsearch -exact $pending $sink] >= 0} { set waits 1 }
      }
      if {!$waits} { lappend ready $gate }
    }
    if {![llength $ready]} {
      utl::error FLW 153 "clock gates clock each other in a loop: [lmap gate $pending {$gate getName}]"
    }

    foreach gate $ready {
      set extent [sink_extent [clock_gate_sinks $gate]]
      set width [[$gate getMaster] getWidth]
      set target_x [dict get $extent x]

      # Best site by distance and push
      set best ""
      foreach site [clock_gate_sites $gate $extent $rows $blocked $fenced] {
        lassign $site distance x y orient low high x_first x_last step dy
        if {$best ne "" && $distance >= [lindex $best 0]} break
        set row_cells [expr {[dict exists $cells $y] ? [dict get $cells $y] : {}}]
        set moves [open_room $row_cells $x $width $low $high]
        if {[llength $moves]} {
          set cost [expr {$distance + [lindex $moves 0]}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y $orient [lrange $moves 1 end]] }
        }
        set spans [list [list [expr {max($low, $x_first)}] [expr {min($high, $x_last + $width)}]]]
        foreach gap [free_spans $spans [lmap cell $row_cells {lrange $cell 0 1}]] {
          lassign $gap gap_low gap_high
          set first [expr {$x_first + $step * int(ceil(double($gap_low - $x_first) / $step))}]
          set last  [expr {$x_first + $step * int(floor(double($gap_high - $width - $x_first) / $step))}]
          if {$first > $last} continue
          set free_x [expr {max($first, min($last, $x))}]
          set cost [expr {hypot($free_x + $width / 2.0 - $target_x, $dy)}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $free_x $y $orient {}] }
        }
      }
      if {$best eq ""} {
        utl::error FLW 154 "no site for clock gate [$gate getName] inside its sinks' box"
      }
      lassign $best cost x y orient moves
      foreach {inst shifted} $moves {
        $inst setLocation $shifted $y
        incr pushed
      }

      # Sink fence
      set region [dict get $extent region]
      set old [$gate getRegion]
      if {$old ne $region && $old ne "NULL"} {
        $old removeInst $gate
        set group [$block findGroup [$old getName]]
        if {$group ne "NULL"} { $group removeInst $gate }
      }
      if {$region ne "NULL" && $old ne $region} {
        $region addInst $gate
        set group [$block findGroup [$region getName]]
        if {$group ne "NULL"} { $group addInst $gate }
      }

      $gate setOrient $orient
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set row_cells {}
      foreach cell [expr {[dict exists $cells $y] ? [dict get $cells $y] : {}}] {
        set box [[lindex $cell 2] getBBox]
        lappend row_cells [list [$box xMin] [$box xMax] [lindex $cell 2]]
      }
      lappend row_cells [list $x [expr {$x + $width}] $gate]
      dict set cells $y $row_cells
    }
    set pending [lmap gate $pending {expr {[lsearch -exact $ready $gate] >= 0 ? [continue] : $gate}}]
  }
  utl::report "clock gates: [llength $gates] moved, $pushed neighbours pushed aside"

  detailed_placement

  # Report and rule
  utl::report [format "%-44s %6s %10s %10s" "clock gate" sinks "before um" "after um"]
  set misses {}
  foreach gate $gates {
    set extent [sink_extent [clock_gate_sinks $gate]]
    utl::report [format "%-44s %6d %10.1f %10.1f" [$gate getName] [dict get $extent count] \
      [dict get $before $gate] [sink_distance $gate $extent]]
    lappend misses {*}[clock_gate_misses $gate $extent $reach]
  }
  foreach text $misses { utl::report "clock gate miss: $text" }
  if {[llength $misses]} {
    utl::error FLW 155 "[llength $misses] clock gate misses after legalization"
  }
  utl::report [format "clock gates: every one within %.2f um of its sinks' centroid" [expr {double($reach) / $dbu}]]
  return [llength $gates]
}
