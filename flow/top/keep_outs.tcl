# ----------------------------------------------------------------------
# keep_outs.tcl: move new cells off macros and foreign fences
# ----------------------------------------------------------------------

# A cell over a macro or a foreign fence moves just past the nearest edge
# into the spine or southeast region, because the legalizer searches only
# a short way. A second pass catches moves that land in another keep-out.
proc clear_keep_outs {} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 4.0]
  set south [[$block findInst u_part0] getBBox]
  set north [[$block findInst u_part2] getBBox]
  set east  [[$block findInst u_part1] getBBox]
  set core  [$block getCoreArea]
  set areas [list \
    [$core xMin] [$south yMax] [$east xMax] [$north yMin] \
    [$east xMax] [$core yMin] [$core xMax] [$north yMin]]

  set keep_outs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend keep_outs [$inst getBBox] "" }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend keep_outs $box [$region getName] }
  }

  set moved 0
  set joined 0
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED NONE}} continue
      set own [expr {[$inst getRegion] eq "NULL" ? "" : [[$inst getRegion] getName]}]
      set box [$inst getBBox]
      foreach {area name} $keep_outs {
        if {$name ne "" && $name eq $own} continue
        if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]
            || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
        # Repair cells in a unit fence join it
        if {$name ne "" && $own eq "" && ![string match station_* $name]
            && [regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
          [$block findRegion $name] addInst $inst
          set group [$block findGroup $name]
          if {$group ne "NULL"} { $group addInst $inst }
          incr joined
          break
        }
        set candidates [list \
          [expr {[$area xMin] - [$box getDX] - $margin}] [$box yMin] \
          [expr {[$area xMax] + $margin}] [$box yMin] \
          [$box xMin] [expr {[$area yMin] - [$box getDY] - $margin}] \
          [$box xMin] [expr {[$area yMax] + $margin}]]
        foreach {x1 y1 x2 y2} $areas {
          lappend candidates \
            [expr {max($x1 + $margin, min([$box xMin], $x2 - [$box getDX] - $margin))}] \
            [expr {max($y1 + $margin, min([$box yMin], $y2 - [$box getDY] - $margin))}]
        }
        set best ""
        foreach {x y} $candidates {
          set usable 0
          foreach {x1 y1 x2 y2} $areas {
            if {$x >= $x1 && $x + [$box getDX] <= $x2 && $y >= $y1 && $y + [$box getDY] <= $y2} { set usable 1 }
          }
          if {!$usable} continue
          set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
        }
        if {$best ne ""} {
          $inst setLocation [lindex $best 1] [lindex $best 2]
          $inst setPlacementStatus PLACED
          incr moved
        }
        break
      }
    }
  }
  utl::report "cells moved out of keep-outs: $moved, joined to unit fences: $joined"
}
