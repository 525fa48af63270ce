# ----------------------------------------------------------------------
# eco_lib.tcl: procedures of the ECO stages after ECO 1
# ----------------------------------------------------------------------

# ECO 1's stage (eco1.tcl) keeps its own copies, so that its build
# inputs stay as released.

# ----------------------------------------------------------------------
# Database lookups and edits
# ----------------------------------------------------------------------

proc find_inst {name} {
  if {[string match "_*_p_odb__dbInst" $name]} { return $name }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 102 "instance $name is not in the database" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { utl::error FLW 103 "net $name is not in the database" }
  return $net
}

proc pin_net {inst pin} {
  set net [[find_inst $inst] findITerm $pin]
  if {$net eq "NULL" || [$net getNet] eq "NULL"} { utl::error FLW 104 "$inst/$pin is not connected" }
  return [$net getNet]
}

proc new_cell {master name} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} { utl::error FLW 105 "cannot create $name ($master)" }
  dict set ::eco_cells $cell 1
  return $cell
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { utl::error FLW 106 "cannot create net $name" }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------
# Free areas
# ----------------------------------------------------------------------

# Cells of the top stand in the spine between the partitions and in the
# southeast region, outside every fence, the notch's blockage and every
# macro or partition.
proc free_areas {} {
  set block [ord::get_db_block]
  set south [[$block findInst u_part0] getBBox]
  set north [[$block findInst u_part2] getBBox]
  set east  [[$block findInst u_part1] getBBox]
  set core  [$block getCoreArea]
  return [list [$core xMin] [$south yMax] [$east xMax] [$north yMin] \
    [$east xMax] [$core yMin] [$core xMax] [$north yMin]]
}

proc keep_outs {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach area [$region getBoundaries] { lappend boxes [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] }
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    lappend boxes [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set area [$inst getBBox]
    lappend boxes [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
  return $boxes
}

proc usable {x0 y0 x1 y1} {
  set inside 0
  foreach {ax0 ay0 ax1 ay1} $::free_areas {
    if {$x0 >= $ax0 && $x1 <= $ax1 && $y0 >= $ay0 && $y1 <= $ay1} { set inside 1 }
  }
  if {!$inside} { return 0 }
  foreach box $::keep_outs {
    lassign $box kx0 ky0 kx1 ky1
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} { return 0 }
  }
  return 1
}

# ----------------------------------------------------------------------
# Fill runs
# ----------------------------------------------------------------------

# Fill and decap cells of each row, by row and position, in the free
# areas. A new cell takes sites of one run of abutting fill and decap
# cells, and those cells are removed.
proc fill_index {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]} continue
    set box [$inst getBBox]
    if {![usable [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set index {}
  dict for {row fills} $rows { dict set index $row [lsort -integer -index 0 $fills] }
  return $index
}

# Runs of one row: start, end and the fill cells in them
proc row_runs {fills} {
  set runs {}
  set run {}
  foreach fill $fills {
    lassign $fill x0 x1 inst
    if {[llength $run] && $x0 == [lindex $run 1]} {
      lset run 1 $x1
      lset run 2 [concat [lindex $run 2] [list $inst]]
    } else {
      if {[llength $run]} { lappend runs $run }
      set run [list $x0 $x1 [list $inst]]
    }
  }
  if {[llength $run]} { lappend runs $run }
  return $runs
}

# Pin boxes of a master placed at (x, y) in a row of the given
# orientation, of every signal pin or of the one named
proc pin_boxes {master x y orient {only {}}} {
  set boxes {}
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {$only ne "" && [$mterm getName] ne $only} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient in {MX FS}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + $y0}] [expr {$x + [$box xMax]}] [expr {$y + $y1}]]
      }
    }
  }
  return $boxes
}


# Wires of other nets on Metal1, Via1 and Metal2 over a new cell's pins
# would stop a later route from reaching them. Routed wires are read
# once into 20 um bins, and special wires too, apart from the Metal1
# rails, which no pin reaches.
proc bin_shape {shapes x0 y0 x1 y1} {
  upvar $shapes bins
  set bin [ord::microns_to_dbu 20.0]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bins "$bx,$by" [list $x0 $y0 $x1 $y1]
    }
  }
}

