# ----------------------------------------------------------------------
# regions.tcl: fences for the top's stations and units
# ----------------------------------------------------------------------

# Fences are sized from their members' cell area, to about half full
# before repair. Members are kept as region instances without groups,
# because the global placer counts the die's row-free areas inside each
# fence and diverges (GPL-0304). The placement script adds the groups.
set fence_density 0.5
set grouped [dict create]

# Instances are sorted by name, not by handle, because handles sort by
# memory address and the legalizer then ordered a fence differently from
# build to build.
proc unique_insts {insts} {
  set named {}
  foreach inst $insts { dict set named [$inst getName] $inst }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Flops on a net
proc flops_on_net {net {depth 2}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [is_buffer $inst]} {
      foreach other [$inst getITerms] {
        if {$other eq $iterm || [$other getSigType] in {POWER GROUND}} continue
        set next [$other getNet]
        if {$next ne "NULL"} { lappend found {*}[flops_on_net $next [expr {$depth - 1}]] }
      }
    }
  }
  return [unique_insts $found]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}

proc fence {name insts boxes} {
  set region [odb::dbRegion_create $::block $name]
  set box_area 0.0
  foreach {x1 y1 x2 y2} $boxes {
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  foreach inst $insts {
    $region addInst $inst
    dict set ::grouped $inst $name
  }
  set area [cell_area $insts]
  puts $::rpt [format "  %-16s %6d %12.0f %12.0f %6.1f%%  %s" $name [llength $insts] \
    $area $box_area [expr {100.0 * $area / $box_area}] [lmap value $boxes {format %.2f $value}]]
  if {$area > 0.7 * $box_area} {
    utl::error FLW 120 "fence $name is [format %.0f [expr {100.0 * $area / $box_area}]]% full"
  }
}

proc ungrouped {insts} {
  return [lmap inst $insts {expr {[dict exists $::grouped $inst] ? [continue] : $inst}}]
}

proc insts_matching {pattern} {
  return [lmap inst [$::block getInsts] {
    expr {[string match $pattern [$inst getName]] && [$inst getPlacementStatus] ne "FIRM" ? $inst : [continue]}
  }]
}

# Band depth for an area
proc band_depth {area width minimum maximum} {
  set depth [expr {$area / ($::fence_density * $width)}]
  set depth [expr {max($minimum, min($maximum, $depth))}]
  return [expr {ceil($depth / $::row_height) * $::row_height}]
}

puts $rpt "\nFences"
puts $rpt [format "  %-16s %6s %12s %12s %7s  %s" region cells "area um2" "box um2" fill "boxes (um)"]

# Fences keep one row clear of every macro edge, for pin access and so the
# placer does not count a touching macro inside the fence.
set clearance $row_height

# ----------------------------------------------------------------------
# Port stations beside each partition
# ----------------------------------------------------------------------

# Registers on partition signal pins sit in the spine beside those pins.
# A pin loading more than two flops feeds drain FIFO storage, which is left
# to the placer because the spine cannot hold it beside the pins.
set control_pins {clk rst_n scan_en test_mode scan_in* scan_out*}
set station_depth 0.0
set stations {}
set storage {}
foreach part [lmap name {u_part0 u_part1 u_part2 u_part3} {$block findInst $name}] {
  set members {}
  set pin_left  1e9
  set pin_right -1e9
  set broadcast {}
  foreach iterm [$part getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -glob $control_pins $pin] >= 0} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [$iterm getBBox]
    set pin_left  [expr {min($pin_left, [$box xMin])}]
    set pin_right [expr {max($pin_right, [$box xMax])}]
    set flops [flops_on_net $net]
    if {[llength $flops] > 2} {
      lappend storage {*}$flops
      continue
    }
    lappend members {*}$flops
    if {[string match bc_* $pin]} { lappend broadcast {*}$flops }
  }
  set members [unique_insts $members]
  set part_box [$part getBBox]
  set x1 [expr {max([microns [$part_box xMin]], [microns $pin_left] - 30.0)}]
  set x2 [expr {min([microns [$part_box xMax]], [microns $pin_right] + 30.0)}]
  set depth [band_depth [cell_area $members] [expr {$x2 - $x1}] 30.0 90.0]
  set station_depth [expr {max($station_depth, $depth + $clearance)}]
  if {[$part getOrient] eq "MX"} {
    set y1 [expr {$spine_bottom + $clearance}]
    set box [list $x1 $y1 $x2 [expr {$y1 + $depth}]]
  } else {
    set y2 [expr {$spine_top - $clearance}]
    set box [list $x1 [expr {$y2 - $depth}] $x2 $y2]
  }
  lappend stations [$part getName] $members $box $broadcast
}
foreach {name members box broadcast} $stations {
  fence station_$name [ungrouped $members] $box
}
set storage [unique_insts $storage]
foreach inst $storage { dict set grouped $inst storage }
puts $rpt [format "  %-16s %6d %12.0f  left free" storage [llength $storage] [cell_area $storage]]

# ----------------------------------------------------------------------
# Station S1 at the spine's east end
# ----------------------------------------------------------------------

# Register feeding every S2
proc driver_flop {net {depth 2}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} { return $inst }
    if {$depth > 0 && [is_buffer $inst]} {
      return [driver_flop [[$inst findITerm A] getNet] [expr {$depth - 1}]]
    }
  }
  return ""
}

set s1 {}
foreach {name members box broadcast} $stations {
  foreach flop $broadcast {
    set driver [driver_flop [[$flop findITerm D] getNet]]
    if {$driver ne ""} { lappend s1 $driver }
  }
}
set s1 [ungrouped [unique_insts $s1]]
set middle_bottom [expr {$spine_bottom + $station_depth}]
set middle_top    [expr {$spine_top - $station_depth}]
set s1_length [band_depth [cell_area $s1] [expr {$middle_top - $middle_bottom}] 60.0 400.0]
fence station_s1 $s1 [list [expr {$se_left - $s1_length}] $middle_bottom [expr {$se_left - $clearance}] $middle_top]

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

# The units get no fence. A fence at the spine's west end crowded out the
# drain storage (DPL-0036, run top-place-5), and the intake and encoder
# fences overflowed in global routing (run top-place-5).
