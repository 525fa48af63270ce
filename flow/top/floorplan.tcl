# ----------------------------------------------------------------------
# floorplan.tcl: L-shaped die, partitions, ring SRAMs and pins
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
read_constraints $::env(SDC)

set report $::env(REPORT)
set rpt [open $report w]

# Mapper buffers removed
remove_buffers

# ======================================================================
# Die and core
# ======================================================================

# L-shaped die and core
set die_width    3336.00
set die_height   3199.14
set notch_width  1334.40
set notch_height 1599.36
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]

set site_width 0.48
set row_height 3.78
set track_x    0.48
set track_y    0.42

proc snap {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

# The core starts at the partitions' outer edges, about 20 um inside the
# die. Snapping to sites puts the bottom row 1.26 um below the south pair.
set core_left   19.68
set core_bottom 18.90
set core_right  [snap [expr {$die_width - 19.68}] $site_width]
set core_top    3178.98
set core_notch_x [snap [expr {$notch_x - 19.6}] $site_width]
set core_notch_y [snap [expr {$notch_y - 20.0}] $row_height]

set die_outline [list \
  0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y \
  $notch_x $die_height  0 $die_height]
set core_outline [list \
  $core_left $core_bottom  $core_right $core_bottom \
  $core_right $core_notch_y  $core_notch_x $core_notch_y \
  $core_notch_x $core_top  $core_left $core_top]

initialize_floorplan -site CoreSite -die_area $die_outline -core_area $core_outline
make_routing_tracks
routing_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

puts $rpt "Die outline (um): $die_outline"
puts $rpt "Core outline (um): $core_outline"

# ======================================================================
# Partitions
# ======================================================================

# Origins sit on the 0.48 x 0.42 um track grid, so every copy presents its
# pins on track. The south pair is mirrored to face the spine.
set partition_places {
  u_part0 19.68   20.16   MX
  u_part1 1019.52 20.16   MX
  u_part2 19.68   1704.78 R0
  u_part3 1019.52 1704.78 R0
}

set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "vsa_part" ? $inst : [continue]}
  }]]
if {[llength $partitions] != 4} {
  utl::error FLW 101 "expected 4 instances of vsa_part, found [llength $partitions]"
}

puts $rpt "\nPartitions"
puts $rpt [format "  %-10s %10s %10s  %-6s %s" instance x y orient bbox]
foreach {name x y orient} $partition_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "vsa_part"} {
    utl::error FLW 102 "no vsa_part instance named $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
    utl::error FLW 103 "$name lands at [microns [$box xMin]] [microns [$box yMin]]"
  }
  puts $rpt [format "  %-10s %10.3f %10.3f  %-6s %s %s %s %s" $name $x $y $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set part_width  [microns [[[$block findInst u_part0] getMaster] getWidth]]
set part_height [microns [[[$block findInst u_part0] getMaster] getHeight]]

# Spine between the arms
set spine_bottom [expr {20.16 + $part_height}]
set spine_top    1704.78
set north_top    [expr {$spine_top + $part_height}]
set spine_left   $core_left
set spine_right  $core_notch_x
set se_left      [expr {1019.52 + $part_width}]
set se_right     $core_right
set se_bottom    $core_bottom
set se_top       $core_notch_y

# ======================================================================
# Ring SRAMs
# ======================================================================

# Two facing pairs below the notch. The upper SRAM of a pair is R0 and the
# lower MX, so both pin edges face their register band.
set ring_master RM_IHPSG13_1P_512x64_c2_bm_bist
set rings [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $ring_master ? $inst : [continue]}
  }]]
if {[llength $rings] != 4} {
  utl::error FLW 104 "expected 4 ring SRAMs ($ring_master), found [llength $rings]"
}

set sram_height [microns [[[lindex $rings 0] getMaster] getHeight]]
set sram_width  [microns [[[lindex $rings 0] getMaster] getWidth]]

# Broadcast and intake strips
set ring_x     [snap [expr {$se_left + 100.8}] $track_x]
set ring_top   [expr {$se_top - 15.12}]
# Each band carries about 300 DIN and DOUT nets on Metal3 and Metal5. A
# 60 um band overflowed (run top-place-10).
set band       120.96
# The pairs' pinless edges leave a channel for the nets between the
# column west of the SRAMs and the region east of them. Release 1.7's
# larger encoder stands east of the SRAMs, and with a gap of 30.24 um
# its nets to the spine overflowed the global route by 333 gcells over
# the middle pair, mostly on Metal5 (run top-route-9).
set pair_gap   90.72

set ring_y0 [snap [expr {$ring_top - $sram_height}] $track_y]
set ring_y1 [snap [expr {$ring_y0 - $band - $sram_height}] $track_y]
set ring_y2 [snap [expr {$ring_y1 - $pair_gap - $sram_height}] $track_y]
set ring_y3 [snap [expr {$ring_y2 - $band - $sram_height}] $track_y]
set ring_places [list \
  $ring_x $ring_y0 R0  $ring_x $ring_y1 MX \
  $ring_x $ring_y2 R0  $ring_x $ring_y3 MX]

puts $rpt "\nRing SRAMs"
foreach inst $rings {x y orient} $ring_places {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts $rpt [format "  %-40s %10.3f %10.3f  %s" [$inst getName] $x $y $orient]
}
set ring_right [expr {$ring_x + $sram_width}]

