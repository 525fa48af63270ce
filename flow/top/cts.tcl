# ----------------------------------------------------------------------
# cts.tcl: top clock trees, macro taps and repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/keep_outs.tcl
source $::env(FLOW_DIR)/../scripts/register_pin.tcl
source $::env(FLOW_DIR)/top/taps.tcl
source $::env(FLOW_DIR)/top/clock_slew.tcl

set block  [ord::get_db_block]
set report $::env(REPORT)
file delete $report
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------
# Partition reset register
# ----------------------------------------------------------------------

# The reset register and its gates are moved into the spine, so that the
# spine's tree clocks them with the port registers. Left in the southeast
# region, the register was clocked 0.3 to 0.6 ns after the partition
# registers that it releases (rst_n removal, run flat-timing-4).
set reset_register {}
foreach inst [$block getInsts] {
  if {[string match {part_rst_q*} [$inst getName]]} { lappend reset_register $inst }
}
if {[llength $reset_register] != 1} {
  utl::error FLW 53 "[llength $reset_register] partition reset registers found, one expected"
}

set reset_pins {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  lappend reset_pins [[$block findInst $name] findITerm rst_n]
}

# Buffers back to first gate
set reset_buffers {}
set pending {}
foreach iterm $reset_pins {
  if {[$iterm getNet] ni $pending} { lappend pending [$iterm getNet] }
}
set reset_gate ""
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [[$net getFirstOutput] getInst]
  if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    if {$driver ni $reset_buffers} {
      lappend reset_buffers $driver
      lappend pending [[$driver findITerm A] getNet]
    }
  } else {
    set reset_gate $driver
  }
}

# Gate inputs fed by register
set reset_cells [list $reset_register $reset_gate]
set register_net [[$reset_register findITerm Q] getNet]
foreach iterm [$reset_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] eq $register_net} { lappend reset_cells $driver }
  }
}

set x 0
set y 0
foreach iterm $reset_pins {
  set box [$iterm getBBox]
  incr x [$box xCenter]
  incr y [$box yCenter]
}
set x [expr {$x / 4}]
set y [expr {$y / 4}]
foreach inst $reset_cells {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set names [lmap inst $reset_buffers {$inst getName}]
if {[llength $names]} {
  remove_buffers {*}$names
}
utl::report [format "partition reset: %d cells moved to (%.1f, %.1f), %d rst_n buffers removed" \
  [llength $reset_cells] [microns $x] [microns $y] [llength $names]]
detailed_placement

# ----------------------------------------------------------------------
# Early sinks
# ----------------------------------------------------------------------

# The ring SRAMs and partitions are left out of the trees and tapped early
# below, so the trees balance registers and clock gates only.
set early_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters} {
    set iterm [$inst findITerm A_CLK]
  } elseif {$master eq "vsa_part"} {
    set iterm [$inst findITerm clk]
  } else {
    continue
  }
  lappend early_pins $iterm
  $iterm disconnect
}

# ----------------------------------------------------------------------
# Trunk and group roots
# ----------------------------------------------------------------------

# The sinks are split into the spine, the encoder and one band per channel
# of the southeast SRAM column, each with its own root fed by a buffered
# trunk. The SRAM column blocks Metal1 to Metal4, and with a single
# southeast root the net to slot 0's tap went round the column's end
# (1,679 um for 590 um between pins, run release-2).
set spine_bottom [[[$block findInst u_part0] getBBox] yMax]
set spine_top    [[[$block findInst u_part2] getBBox] yMin]
set spine_right  [[[$block findInst u_part1] getBBox] xMax]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

