# ----------------------------------------------------------------------
# antenna_fix.tcl: diodes at partition input pins
# ----------------------------------------------------------------------

# Every partition input on the named nets gets an sg13g2_antennanp in the
# nearest free sites outside its pin, so that the router can join it to
# the pin's leg below Metal4. The strict antenna deck counts a diode only
# from the lowest layer that joins it to the gate, and the partition
# diodes of the top flow were joined through Metal5. Fill and decap in
# the way are removed, and their gaps are left to the caller's fill step.
# Returns the new instances and the nets whose wires must be routed again.
proc add_pin_diodes {net_names {prefix eco_pin_diode}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width  [$master getWidth]
  set reach  [ord::microns_to_dbu 50]
  set diodes {}
  set nets   {}

  # Hard blockages and fences
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 251 "antenna fix: no net $name in the block"
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
    if {![llength $pins]} {
      utl::error FLW 252 "antenna fix: net $name reaches no partition input"
    }

    foreach iterm $pins {
      set pin    [$iterm getBBox]
      set pin_x  [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y  [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set x_low  [expr {$pin_x - $reach}]
      set x_high [expr {$pin_x + $reach}]
      set y_low  [expr {$pin_y - $reach}]
      set y_high [expr {$pin_y + $reach}]

      # Cells near the pin
      set taken   $blocked
      set spacers {}
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] <= $x_low || [$box xMin] >= $x_high
            || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
          lappend spacers $inst
        } else {
          lappend taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }

      # Nearest free slot
      set best ""
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        set top [$row_box yMax]
        if {$top <= $y_low || $y >= $y_high
            || [$row_box xMax] <= $x_low || [$row_box xMin] >= $x_high} continue
        set step [$row getSpacing]
        set first [expr {max(0, ($x_low - [$row_box xMin]) / $step)}]
        set last  [expr {min([$row getSiteCount], ($x_high - [$row_box xMin]) / $step)}]
        for {set index $first} {$index < $last} {incr index} {
          set x [expr {[$row_box xMin] + $index * $step}]
          if {$x + $width > [$row_box xMax]} break
          set distance [expr {abs($x + $width / 2 - $pin_x) + abs(($y + $top) / 2 - $pin_y)}]
          if {$best ne "" && $distance >= [lindex $best 0]} continue
          set free 1
          foreach {x1 y1 x2 y2} $taken {
            if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $top > $y1} {
              set free 0
              break
            }
          }
          # The legalizer takes sites that a fence only partly covers for
          # no cell, and keeps other cells out of a fence.
          set fence NULL
          foreach {region x1 y1 x2 y2} $fences {
            if {$x >= $x2 || $x + $width <= $x1 || $y >= $y2 || $top <= $y1} continue
            if {$x >= $x1 && $x + $width <= $x2 && $y >= $y1 && $top <= $y2} {
              set fence $region
            } else {
              set free 0
            }
          }
          if {$free} { set best [list $distance $x $y $top $row $fence] }
        }
      }
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$best eq ""} {
        utl::error FLW 253 "antenna fix: no free sites within 50 um of $pin_name"
      }
      lassign $best distance x y top row fence

      foreach inst $spacers {
        set box [$inst getBBox]
        if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $top > [$box yMin]} {
          odb::dbInst_destroy $inst
        }
      }

      set index [llength $diodes]
      while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
      set diode [odb::dbInst_create $block $master ${prefix}_$index]
      $diode setOrient [$row getOrient]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net

      if {$fence ne "NULL"} {
        $fence addInst $diode
        set group [$block findGroup [$fence getName]]
        if {$group ne "NULL"} { $group addInst $diode }
      }
      lappend diodes $diode
      utl::report [format "antenna fix: %s at (%.2f, %.2f) for %s on %s, %.2f um from the pin" \
        [$diode getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin_name \
        [$net getName] [ord::dbu_to_microns $distance]]
    }
    lappend nets [$net getName]
  }
  global_connect

  # Legalization with every other cell locked
  set new {}
  foreach diode $diodes { dict set new [$diode getName] [$diode getLocation] }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  foreach diode $diodes {
    $diode setPlacementStatus PLACED
    if {[$diode getLocation] ne [dict get $new [$diode getName]]} {
      utl::warn FLW 254 "antenna fix: the legalizer moved [$diode getName] to [$diode getLocation]"
    }
  }
  check_placement -verbose

  set names {}
  foreach diode $diodes { lappend names [$diode getName] }
  return [list $names $nets]
}