#
# With upper_var, the Metal3 shapes (wires, and the Metal3 ends of Via2
# and Via3) go into that variable's bins too, for bridged_pins below.
proc wire_obstacles {skip {upper_var ""}} {
  set decoder_path [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  set shapes {}
  if {$upper_var ne ""} {
    upvar $upper_var upper
    set upper {}
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $skip [$net getName]]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set layer [[$box getBlockVia] getBottomLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {$upper_var ne "" && ([$layer getName] eq "Metal3" || ([$box isVia] && [$layer getName] eq "Metal2"))} {
          bin_shape upper [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        if {[$layer getName] ne "Metal2" && !([$box isVia] && [$layer getName] eq "Metal1")} continue
        bin_shape shapes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder_path begin $wire
    while {[$decoder_path getNextPath $path]} {
      while {[$decoder_path getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set bottom [[$via getBottomLayer] getName]
          if {$upper_var ne "" && $bottom in {Metal2 Metal3}} {
            bin_shape upper [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
          if {$bottom ni {Metal1 Metal2}} continue
        } else {
          set layer [[$shape getTechLayer] getName]
          if {$upper_var ne "" && $layer eq "Metal3"} {
            bin_shape upper [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
          if {$layer ni {Metal1 Metal2}} continue
        }
        bin_shape shapes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  return $shapes
}

# Input pins of a master that flank one of its outputs on Metal1: an
# output shape lies between the two inputs in x and overlaps both in y,
# as Y does between A and B of nor2_1 and nand2_1 and among A1, A2 and B1
# of a21oi_1. A net that feeds both inputs must cross the output on
# Metal3 or go round it.
proc bridged_pins {master} {
  set name [$master getName]
  if {[dict exists $::bridged_cache $name]} { return [dict get $::bridged_cache $name] }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    if {[$mterm getIoType] eq "INPUT"} { dict set inputs [$mterm getName] $boxes }
    if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs {*}$boxes }
  }
  set bridged {}
  foreach out $outputs {
    lassign $out ox0 oy0 ox1 oy1
    dict for {left left_boxes} $inputs {
      dict for {right right_boxes} $inputs {
        if {$left eq $right} continue
        foreach a $left_boxes {
          foreach b $right_boxes {
            lassign $a ax0 ay0 ax1 ay1
            lassign $b bx0 by0 bx1 by1
            if {$ax1 <= $ox0 && $ox1 <= $bx0 && $oy0 < $ay1 && $oy1 > $ay0 && $oy0 < $by1 && $oy1 > $by0} {
              lappend bridged $left $right
            }
          }
        }
      }
    }
  }
  set bridged [lsort -unique $bridged]
  dict set ::bridged_cache $name $bridged
  return $bridged
}
set ::bridged_cache {}
set ::upper_check 1

# Shapes of a bin map near a box grown by the margins
proc shape_near {bins px0 py0 px1 py1} {
  set bin [ord::microns_to_dbu 20.0]
  for {set bx [expr {$px0 / $bin}]} {$bx <= $px1 / $bin} {incr bx} {
    for {set by [expr {$py0 / $bin}]} {$by <= $py1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} continue
      foreach shape [dict get $bins "$bx,$by"] {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx1 <= $px0 || $sx0 >= $px1 || $sy1 <= $py0 || $sy0 >= $py1} continue
        return 1
      }
    }
  }
  return 0
}

# Pins of a master at a spot that a wire of ::obstacles covers, or comes
# within ::pin_clearance (x and y, um) of. Where ::upper_obstacles exists
# (wire_obstacles' Metal3 bins) and ::upper_check is 1, the bridged input
# pins must keep the same clearance from Metal3 as well, so that their
# tie net can rise through Via2 at the pin and cross the output on
# Metal3.
proc blocked_pins {master x y orient} {
  set bin [ord::microns_to_dbu 20.0]
  set margin_x [ord::microns_to_dbu [lindex $::pin_clearance 0]]
  set margin_y [ord::microns_to_dbu [lindex $::pin_clearance 1]]
  set count 0
  if {[info exists ::upper_obstacles] && $::upper_check} {
    foreach name [bridged_pins $master] {
      foreach pin [pin_boxes $master $x $y $orient $name] {
        lassign $pin px0 py0 px1 py1
        if {[shape_near $::upper_obstacles [expr {$px0 - $margin_x}] [expr {$py0 - $margin_y}] \
              [expr {$px1 + $margin_x}] [expr {$py1 + $margin_y}]]} {
          incr count
          break
        }
      }
    }
  }
  foreach pin [pin_boxes $master $x $y $orient] {
    lassign $pin px0 py0 px1 py1
    set px0 [expr {$px0 - $margin_x}]
    set px1 [expr {$px1 + $margin_x}]
    set py0 [expr {$py0 - $margin_y}]
    set py1 [expr {$py1 + $margin_y}]
    set near {}
    for {set bx [expr {$px0 / $bin}]} {$bx <= $px1 / $bin} {incr bx} {
      for {set by [expr {$py0 / $bin}]} {$by <= $py1 / $bin} {incr by} {
        if {[dict exists $::obstacles "$bx,$by"]} { lappend near {*}[dict get $::obstacles "$bx,$by"] }
      }
    }
    foreach shape $near {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sx1 <= $px0 || $sx0 >= $px1 || $sy1 <= $py0 || $sy0 >= $py1} continue
      incr count
      break
    }
  }
  return $count
}

# The nearest sites within the reach where a master fits in a run and no
# other net's wire comes near its pins: start, row, orientation and the
# fill cells that it replaces
proc free_spot {master x y reach} {
  set width [$master getWidth]
  set step [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set cx [expr {[ord::microns_to_dbu $x] - $width / 2}]
  set cy [ord::microns_to_dbu $y]
  set reach [ord::microns_to_dbu $reach]
  set spots {}
  dict for {row fills} $::fill_rows {
    if {abs($row - $cy) > $reach} continue
    foreach run [row_runs $fills] {
      lassign $run x0 x1 cells
      if {$x1 - $x0 < $width || $x1 < $cx - $reach || $x0 > $cx + $reach} continue
      for {set start $x0} {$start + $width <= $x1} {incr start $step} {
        set gap [expr {abs($start - $cx) + abs($row - $cy)}]
        if {$gap <= $reach} { lappend spots [list $gap $start $row $cells] }
      }
    }
  }
  foreach spot [lsort -integer -index 0 $spots] {
    lassign $spot gap start row cells
    set orient [[lindex $cells 0] getOrient]
    if {[blocked_pins $master $start $row $orient] == 0} { return [list $start $row $orient $cells] }
  }
  return {}
}

# The cell takes the spot, and the fill cells under it leave the index.
proc place_at {cell spot} {
  lassign $spot start row orient cells
  set end [expr {$start + [[$cell getMaster] getWidth]}]
  set removed 0
  set kept {}
  foreach fill [dict get $::fill_rows $row] {
    lassign $fill x0 x1 inst
    if {$inst in $cells && $x1 > $start && $x0 < $end} {
      odb::dbInst_destroy $inst
      incr removed
    } else {
      lappend kept $fill
    }
  }
  dict set ::fill_rows $row $kept
  $cell setOrient $orient
  $cell setLocation $start $row
  $cell setPlacementStatus PLACED
  return $removed
}

# Every start cell is locked, so the legalizer checks the new cells and
# moves no other.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::eco_cells $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Fill goes back into the gaps that the new cells left. The filler step
# covers the whole core, so any filler that it puts outside the cleared
# windows is taken out again.
proc refill {prefix} {
  set windows {}
  foreach inst [dict keys $::eco_cells] {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - [ord::microns_to_dbu 40.0]}] [expr {[$box yMin] - [ord::microns_to_dbu 20.0]}] \
      [expr {[$box xMax] + [ord::microns_to_dbu 40.0]}] [expr {[$box yMax] + [ord::microns_to_dbu 20.0]}]]
  }
  filler_placement -prefix $prefix {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${prefix}* [$inst getName]]} continue
    set box [$inst getBBox]
    set inside 0
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { set inside 1; break }
    }
    if {$inside} { incr added } else { odb::dbInst_destroy $inst }
  }
  return $added
}