set column_macros [column_boxes]
if {![llength $column_macros]} {
  utl::error FLW 57 "no macro in the southeast region, so its clock bands are undefined"
}
set band_cuts [lmap box $column_macros {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]

# Band of a height
proc band_of {y} {
  set band 0
  foreach cut $::band_cuts { if {$y >= $cut} { incr band } }
  return $band
}

# Free heights of a band
proc band_span {band} {
  set low  [expr {$band > 0 ? [lindex $::column_macros [expr {$band - 1}] 3] : 0}]
  set high [expr {$band < [llength $::column_macros] ? [lindex $::column_macros $band 1] : $::spine_top}]
  return [list $low $high]
}

set clk_net [$block findNet clk]
set groups [dict create spine {} encoder {}]
foreach iterm [$clk_net getITerms] {
  set box [$iterm getBBox]
  set region [[$iterm getInst] getRegion]
  if {[$box yMin] > $spine_bottom && [$box xMax] < $spine_right} {
    dict lappend groups spine $iterm
  } elseif {$region ne "NULL" && [$region getName] eq "encoder"} {
    dict lappend groups encoder $iterm
  } else {
    dict lappend groups southeast_[band_of [$box yCenter]] $iterm
  }
}

set group_roots {}
dict for {group iterms} $groups {
  if {![llength $iterms]} continue
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set x [expr {round($x / [llength $iterms])}]
  set y [expr {round($y / [llength $iterms])}]
  # Root stays in its channel
  if {[regexp {^southeast_(\d+)$} $group -> band]} {
    lassign [band_span $band] low high
    set y [expr {min(max($y, $low + [ord::microns_to_dbu 8]), $high - [ord::microns_to_dbu 8])}]
  }
  set root [odb::dbInst_create $block $trunk_master clk_root_$group]
  set net  [odb::dbNet_create $block clk_$group]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$root findITerm X] connect $net
  # The builder moves a placed root to the middle of its sinks, so the
  # root is fixed where the trunk ends.
  $root setLocation $x $y
  $root setPlacementStatus FIRM
  dict set group_roots $group $root
  utl::report [format "clock group %s: %d sinks, root at (%.1f, %.1f)" $group [llength $iterms] \
    [microns $x] [microns $y]]
}

# Trunk with a buffer every 300 um
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set last_root [dict get $group_roots [expr {[dict exists $group_roots encoder] ? "encoder" : \
  [lindex [lsort -dictionary [lsearch -all -inline [dict keys $group_roots] southeast_*]] 0]}]]
lassign [$last_root getLocation] encoder_x encoder_y
# The trunk comes down the east side of the SRAM column, 40 um off it. On
# the west side the global router took it through the ring's data strip
# and round the whole column (over 1 ns of slew at clk_trunk_6/A at slow).
# Its last leg to the encoder read 0.217 ns at slow on a trial's global
# route with 400 um between buffers, against the SDC's 0.23 ns, hence
# 300 um.
set corner_x [expr {$spine_right + [ord::microns_to_dbu 40]}]
set column_top [tcl::mathfunc::max {*}[lmap box $column_macros {lindex $box 3}]]
set column_right [tcl::mathfunc::max {*}[lmap box $column_macros {lindex $box 2}]]
set east_x [expr {$column_right + [ord::microns_to_dbu 40]}]
set upper_y [expr {$column_top + [ord::microns_to_dbu 19.4]}]
set waypoints [list \
  [expr {[$port_box xMax] + [ord::microns_to_dbu 20]}] $spine_middle \
  $corner_x $spine_middle \
  $corner_x $upper_y \
  $east_x $upper_y \
  $east_x $encoder_y \
  $encoder_x $encoder_y]
