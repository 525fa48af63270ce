# ----------------------------------------------------------------------
# check_floorplan_top.tcl: placed top against its floorplan targets
# ----------------------------------------------------------------------

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses {}
set checks 0

proc miss {text} {
  lappend ::misses $text
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
    && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# ======================================================================
# Targets
# ======================================================================

set die_outline {0 0 3336 0 3336 1599.78 2001.6 1599.78 2001.6 3199.14 0 3199.14}
set partition_places {
  u_part0 19.68   20.16   MX
  u_part1 1019.52 20.16   MX
  u_part2 19.68   1704.78 R0
  u_part3 1019.52 1704.78 R0
}
set ring_master     RM_IHPSG13_1P_512x64_c2_bm_bist
set southeast_left  1979.52
set notch_y         1599.78
set core_top        3178.98
set max_utilization 0.60
set max_fence_fill  0.75
set top_signal      TopMetal1

# ======================================================================
# Die
# ======================================================================

incr checks
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [um [$point getX]] [um [$point getY]]]
}
set expected {}
foreach {x y} $die_outline { lappend expected [list [format %.3f $x] [format %.3f $y]] }
foreach corner $expected {
  if {[lsearch -exact $corners $corner] < 0} { miss "die outline lacks corner $corner" }
}
if {[llength [lsort -unique $corners]] != [llength $expected]} {
  miss "die outline has corners [lsort -unique $corners]"
}

# ======================================================================
# Macros
# ======================================================================

incr checks
set macros {}
foreach {name x y orient} $partition_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "vsa_part"} {
    miss "no vsa_part named $name"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y] || [$inst getOrient] ne $orient} {
    miss "$name at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient], not ($x, $y) $orient"
  }
  lappend macros $inst
}
set partition_count 0
set rings {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "vsa_part"} { incr partition_count }
  if {$master eq $ring_master} { lappend rings $inst }
}
if {$partition_count != 4} { miss "$partition_count instances of vsa_part" }
if {[llength $rings] != 4} { miss "[llength $rings] ring SRAMs" }

# Ring SRAMs in facing pairs
set rings [lsort -command {apply {{a b} {
  expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
}}} $rings]
foreach {upper lower} $rings {
  if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
    miss "ring pair [$upper getName] [$upper getOrient] over [$lower getName] [$lower getOrient] does not face"
  }
}
foreach inst $rings {
  set box [$inst getBBox]
  if {[$box xMin] < [dbu $southeast_left] || [$box yMax] > [dbu $notch_y]} {
    miss "[$inst getName] lies outside the southeast region"
  }
  lappend macros $inst
}

incr checks
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % [dbu 0.48] || [$box yMin] % [dbu 0.42]} {
    miss "[$inst getName] origin off the 0.48 x 0.42 grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      miss "[$inst getName] overlaps [$other getName]"
    }
  }
}

# ======================================================================
# Keep-outs and utilization
# ======================================================================

# Spine between the pairs
set south_box [[$block findInst u_part0] getBBox]
set north_box [[$block findInst u_part2] getBBox]
set spine [list 19.68 [um [$south_box yMax]] 1982.40 [um [$north_box yMin]]]

# Channels, u_part3 east sliver, north strip
set channel_left  [um [$south_box xMax]]
set channel_right [um [[[$block findInst u_part1] getBBox] xMin]]
set keep_outs [list \
  $channel_left 18.90 $channel_right [um [$south_box yMax]] \
  $channel_left [um [$north_box yMin]] $channel_right $core_top \
  $southeast_left [um [$north_box yMin]] 1982.40 $core_top]
if {[um [$north_box yMax]] < $core_top - 3.78} {
  lappend keep_outs 19.68 [um [$north_box yMax]] $southeast_left $core_top
}

