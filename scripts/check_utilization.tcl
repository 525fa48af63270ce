# ----------------------------------------------------------------------
# check_utilization.tcl: partition utilization and channels between partitions
# ----------------------------------------------------------------------

read_db $::env(IN_DB)

set block    [ord::get_db_block]
set report   [open $::env(REPORT) w]
set failures 0

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc result {name ok detail} {
  upvar #0 report report failures failures
  set line [format "%-4s  %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  puts $report $line
  puts $line
  if {!$ok} { incr failures }
}

proc finish {title} {
  upvar #0 report report failures failures
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  puts $report "$title: $verdict"
  puts "$title: $verdict"
  close $report
  exit [expr {$failures ? 1 : 0}]
}

puts $report "database  $::env(IN_DB)"

# ----------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------

# Cells and SRAMs over the core (specification, section 6.1)
if {$::env(CHECK) eq "utilization"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]

    # Fill, decap and spares left out
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set low  $::env(UTIL_MIN)
  set high $::env(UTIL_MAX)

  result core        [expr {$core_area > 0}] [format "%.2f x %.2f um, %.4f mm2" [um [$core dx]] [um [$core dy]] [expr {$core_area / 1e6}]]
  result placed      [expr {$unplaced == 0 && $cells > 0}] "$cells cells, $unplaced instances not placed"
  result cell_area   1 [format "%.4f mm2 of cells, %.4f mm2 of SRAMs" [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.2f%% (specification 53%%, accepted %.1f to %.1f%%)" $utilization $low $high]
  finish utilization
}

# ----------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------

if {$::env(CHECK) ne "channels"} {
  result check 0 "unknown CHECK=$::env(CHECK)"
  finish check
}

# LEF size against the master
set lef_size {}
set handle [open $::env(PART_LEF)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> lef_width lef_height]} {
    set lef_size [list $lef_width $lef_height]
    break
  }
}
close $handle

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vsa_part"} { lappend partitions $inst }
}
result partitions [expr {[llength $partitions] == 4}] "[llength $partitions] instances of vsa_part"
if {![llength $lef_size] || ![llength $partitions]} {
  result lef_size 0 "no SIZE in $::env(PART_LEF) or no partition"
  finish channels
}
set master [[lindex $partitions 0] getMaster]
set master_size [list [um [$master getWidth]] [um [$master getHeight]]]
result lef_size [expr {abs([lindex $lef_size 0] - [lindex $master_size 0]) < 1e-3
                       && abs([lindex $lef_size 1] - [lindex $master_size 1]) < 1e-3}] \
  "LEF [join $lef_size { x }] um, database [join $master_size { x }] um"

# FAULT=1 moves u_part1 east by 10 um, in this session only.
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "1"} {
  set moved [$block findInst u_part1]
  lassign [$moved getOrigin] x y
  $moved setPlacementStatus PLACED
  $moved setOrigin [expr {$x + [ord::microns_to_dbu 10.0]}] $y
  puts $report "note  FAULT=1: u_part1 moved 10 um east"
  puts "note  FAULT=1: u_part1 moved 10 um east"
}

foreach inst $partitions {
  set box [$inst getBBox]
  result [$inst getName] [$inst isPlaced] [format "(%.2f, %.2f)-(%.2f, %.2f) %s" \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}

# Gaps between facing partitions
set limit $::env(CHANNEL_MAX)
set gaps {}
foreach a $partitions {
  foreach b $partitions {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set ba [$a getBBox]
    set bb [$b getBBox]
    set overlap_x [expr {min([$ba xMax], [$bb xMax]) - max([$ba xMin], [$bb xMin])}]
    set overlap_y [expr {min([$ba yMax], [$bb yMax]) - max([$ba yMin], [$bb yMin])}]
    if {$overlap_y > 0 && $overlap_x <= 0} {
      set x1 [expr {min([$ba xMax], [$bb xMax])}]
      set x2 [expr {max([$ba xMin], [$bb xMin])}]
      set gap [list $x1 [expr {max([$ba yMin], [$bb yMin])}] $x2 [expr {min([$ba yMax], [$bb yMax])}]]
    } elseif {$overlap_x > 0 && $overlap_y <= 0} {
      set y1 [expr {min([$ba yMax], [$bb yMax])}]
      set y2 [expr {max([$ba yMin], [$bb yMin])}]
      set gap [list [expr {max([$ba xMin], [$bb xMin])}] $y1 [expr {min([$ba xMax], [$bb xMax])}] $y2]
    } elseif {$overlap_x > 0 && $overlap_y > 0} {
      result "[$a getName]-[$b getName]" 0 "the two partitions overlap"
      continue
    } else {
      continue
    }
    lassign $gap gx1 gy1 gx2 gy2
    set blocked 0
    foreach c $partitions {
      if {$c eq $a || $c eq $b} continue
      set bc [$c getBBox]
      if {[$bc xMin] < $gx2 && [$bc xMax] > $gx1 && [$bc yMin] < $gy2 && [$bc yMax] > $gy1} { set blocked 1 }
    }
    if {$blocked} continue
    lappend gaps [list "[$a getName]-[$b getName]" {*}$gap]
  }
}

# A gap without cells is a plain channel of at most 40 um. One that holds
# cells is a region of the top's logic, such as the spine, and is only
# reported.
foreach gap $gaps {
  lassign $gap name gx1 gy1 gx2 gy2
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]

    # Fill and spares left out
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $gx2 && [$box xMax] > $gx1 && [$box yMin] < $gy2 && [$box yMax] > $gy1} { incr cells }
  }
  set width [um [expr {min($gx2 - $gx1, $gy2 - $gy1)}]]
  if {$cells} {
    result $name 1 [format "%.2f um wide, %d cells, a logic region" $width $cells]
  } else {
    result $name [expr {$width <= $limit}] [format "%.2f um wide plain channel (at most %.1f um)" $width $limit]
  }
}
if {![llength $gaps]} {
  result channels 0 "no gap between facing partitions found"
}

finish channels
