# ----------------------------------------------------------------------
# check_floorplan_part.tcl: placed partition against its floorplan targets
# ----------------------------------------------------------------------

read_db $::env(IN_DB)

set block  [ord::get_db_block]
set report [open $::env(REPORT) w]
set failures 0

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc ::tcl::mathfunc::on_grid {value pitch} {
  set steps [expr {$value / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc result {name ok detail} {
  upvar #0 report report failures failures
  puts $report [format "%-4s %-26s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

# ----------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------

set die [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]
result outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && $width == 960.0 && $height == 1474.2}] \
  "$width x $height um"
result rows [expr {on_grid($height, 3.78) && round($height / 3.78) == 390}] \
  "[expr {round($height / 3.78)}] rows of 3.78 um"

# ----------------------------------------------------------------------
# SRAM stack
# ----------------------------------------------------------------------

# SRAMs from the bottom up
set stack {
  bank_a RM_IHPSG13_1P_512x64_c2_bm_bist *u_bank_a* MX up
  bank_b RM_IHPSG13_1P_512x64_c2_bm_bist *u_bank_b* R0 down
  even   RM_IHPSG13_1P_256x64_c2_bm_bist *u_even*   MX up
  odd    RM_IHPSG13_1P_256x64_c2_bm_bist *u_odd*    R0 down
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result macro_count [expr {[llength $macros] == 4}] "[llength $macros] SRAMs"

set previous_top -1
foreach {role master pattern orientation facing} $stack {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result $role 0 "[llength $found] instances of $master match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  result ${role}_orient [expr {[$inst getOrient] eq $orientation}] "[$inst getOrient], pins $facing"
  result ${role}_grid [expr {on_grid($x, 0.48) && on_grid($y, 0.42)}] "lower left ($x, $y)"
  result ${role}_inside [expr {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}] \
    "upper right ([um [$box xMax]], [um [$box yMax]])"
  result ${role}_order [expr {[$box yMin] > $previous_top}] "stacked above the one below"
  result ${role}_status [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  set previous_top [$box yMax]

  # Corridors about 88 um wide
  set west [um [$box xMin]]
  set east [expr {$width - [um [$box xMax]]}]
  result ${role}_corridors [expr {$west >= 85 && $east >= 85}] "west $west, east $east um"
}

# ----------------------------------------------------------------------
# Halos and keep-outs
# ----------------------------------------------------------------------

# No cells in SRAM keep-outs
set keepout_x [ord::microns_to_dbu 2.88]
set keepout_y [ord::microns_to_dbu 3.78]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $keepout_x && [$box xMin] < [$keep xMax] + $keepout_x
        && [$box yMax] > [$keep yMin] - $keepout_y && [$box yMin] < [$keep yMax] + $keepout_y} {
      lappend intruders [$inst getName]
    }
  }
}
result keepout [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside, [lrange $intruders 0 2]"

# Rows within 10 um of pinless edges
set widest 0.0
foreach macro $macros {
  set keep [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  set pinless_y [expr {$pins_up ? [$keep yMin] : [$keep yMax]}]
  set gap [expr {$pins_up ? [$keep yMin] : [$die yMax] - [$keep yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$keep xMin] || [$row_box xMin] >= [$keep xMax]} continue
    if {$pins_up && [$row_box yMax] <= $pinless_y} {
      set gap [expr {min($gap, $pinless_y - [$row_box yMax])}]
    } elseif {!$pins_up && [$row_box yMin] >= $pinless_y} {
      set gap [expr {min($gap, [$row_box yMin] - $pinless_y)}]
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$pins_up && [$other_box yMax] <= $pinless_y} {
      set gap [expr {min($gap, $pinless_y - [$other_box yMax])}]
    } elseif {!$pins_up && [$other_box yMin] >= $pinless_y} {
      set gap [expr {min($gap, [$other_box yMin] - $pinless_y)}]
    }
  }
  set widest [expr {max($widest, [um $gap])}]
}
result pinless_halo [expr {$widest <= 10.0}] "widest gap at a pinless edge $widest um"

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($width * $height)}]
result utilization [expr {$utilization >= 50.0 && $utilization <= 53.0}] [format "%.1f%% of the core, 50 to 53%% before the clock tree" $utilization]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Four placements in the top
set placements {
  u_part0 19.68   20.16   MX
  u_part1 1019.52 20.16   MX
  u_part2 19.68   1704.78 R0
  u_part3 1019.52 1704.78 R0
}
foreach {name origin_x origin_y orientation} $placements {
  result ${name}_origin [expr {on_grid($origin_x, 0.48) && on_grid($origin_y, 0.42)}] "($origin_x, $origin_y) $orientation"
}

# Pin side, layer and track
set misplaced {}
set off_track {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {[$box yMin] != 0 || $layer ni {Metal2 Metal4}} {
        lappend misplaced "[$bterm getName] $layer"
      }
      foreach {name origin_x origin_y orientation} $placements {
        if {!on_grid($centre, 0.48) || !on_grid($centre + $origin_x, 0.48)} {
          lappend off_track "[$bterm getName] in $name"
        }
      }
    }
  }
}
result pin_side [expr {[llength $misplaced] == 0}] "$signal_pins signal pins, [llength $misplaced] off the south edge or layers, [lrange $misplaced 0 2]"
result pin_tracks [expr {[llength $off_track] == 0}] "[llength $off_track] off track, [lrange $off_track 0 2]"

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# Signals up to Metal5 only
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} { lappend high [$net getName] }
  }
}