# No row in a channel
incr checks
set blockages {}
foreach {x1 y1 x2 y2} $keep_outs {
  set rect [odb::Rect]
  $rect init [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  lappend blockages $rect
}
foreach row [$block getRows] {
  foreach blocked $blockages {
    if {[overlaps [$row getBBox] $blocked]} { miss "row [$row getName] enters a channel" }
  }
}

# Cells within the cell areas. Fill and decap cells (class CORE SPACER)
# are placed but stay out of the utilization, which would reach 100% on a
# filled database.
lassign [lmap value $spine {dbu $value}] spine_left spine_bottom spine_right spine_top
set cell_area 0.0
set spacers 0
set stray 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr spacers
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set bad [expr {[$inst getPlacementStatus] eq "NONE"}]
  foreach other [concat $macros] {
    if {[overlaps $box [$other getBBox]]} { set bad 1 }
  }
  foreach blocked $blockages {
    if {[overlaps $box $blocked]} { set bad 1 }
  }
  set in_spine     [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
  set in_southeast [expr {[$box xMin] >= [dbu $southeast_left] && [$box yMax] <= [dbu $notch_y]}]
  if {!$in_spine && !$in_southeast} { set bad 1 }
  if {$bad} {
    incr stray
    if {$stray <= 5} { miss "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) is off the cell areas" }
  }
}
if {$stray > 5} { miss "[expr {$stray - 5}] more cells off the cell areas" }

# Row utilization
incr checks
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set utilization [expr {$cell_area / $row_area}]
if {$utilization > $max_utilization} {
  miss [format "utilization %.1f%% of the rows, over %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# Fence membership and fill
incr checks
set fences {}
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set box_area 0.0
  foreach box $boxes { set box_area [expr {$box_area + double([$box getDX]) * [$box getDY]}] }
  set area 0.0
  set members [$region getRegionInsts]
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    lassign [$inst getLocation] x y
    set inside 0
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set inside 1 }
    }
    if {!$inside} { miss "[$inst getName] lies outside its fence [$region getName]" }
  }
  set fill [expr {$box_area > 0 ? $area / $box_area : 0}]
  lappend fences [$region getName] [llength $members] $fill
  if {$fill > $max_fence_fill} {
    miss [format "fence %s %.0f%% full" [$region getName] [expr {100 * $fill}]]
  }
}
foreach name {station_u_part0 station_u_part1 station_u_part2 station_u_part3 station_s1} {
  if {[$block findRegion $name] eq "NULL"} { miss "no fence $name" }
}

# ======================================================================
# Clock gates
# ======================================================================

# Loads through buffers, inverters and delay cells. An antenna diode on a
# clock net is no sink, so it is left out of the box and the centroid.
incr checks
proc gate_loads {gate} {
  set loads {}
  set nets [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      } else {
        lappend loads $inst
      }
    }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The reach is the depth (shorter side) of the deepest station fence,
# within which the floorplan keeps the registers of one station (S1
# holds those of a single gate).
set gate_reach 0
foreach region [$block getRegions] {
  if {![string match station_* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    set gate_reach [expr {max($gate_reach, min([$box getDX], [$box getDY]))}]
  }
}
if {$gate_reach == 0} { miss "no station fence, so the clock gates' reach is undefined" }

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
if {![llength $gates]} { miss "no clock gate found" }

# FAULT=clock_gate moves u_bcast/u_s1_gate (or the first gate) 500 um
# towards the middle of the die, in this session only.
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  if {$::env(FAULT) ni {clock_gate signal_layer}} {
    miss "unknown FAULT=$::env(FAULT)"
  } elseif {$::env(FAULT) eq "clock_gate" && [llength $gates]} {
    set moved [lindex $gates 0]
    foreach gate $gates {
      if {[string match u_bcast/u_s1_gate* [$gate getName]]} { set moved $gate }
    }
    lassign [$moved getLocation] x y
    set outline [$block getDieArea]
    set step [expr {$x > ([$outline xMin] + [$outline xMax]) / 2 ? -[dbu 500] : [dbu 500]}]
    $moved setLocation [expr {$x + $step}] $y
    puts "note  FAULT=clock_gate: [$moved getName] moved [expr {$step < 0 ? "west" : "east"}] by 500 um"
  }
}

# Gate among its sinks
set farthest {0 ""}
foreach gate $gates {
  set name  [$gate getName]
  set loads [gate_loads $gate]
  if {![llength $loads]} {
    miss "clock gate $name clocks no register"
    continue
  }
  set x_low  1e15
  set y_low  1e15
  set x_high -1e15
  set y_high -1e15
  set x_sum 0.0
  set y_sum 0.0
  set load_regions {}
  foreach inst $loads {
    set box [$inst getBBox]
    set x_low  [expr {min($x_low, [$box xMin])}]
    set y_low  [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
    lassign [center $inst] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    dict set load_regions [$inst getRegion] 1
  }
  lassign [center $gate] x y
  set distance [expr {hypot($x - $x_sum / [llength $loads], $y - $y_sum / [llength $loads])}]
  if {$distance > [lindex $farthest 0]} { set farthest [list $distance $name] }

  if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
    miss "clock gate $name at ([um $x], [um $y]) lies outside its [llength $loads] sinks' box\
      ([um $x_low], [um $y_low])-([um $x_high], [um $y_high])"
  }
  if {$distance > $gate_reach} {
    miss "clock gate $name lies [um $distance] um from its sinks' centroid, over [um $gate_reach] um"
  }
  set box [$gate getBBox]
  set region [expr {[dict size $load_regions] == 1 ? [lindex [dict keys $load_regions] 0] : "NULL"}]
  if {$region ne "NULL"} {
    set inside 0
    foreach fence [$region getBoundaries] {
      if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
          && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} { set inside 1 }
    }
    if {[$gate getRegion] ne $region || !$inside} {
      miss "clock gate $name lies outside its sinks' fence [$region getName]"
    }
  } else {
    foreach other [$block getRegions] {
      foreach fence [$other getBoundaries] {
        if {[overlaps $box $fence]} { miss "clock gate $name lies in fence [$other getName], not its sinks' own" }
      }
    }
  }
}