set trunk_step [ord::microns_to_dbu 300]
set trunk_net $clk_net
set trunk_nodes {}
set index 0
set travelled $trunk_step
foreach {x1 y1} [lrange $waypoints 0 end-2] {x2 y2} [lrange $waypoints 2 end] {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  for {set along [expr {$trunk_step - $travelled}]} {$along < $length} {incr along $trunk_step} {
    set fraction [expr {double($along) / $length}]
    set trunk [odb::dbInst_create $block $trunk_master clk_trunk_$index]
    $trunk setLocation [expr {round($x1 + $fraction * ($x2 - $x1))}] [expr {round($y1 + $fraction * ($y2 - $y1))}]
    $trunk setPlacementStatus PLACED
    [$trunk findITerm A] connect $trunk_net
    set trunk_net [odb::dbNet_create $block clk_trunk_net_$index]
    $trunk_net setSigType CLOCK
    [$trunk findITerm X] connect $trunk_net
    lappend trunk_nodes {*}[$trunk getLocation] $trunk_net
    incr index
  }
  set travelled [expr {($travelled + $length) % $trunk_step}]
}
dict for {group root} $group_roots {
  lassign [$root getLocation] root_x root_y
  set best ""
  foreach {node_x node_y net} $trunk_nodes {
    set distance [routed_distance $node_x $node_y $root_x $root_y]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  [$root findITerm A] connect [lindex $best 1]
}

# Unused trunk tail
for {set index [expr {$index - 1}]} {$index >= 0} {incr index -1} {
  set net [$block findNet clk_trunk_net_$index]
  if {[llength [$net getITerms]] > 1} break
  odb::dbInst_destroy [$block findInst clk_trunk_$index]
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Each group root gets its own clock for the run, because the builder
# starts at a clock's source. The constraints are read once the tree stands.
dict for {group root} $group_roots {
  create_clock -name clk_$group -period 8.5 [get_pins [$root getName]/X]
}
create_clock -name fl_clk -period 12.5 [get_ports fl_clk]

# Fanout limit of 8 on the tree
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers     300 \
  -apply_ndr                    none \
  -repair_clock_nets

delete_clock [all_clocks]
dict for {group root} $group_roots {
  $root setPlacementStatus PLACED
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# The builder leaves some first-level gated nets with 16 loads. Each is
# split into groups of 8 along x, one buffer a group, so every sink gains
# the same stage.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [input_loads $net]
  if {[llength $loads] <= 8} continue
  set keyed [lsort -integer -index 0 [lmap iterm $loads {
    list [[$iterm getBBox] xCenter] $iterm
  }]]
  for {set first 0} {$first < [llength $keyed]} {incr first 8} {
    set part [lrange $keyed $first [expr {$first + 7}]]
    set x 0.0
    set y 0.0
    set pins {}
    foreach item $part {
      set box [[lindex $item 1] getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
      set iterm [lindex $item 1]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [microns [expr {$x / [llength $part]}]] [microns [expr {$y / [llength $part]}]]] \
      -buffer_name clk_split_$split -net_name clk_split_$split
    incr split
  }
}
utl::report "clock nets over the fanout limit split into $split groups"

# Far sinks past 300 um
buffer_far_sinks 300 sg13g2_buf_8 clk_far

# The tree is legalized before it is measured, because the builder puts
# buffers on fences and macros (about 0.3 ns at the slow corner).
clear_keep_outs
detailed_placement
estimate_parasitics -placement

# Clock buffers within a 100 um cluster and under 0.15 ns of slew are
# downsized to buf_8 to save power. In release 1.2, 949 buf_16 drew 9.1 of
# the clock network's 11.8 mW at typical.
downsize_clock_buffers 0.15 100

# Slew is repaired to 0.17 ns on the estimate because the extraction read
# up to 1.33 times the estimate on release 1.2's tree, and 1.33 x 0.17
# stays under the SDC's 0.23 ns.
repair_clock_slew 0.17 4 {estimate_parasitics -placement}
clear_keep_outs
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Group balance
# ----------------------------------------------------------------------

# Mean register arrival per group
proc group_means {roots} {
  lassign [::clock_arrival::measure clk] name pins means
  set sums {}
  dict for {pin corners} $pins {
    dict lappend sums [clock_root [sta::sta_to_db_inst [$pin instance]]] [dict get $corners slow]
  }
  set result {}
  dict for {group root} $roots {
    set values [dict get $sums [$root getName]]
    dict set result $group [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $result
}

# Group root of a sink
proc clock_root {inst} {
  while {1} {
    if {[string match clk_root_* [$inst getName]]} { return [$inst getName] }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} { return "" }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
  }
}

# ----------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------

# A gated branch arrives late by the gate's delay (0.42 ns for u_part0's
# cfg_ station in a trial), which widens every port range. Each gate more
# than 0.08 ns off its group's mean is moved to the tree net within 300 um
# that brings it nearest, and the move is kept only if it helps.
source $::env(FLOW_DIR)/top/clock_gates.tcl

proc register_mean {insts} {
  set values {}
  foreach inst $insts {
    if {[$inst findITerm CLK] eq "NULL"} continue
    set arrival [slow_arrival [get_pins [$inst getName]/CLK]]
    if {$arrival ne ""} { lappend values $arrival }
  }
  if {![llength $values]} { return "" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set root_groups {}
dict for {group root} $group_roots { dict set root_groups [$root getName] $group }
set gate_reach [ord::microns_to_dbu 300]
set moved_gates 0
foreach gate [clock_gates $block] {
  set registers [lmap inst [clock_gate_sinks $gate] {
    expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? [continue] : $inst}
  }]
  set root [clock_root $gate]
  if {![dict exists $root_groups $root] || ![llength $registers]} continue
  set reference [dict get [group_means $group_roots] [dict get $root_groups $root]]
  set excess [expr {[register_mean $registers] - $reference}]
  if {abs($excess) <= 0.08} continue

  set clock_pin [$gate findITerm CLK]
  set original [$clock_pin getNet]
  set target [expr {[slow_arrival [get_pins [$gate getName]/CLK]] - $excess}]
  lassign [$clock_pin getAvgXY] found gate_x gate_y
  set best ""
  foreach net [clk_tree_nets] {
    if {$net eq $original} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [routed_distance $x $y $gate_x $gate_y]
      if {$distance > $gate_reach} continue
      set at [slow_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {$at eq ""} continue
      set miss [expr {abs($at + 0.0002 * [ord::dbu_to_microns $distance] - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net] }
    }
  }
  if {$best eq "" || [lindex $best 0] > abs($excess) - 0.02} {
    utl::report [format "%s: registers %+.3f ns from their group's mean, no better tree net" [$gate getName] $excess]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  estimate_parasitics -placement
  set after [expr {[register_mean $registers] - $reference}]
  if {abs($after) >= abs($excess)} {
    $clock_pin disconnect
    $clock_pin connect $original
    estimate_parasitics -placement
    set after $excess
  } else {
    incr moved_gates
  }
  utl::report [format "%s: registers %+.3f ns from their group's mean, %+.3f after" [$gate getName] $excess $after]
}
utl::report "clock gates moved to another tree net: $moved_gates"

# Buffers left without a load
# A gate move can leave the buffer that fed the gate driving nothing. The
# extraction then gives its net no entry, and the flat check's annotation
# failed on two such buffers in run release-4. They are removed, and so is
# any buffer ahead of them that is then idle as well.
set idle_buffers 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "CLOCK"} continue
    if {[llength [input_loads $output]] || [llength [$output getBTerms]]} continue
    lappend idle $inst
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set output [[$inst findITerm X] getNet]
    utl::report "idle clock buffer removed: [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr idle_buffers
  }
}
utl::report "idle clock buffers removed: $idle_buffers"
repair_clock_slew 0.17 2 {estimate_parasitics -placement}
clear_keep_outs
detailed_placement
estimate_parasitics -placement

# Buffers ahead of earliest group
set pad_index 0
for {set round 0} {$round < 40} {incr round} {
  set means [group_means $group_roots]
  utl::report "group means at slow (ns): $means"
  set early [lindex [lsort -real -stride 2 -index 1 $means] 0]
  set gap [expr {[tcl::mathfunc::max {*}[dict values $means]] - [dict get $means $early]}]
  if {$gap < 0.08} break
  set root [dict get $group_roots $early]
  lassign [$root getLocation] root_x root_y
  insert_buffer -buffer_cell sg13g2_buf_8 \
    -load_pins [get_pins [$root getName]/A] \
    -location [list [microns $root_x] [microns [expr {$root_y + [ord::microns_to_dbu 3.78]}]]] \
    -buffer_name clk_pad_$pad_index -net_name clk_pad_$pad_index
  incr pad_index
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Ring SRAM data-in registers
# ----------------------------------------------------------------------

# A buf_8 stage ahead of each A_DIN register gate clocks those registers
# about 0.1 ns later, to avoid the hold delay cells that release 1.2 put on
# 422 A_DIN pins. Their setup had over 6 ns to spare.
set din_stages 0
foreach gate [clock_gates $block] {
  set sinks [clock_gate_sinks $gate]
  set feeding 0
  foreach sink $sinks {
    set output [$sink findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $sram_masters
          && [string match A_DIN* [[$iterm getMTerm] getName]]} {
        incr feeding
        break
      }
    }
  }
  if {2 * $feeding < [llength $sinks]} continue
  lassign [$gate getLocation] gate_x gate_y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$gate getName]/CLK] \
    -location [list [microns $gate_x] [microns [expr {$gate_y + [ord::microns_to_dbu 3.78]}]]] \
    -buffer_name clk_din_$din_stages -net_name clk_din_$din_stages
  incr din_stages
}
utl::report "ring data-in clock gates delayed by one stage: $din_stages"
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Early taps
# ----------------------------------------------------------------------

# Buffer-only tree nets with room
set tree_nets {}
set pending [list $clk_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [input_loads $net]] < 8} { lappend tree_nets $net }
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
  }
}