# Supply pins on TopMetal1
set supply_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
  }
}
result signal_layers [expr {[llength $high] == 0}] "[llength $high] signal nets above Metal5"
result supply_pins [expr {[llength $supply_layers] > 0 && [lsort -unique $supply_layers] eq "TopMetal1"}] \
  "[llength $supply_layers] supply pin shapes on [lsort -unique $supply_layers]"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Loads behind buffers and delays
proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} { lappend loads {*}[leaf_loads [$output getNet]] }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follow buffers and delay cells to the ports too, because the last flop
# of a chain may also drive a functional output (u_peak/dr_data[45]
# drove its own port and, through a buffer, scan_out[1] in a clean
# checkout's placement).
proc driven_ports {net block} {
  set ports {}
  foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend ports {*}[driven_ports [[$inst findITerm X] getNet] $block]
    }
  }
  return $ports
}

# Scan enables
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set enabled 0
foreach iterm [leaf_loads [[$block findBTerm scan_en] getNet]] {
  if {[[$iterm getMTerm] getName] eq "SCE"} { incr enabled }
}
set unenabled [expr {[dict size $scan_flops] - $enabled}]
result scan_enable [expr {$unenabled == 0}] "$unenabled scan flops not on scan_en"

# Chains from scan_in
set lengths {}
for {set chain 0} {$chain < 2} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set broken ""
  while {1} {
    set next ""
    foreach iterm [leaf_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    if {[dict get $scan_flops [$next getName]]} {
      set broken "loop at [$next getName]"
      break
    }
    dict set scan_flops [$next getName] 1
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set ends [expr {$last ne "" && "scan_out\[$chain\]" in [driven_ports $net $block]}]
  set last_name [expr {$last eq "" ? "none" : [$last getName]}]
  result scan_chain_$chain [expr {$ends && $broken eq "" && ![string match *stage1* $last_name]}] \
    "$length flops, last $last_name $broken"
  lappend lengths $length
}
set unchained 0
dict for {name seen} $scan_flops { if {!$seen} { incr unchained } }
result scan_coverage [expr {$unchained == 0}] "[dict size $scan_flops] scan flops, $unchained on no chain"
result scan_balance [expr {abs([lindex $lengths 0] - [lindex $lengths 1]) <= 1}] "lengths $lengths"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

close $report
if {$failures} {
  utl::error FLW 40 "$failures floorplan checks failed, see $::env(REPORT)"
}
utl::report "floorplan checks passed"