# ======================================================================
# Pins
# ======================================================================

incr checks
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { miss "port $name has no pin"; continue }
  set box [[lindex $bpins 0] getBBox]
  set west  [expr {[$box xMin] == [$die xMin]}]
  set floor [expr {[$box yMax] == [dbu $notch_y] && [$box xMin] >= [dbu 2001.6]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  set in_spine [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
  if {[string match fl_* $name]} {
    set good $floor
  } elseif {$name in {enc_a enc_b}} {
    set good $south
  } else {
    set good [expr {$west && $in_spine}]
  }
  if {!$good} { miss "port $name at ([um [$box xMin]], [um [$box yMin]]) is on the wrong side" }
}

# ======================================================================
# Routing layers
# ======================================================================

# TopMetal1 closed over partitions
incr checks
set tech [$block getTech]
set top_layer [$tech findLayer $top_signal]
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $top_signal} { lappend obstructed $box }
}
foreach inst [lrange $macros 0 3] {
  set box [$inst getBBox]
  set covered 0
  foreach shape $obstructed {
    if {[$shape xMin] <= [$box xMin] && [$shape yMin] <= [$box yMin]
        && [$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax]} { set covered 1 }
  }
  if {!$covered} { miss "[$inst getName] has no $top_signal obstruction over it" }
}

# Signals up to TopMetal1
set top_level [$top_layer getRoutingLevel]
set max_routing [$block getMaxRoutingLayer]
if {$max_routing > 0 && $max_routing > $top_level} {
  miss "signal routing reaches level $max_routing, above $top_signal"
}

# FAULT=signal_layer adds a TopMetal1 segment across u_part3 and a
# TopMetal2 segment to the first routed net of u_part3, in this session only.
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "signal_layer"} {
  set faulted ""
  foreach iterm [[$block findInst u_part3] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set faulted $net
      break
    }
  }
  if {$faulted eq ""} {
    miss "FAULT=signal_layer found no routed net on u_part3"
  } else {
    set box     [[$block findInst u_part3] getBBox]
    set y       [expr {([$box yMin] + [$box yMax]) / 2}]
    set extra   [odb::dbNet_create $block fault_signal_layer]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $extra]
    $encoder newPath $top_layer ROUTED
    $encoder addPoint [expr {[$box xMin] - [dbu 10]}] $y
    $encoder addPoint [expr {[$box xMin] + [dbu 100]}] $y
    $encoder newPath [$tech findLayer TopMetal2] ROUTED
    $encoder addPoint [expr {[$box xMin] - [dbu 10]}] [expr {$y + [dbu 20]}]
    $encoder addPoint [expr {[$box xMin] + [dbu 100]}] [expr {$y + [dbu 20]}]
    $encoder end
    [$faulted getWire] append [$extra getWire]
    odb::dbNet_destroy $extra
    puts "note  FAULT=signal_layer: [$faulted getName] gets a $top_signal segment across u_part3 and a TopMetal2 segment"
  }
}

# Routed signal wires, where the database has them. Their layers come
# from the wire decoder, because the path iterator skips patches. Nets that
# reach TopMetal1 have their path shapes held against the partitions.
set decoder  [odb::dbWireDecoder]
set walker   [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set segment  [odb::dbWirePathShape]
set wired    0
set highest  0
set top_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set level 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    if {$layer ne "NULL"} { set level [expr {max($level, [$layer getRoutingLevel])}] }
  }
  set highest [expr {max($highest, $level)}]
  if {$level > $top_level} { miss "[$net getName] is routed above $top_signal" }
  if {$level < $top_level} continue

  incr top_nets
  set crossed {}
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $segment]} {
      set shape [$segment cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {$layer ne $top_layer} continue
      foreach inst [lrange $macros 0 3] {
        if {[overlaps $shape [$inst getBBox]]} { dict set crossed [$inst getName] 1 }
      }
    }
  }
  foreach name [dict keys $crossed] { miss "[$net getName] runs on $top_signal over $name" }
}