# Port register offsets
set port_offsets [read_port_offsets $::env(PART_PORTS_SLOW)]

# Reference arrival of early sink
proc tap_reference {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "vsa_part"} { return [port_register_aim [$inst getName]] }
  return [mean_clock_arrival clk slow]
}

# Lead of early sink
proc tap_lead {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "vsa_part"} { return $::part_lead }
  return $::sram_lead
}

# Final tap drive strength
proc tune_tap {tap sink target masters} {
  set best ""
  foreach name $masters {
    $tap swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set error [expr {abs([slow_arrival $sink] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} { set best [list $name $error] }
  }
  $tap swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  estimate_parasitics -placement
  return [lindex $best 0]
}

set sram_lead  0.40
set part_lead  [insertion_delay $::env(PART_CLOCK_SLOW)]
set tap_reach  [ord::microns_to_dbu 800]
set row_height [ord::microns_to_dbu 3.78]
set mean_slow  [mean_clock_arrival clk slow]
utl::report [format "register mean at slow %.3f ns, partition insertion %.3f ns" $mean_slow $part_lead]

# Early sink taps
set tap_summary {}
set tap_pads {}
set tap_index 0
foreach clock_pin $early_pins {
  set inst [$clock_pin getInst]
  set lead   [tap_lead $inst]
  set target [expr {[tap_reference $inst] - $lead}]
  set master [[ord::get_db] findMaster [lindex [tap_masters $inst] 0]]

  set pin_box [$clock_pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set inst_box [$inst getBBox]
  set tap_y [expr {$pin_y - [$inst_box yMin] < [ord::microns_to_dbu 1] ? $pin_y - $row_height : $pin_y}]

  set tap [odb::dbInst_create $block $master clk_tap_$tap_index]
  $tap setLocation $pin_x $tap_y
  $tap setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clk_tap_net_$tap_index]
  $leaf setSigType CLOCK
  [$tap findITerm X] connect $leaf
  $clock_pin connect $leaf
  set tap_input [$tap findITerm A]
  set sink [get_pins -of_objects [get_nets clk_tap_net_$tap_index] -filter "direction == input"]

  # Candidates are ranked by estimate and the best eight are timed exactly.
  # The tap-to-pin delay is measured on the first one, since a partition
  # pin can load the tap heavily.
  set candidates {}
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_arrival [slow_arrival [get_pins "[[$driver getInst] getName]/X"]]
    if {$driver_arrival eq "" || $driver_arrival > $target} continue
    set distance ""
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set span [routed_distance [$box xMin] [$box yMin] $pin_x $tap_y]
      if {$distance eq "" || $span < $distance} { set distance $span }
    }
    if {$distance > $tap_reach} continue
    lappend candidates [list $net $driver_arrival [expr {0.0003 * [microns $distance]}]]
  }
  set tap_delay 0.2
  set best ""
  for {set pass 0} {$pass < 2} {incr pass} {
    set ranked [lmap item $candidates {
      lassign $item net driver_arrival wire
      list [expr {abs($driver_arrival + $wire + $tap_delay - $target)}] $net $driver_arrival $wire
    }]
    foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$pass ? 7 : 0}]] {
      lassign $item guess net driver_arrival wire
      $tap_input connect $net
      estimate_parasitics -placement
      set arrival [slow_arrival $sink]
      $tap_input disconnect
      if {$arrival eq ""} continue
      if {!$pass} { set tap_delay [expr {$arrival - $driver_arrival - $wire}] }
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < [lindex $best 1]} { set best [list $net $error] }
    }
  }
  if {$best eq ""} {
    utl::error FLW 51 "no tree net within reach of [$inst getName]/[[$clock_pin getMTerm] getName]"
  }
  $tap_input connect [lindex $best 0]

  # Padding of early pins
  estimate_parasitics -placement
  set pad 0
  while {$pad < 20 && $target - [slow_arrival $sink] > 0.06} {
    lassign [$tap getLocation] tap_x tap_y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins clk_tap_$tap_index/A] \
      -location [list [microns $tap_x] [microns $tap_y]] \
      -buffer_name clk_tap_pad_${tap_index}_$pad -net_name clk_tap_pad_${tap_index}_$pad
    estimate_parasitics -placement
    incr pad
  }
  lappend tap_summary [list [$inst getName] [[$clock_pin getMTerm] getName] clk_tap_net_$tap_index [[lindex $best 0] getName]]
  lappend tap_pads $tap_index $inst $lead $pad
  incr tap_index
}
estimate_parasitics -placement