# ----------------------------------------------------------------------
# Routed wires from the held-net route
# ----------------------------------------------------------------------

proc def_wires {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  if {$start < 0 || $end < 0} { utl::error FLW 125 "$path has no NETS section" }
  set wires {}
  set statement ""
  foreach line [lrange [split [string range $text $start $end] "\n"] 2 end] {
    append statement " " [string trim $line]
    if {![string match "*;" $statement]} continue
    regexp {^\s*-\s+(\S+)} $statement -> name
    set at [string first "+ ROUTED" $statement]
    if {$at >= 0} { dict set wires $name [string range $statement [expr {$at + 8}] end-1] }
    set statement ""
  }
  return $wires
}

# Each DEF statement is one path: a layer, points with * for the last
# value and an optional extension, then a via or a patch.
proc encode_wire {net routing} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach statement [split [regsub -all {\mNEW\M} $routing "\x01"] "\x01"] {
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
    if {![llength $tokens]} continue
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} { utl::error FLW 126 "unknown layer in '$statement' of [$net getName]" }
    $encoder newPath $layer ROUTED
    set x 0
    set y 0
    for {set index 1} {$index < [llength $tokens]} {incr index} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        set close [lsearch -start $index $tokens ")"]
        set point [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if {[lindex $point 0] ne "*"} { set x [lindex $point 0] }
        if {[lindex $point 1] ne "*"} { set y [lindex $point 1] }
        if {[llength $point] == 3} { $encoder addPoint $x $y [lindex $point 2] } else { $encoder addPoint $x $y }
        set index $close
      } elseif {$token eq "RECT"} {
        set close [lsearch -start $index $tokens ")"]
        $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$close - 1}]]
        set index $close
      } elseif {[$tech findVia $token] ne "NULL"} {
        $encoder addTechVia [$tech findVia $token]
      } elseif {[$block findVia $token] ne "NULL"} {
        $encoder addVia [$block findVia $token]
      } else {
        utl::error FLW 127 "cannot read '$token' in the wiring of [$net getName]"
      }
    }
  }
  $encoder end
}

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# One extraction with the kit's pattern rules, and a copy for each corner
# whose C_UNIT carries the sign-off's capacitance factor, for the clock,
# port and flat-timing checks
proc extract_corners {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  set handle [open $prefix.spef]
  set text [read $handle]
  close $handle
  if {![regexp -line -indices {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line value unit]} {
    utl::error FLW 123 "$prefix.spef has no C_UNIT line"
  }
  foreach corner {slow typ fast} {
    set nominal [string range $text {*}$value]
    set handle [open ${prefix}_$corner.spef w]
    puts -nonewline $handle [string replace $text {*}$line "*C_UNIT [expr {$nominal * [dict get $::cap_scale $corner]}] [string range $text {*}$unit]"]
    close $handle
  }
  read_corner_spef $prefix.spef
}