# ======================================================================
# Scan chains
# ======================================================================

# Net beyond buffers. Hold repair puts delay cells on the scan paths of a
# routed database, so they pass as buffers.
incr checks
proc through_buffers {net direction} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]]} continue
      if {$direction eq "forward" && [$iterm isInputSignal]} { set next [[$inst findITerm X] getNet] }
      if {$direction eq "back" && [$iterm isOutputSignal]} { set next [[$inst findITerm A] getNet] }
    }
    if {$next eq ""} { return $net }
    set net $next
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return "NULL" }
  return [$bterm getNet]
}

# Partition chains as top chains 2P+c
for {set part 0} {$part < 4} {incr part} {
  for {set chain 0} {$chain < 2} {incr chain} {
    set top [expr {2 * $part + $chain}]
    set inst [$::block findInst u_part$part]
    set in  [[$inst findITerm "scan_in\[$chain\]"] getNet]
    set out [[$inst findITerm "scan_out\[$chain\]"] getNet]
    if {$in eq "NULL" || [through_buffers [port_net "scan_in\[$top\]"] forward] ne [through_buffers $in forward]} {
      miss "scan_in\[$top\] does not reach u_part$part/scan_in\[$chain\]"
    }
    if {$out eq "NULL" || [through_buffers [port_net "scan_out\[$top\]"] back] ne [through_buffers $out back]} {
      miss "u_part$part/scan_out\[$chain\] does not reach scan_out\[$top\]"
    }
  }
}

# Scan inputs behind a net
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# Top chains 8 to 11
set on_chain [dict create]
set chain_lengths {}
foreach {number port} {8 clk 9 clk 10 clk 11 fl_clk} {
  set net [port_net "scan_in\[$number\]"]
  set last ""
  set length 0
  while {$length < 100000} {
    set next [scan_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { miss "chain $number forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"; break }
    set next [lindex $next 0]
    if {[dict exists $on_chain $next]} { miss "[$next getName] is on two chains"; break }
    dict set on_chain $next $number
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  lappend chain_lengths $number $length
  if {$last eq ""} { miss "chain $number is empty"; continue }
  if {[through_buffers [port_net "scan_out\[$number\]"] back] ne [through_buffers [[$last findITerm Q] getNet] back]} {
    miss "chain $number does not end on scan_out\[$number\]"
  }
  if {[string match *stage1* [$last getName]]} {
    miss "chain $number ends on the synchronizer first stage [$last getName]"
  }
}

# Every flop scanned and enabled
set scan_enable [port_net scan_en]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} { miss "[$inst getName] is no scan flop" }
    continue
  }
  set sce [[$inst findITerm SCE] getNet]

  # Spare flops whose scan enable is still a spare tie net stay off the
  # chains until a metal change uses them, and the spare check judges
  # their ties.
  if {[string match spare_c* [$inst getName]] && $sce ne "NULL" && [string match spare_c*_tie_* [$sce getName]]} continue

  if {![dict exists $on_chain $inst]} { miss "[$inst getName] is on no chain" }
  if {$sce eq "NULL" || [through_buffers $sce back] ne [through_buffers $scan_enable forward] && [through_buffers $sce back] ne $scan_enable} {
    miss "[$inst getName] SCE is not on scan_en"
  }
}

# ======================================================================
# Verdict
# ======================================================================

puts [format "utilization %.1f%% of the rows, fences:" [expr {100 * $utilization}]]
foreach {name count fill} $fences {
  puts [format "  %-16s %6d cells %5.1f%%" $name $count [expr {100 * $fill}]]
}
if {$spacers} { puts "fill and decap cells, outside the utilization: $spacers" }
puts "scan chains (number flops): $chain_lengths"
puts [format "clock gates: %d, farthest %.1f um from its sinks' centroid (%s), reach %.2f um" \
  [llength $gates] [um [lindex $farthest 0]] [lindex $farthest 1] [um $gate_reach]]
if {$wired} {
  puts "routed signal nets: $wired, highest layer [[$tech findRoutingLayer $highest] getName], $top_nets on $top_signal"
}
foreach text [lrange $misses 0 49] { puts "MISS $text" }
if {[llength $misses] > 50} { puts "MISS ... [expr {[llength $misses] - 50}] more" }
puts "$checks groups of targets checked"
if {[llength $misses]} {
  puts "floorplan check: FAIL, [llength $misses] misses"
  exit 1
}
puts "floorplan check: PASS"