# Macro legality
set macros [concat $partitions $rings]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] % [dbu $track_x] || [$box yMin] % [dbu $track_y]} {
    utl::error FLW 107 "$name origin ([microns [$box xMin]], [microns [$box yMin]]) is off the 0.48 x 0.42 grid"
  }
  set outside [expr {[$box xMin] < [dbu $core_left] || [$box yMin] < [dbu $core_bottom]
    || [$box xMax] > [dbu $core_right] || [$box yMax] > [dbu $core_top]
    || ([$box xMax] > [dbu $core_notch_x] && [$box yMax] > [dbu $core_notch_y])}]
  if {$outside} {
    utl::error FLW 108 "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 109 "$name overlaps [$other getName]"
    }
  }
}

# Rows under macros removed
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# ======================================================================
# Keep-outs
# ======================================================================

# The channels, the sliver east of u_part3 and any strip above the north
# pair lose their rows instead of taking a placement blockage. The global
# placer counts every blockage as fixed area inside each fence (GPL-0304
# on a negative fence density).
set channel_left  [expr {19.68 + $part_width}]
set channel_right 1019.52
set keep_outs [list \
  $channel_left $core_bottom  $channel_right $spine_bottom \
  $channel_left $spine_top    $channel_right $core_top \
  $se_left      $spine_top    $core_notch_x  $core_top]
if {$north_top < $core_top - $row_height} {
  lappend keep_outs $core_left $north_top $se_left $core_top
}

puts $rpt "\nKeep-outs without rows"
foreach {x1 y1 x2 y2} $keep_outs {
  puts $rpt [format "  %10.3f %10.3f %10.3f %10.3f" $x1 $y1 $x2 $y2]
  set cut_left  [dbu $x1]
  set cut_right [dbu $x2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $y1] || [$box yMin] >= [dbu $y2]} continue
    if {[$box xMax] <= $cut_left || [$box xMin] >= $cut_right} continue
    set site    [$row getSite]
    set step    [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set x_start [$box xMin]
    set x_end   [$box xMax]
    set y       [$box yMin]
    odb::dbRow_destroy $row
    set left_sites  [expr {($cut_left - $x_start) / $step}]
    set right_start [expr {$x_start + (($cut_right - $x_start + $step - 1) / $step) * $step}]
    set right_sites [expr {($x_end - $right_start) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x_start $y $orient HORIZONTAL $left_sites $step
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $step
    }
  }
}

# No top signals on TopMetal1 over the partitions, because it carries
# their supply straps and the abstract obstructs Metal1 to Metal5 only.
set top_metal1 [[$block getTech] findLayer TopMetal1]
foreach inst $partitions {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $top_metal1 \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ======================================================================
# Pins
# ======================================================================

# Bus bits in index order
proc ports {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return [lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?} $a -> name_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?} $b -> name_b bit_b
    if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
  }}} $names]
}

# Pins are placed one by one on a fixed pitch, because the ioplacer stops
# on a polygonal die.
proc place_column {names x y_start pitch layers} {
  set y $y_start
  set count 0
  foreach name $names {
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.80 0.30} -force_to_die_boundary
    set y [expr {$y + $pitch}]
    incr count
  }
  return $y
}

proc place_row {names x_start y pitch} {
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] \
      -pin_size {0.30 0.80} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# West edge pins
set west_pins [concat \
  [ports {vo_*}] \
  [ports {scan_in* scan_en test_mode}] \
  [ports {clk rst_n}] \
  [ports {scan_out*}] \
  [ports {h*}]]
set west_pitch 0.84
set west_span  [expr {[llength $west_pins] * $west_pitch}]
set west_start [snap [expr {($spine_bottom + $spine_top - $west_span) / 2}] $track_y]
if {$west_start < $spine_bottom} {
  utl::error FLW 105 "[llength $west_pins] west pins do not fit the spine"
}
place_column $west_pins 0 $west_start $west_pitch {Metal3 Metal5}

# Frame link pins on the notch floor. They touch the floor from below,
# because -force_to_die_boundary would move them to the die's bounding box.
set link_pins [concat [ports {fl_clk fl_rst_n}] [ports {fl_valid fl_last fl_ready}] [ports {fl_data*}]]
set link_pitch 2.40
set link_x_center [expr {($ring_x + $sram_width + $core_right) / 2}]
set link_start [snap [expr {$link_x_center - [llength $link_pins] * $link_pitch / 2}] $track_x]
set x $link_start
foreach name $link_pins {
  place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$notch_y - 0.40}]] \
    -pin_size {0.30 0.80}
  set x [expr {$x + $link_pitch}]
}
set link_center $se_top

# Encoder pins on south edge
place_row [ports {enc_a enc_b}] [snap [expr {$ring_x + $sram_width / 2}] $track_x] 0 4.80

set placed 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} { incr placed }
  }
}
set total [llength [$block getBTerms]]
if {$placed != $total} {
  utl::error FLW 106 "$placed of $total pins placed"
}
puts $rpt "\nPins"
puts $rpt [format "  west   %4d  y %.2f to %.2f, pitch %.2f on Metal3 and Metal5" \
  [llength $west_pins] $west_start [expr {$west_start + $west_span}] $west_pitch]
puts $rpt [format "  notch  %4d  x %.2f to %.2f at y %.2f, pitch %.2f on Metal2" \
  [llength $link_pins] $link_start [expr {$link_start + [llength $link_pins] * $link_pitch}] $notch_y $link_pitch]
puts $rpt [format "  south  %4d" [llength [ports {enc_a enc_b}]]]

# ======================================================================
# Scan flops
# ======================================================================

source $::env(FLOW_DIR)/part/scan_replace.tcl

# ======================================================================
# Regions
# ======================================================================

source $::env(FLOW_DIR)/top/regions.tcl

close $rpt
write_db $::env(OUT_DB)