# Each tap is padded again against the final mean, because the taps load
# the trunk and move the mean later (ring SRAMs led by up to 0.70 ns
# against 0.40 in run top-route-1).
set mean_slow [mean_clock_arrival clk slow]
utl::report [format "register mean at slow with every tap %.3f ns" $mean_slow]
foreach {index inst lead pad} $tap_pads {
  set sink   [get_pins -of_objects [get_nets clk_tap_net_$index] -filter "direction == input"]
  set target [expr {[tap_reference $inst] - $lead}]
  while {$pad < 20 && $target - [slow_arrival $sink] > 0.06} {
    lassign [[$block findInst clk_tap_$index] getLocation] tap_x tap_y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins clk_tap_$index/A] \
      -location [list [microns $tap_x] [microns $tap_y]] \
      -buffer_name clk_tap_pad_${index}_$pad -net_name clk_tap_pad_${index}_$pad
    estimate_parasitics -placement
    incr pad
  }
  set tap [$block findInst clk_tap_$index]
  set strength [tune_tap $tap $sink $target [tap_masters $inst]]
  utl::report [format "tap %d for %s: %d pads, %s, pin at %.3f ns against %.3f" $index [$inst getName] $pad \
    $strength [slow_arrival $sink] $target]
}

clear_keep_outs
detailed_placement
estimate_parasitics -placement
repair_clock_slew 0.17 0 {estimate_parasitics -placement}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Registers' mean found again
read_constraints $::env(SDC)
estimate_parasitics -placement

# The constant test controls are lifted for the repair, so their nets keep
# within the fanout limit in shift.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design {*}[max_wire_args]
set_case_analysis 0 [get_ports {scan_en test_mode}]
clear_keep_outs
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10 -skip_buffer_removal
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10 -skip_buffering -skip_buffer_removal
}
clear_keep_outs
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
clear_keep_outs
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
estimate_parasitics -placement
check_constrained $report

# Nets named as instances are renamed, because such a net loses its nodes
# in the route's SPEF (STA-1652 in run top-route-3) and the repair then
# mistimes the clock mean (2.759 ns against the sign-off's 3.118 ns).
rename_clashing_nets
write_db $::env(OUT_DB)

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

utl::teeFileAppendBegin $report

slack_line "Slack after the tree, placement parasitics"
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 3
}

puts "\n==== Clock arrival at the registers and the early pins ===="
foreach clock {clk fl_clk} {
  lassign [::clock_arrival::measure $clock] name register_pins means
  foreach corner {slow fast typ} {
    set arrivals {}
    dict for {pin corners} $register_pins { lappend arrivals [dict get $corners $corner] }
    puts [format "%-6s %-5s registers %5d  mean %.3f  min %.3f  max %.3f ns" $clock $corner \
      [llength $arrivals] [sta::time_sta_ui [dict get $means $corner]] \
      [sta::time_sta_ui [tcl::mathfunc::min {*}$arrivals]] [sta::time_sta_ui [tcl::mathfunc::max {*}$arrivals]]]
  }
}
lassign [::clock_arrival::measure clk] name register_pins means
foreach corner {slow fast} {
  set mean [sta::time_sta_ui [dict get $means $corner]]
  set corner_lead [insertion_delay [string map [list _slow.clock _$corner.clock] $::env(PART_CLOCK_SLOW)]]
  foreach tap $tap_summary {
    lassign $tap inst pin leaf net
    set sink [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$sink vertices] 0] rise] clk $corner]
    set arrival [sta::time_sta_ui $arrival]
    if {$pin eq "clk"} {
      puts [format "%-5s %-36s pin %.3f ns, %.3f ahead, registers at %.3f (%+.3f from the mean), from %s" \
        $corner $inst $arrival [expr {$mean - $arrival}] [expr {$arrival + $corner_lead}] \
        [expr {$arrival + $corner_lead - $mean}] $net]
    } else {
      puts [format "%-5s %-36s pin %.3f ns, %.3f ahead, from %s" $corner $inst $arrival [expr {$mean - $arrival}] $net]
    }
  }
}

puts "\n==== Partition port registers at slow, placement estimate ===="
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vsa_part"} continue
  lassign [port_pair_range [$inst getName]] low high count
  set mean [expr {[slow_arrival [get_pins [$inst getName]/clk]] + $part_lead}]
  puts [format "%-8s %4d register pairs, partition register less top register %+.3f to %+.3f ns" \
    [$inst getName] $count [expr {$mean + $low}] [expr {$mean + $high}]]
}

puts "\n==== Tree ===="
set buffers 0
set worst_fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst_fanout [expr {max($worst_fanout, [llength [input_loads $net]])}]
}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf|clk_)} [$inst getName]]} { incr buffers }
}
puts "clock tree cells $buffers, largest clock fanout $worst_fanout"

report_design_area
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
