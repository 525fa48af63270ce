# ----------------------------------------------------------------------
# eco2.tcl: CLEAR_ON_READ from spare cells, metal only
# ----------------------------------------------------------------------

set phase $::env(PHASE)
set stage $::env(STAGE_DIR)
if {$phase ni {edit route final}} {
  utl::error FLW 101 "PHASE must be edit, route or final, not '$phase'"
}

# ----------------------------------------------------------------------
# Route phase
# ----------------------------------------------------------------------

# The route session starts from a DEF in which every wired net is
# special wiring (scripts/eco_route_def.py), so that no existing wire
# moves. A new pin on an existing net is routed as a temporary net to a
# pin that stays on that net, whose wire then lies on the temporary
# net's pin: the markers between the two are the join itself.
if {$phase eq "route"} {
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_lef $::env(PART_LEF)
read_def $::env(IN_DEF)
set block [ord::get_db_block]

set handle [open $::env(ROUTE_NETS)]
set listed {}
foreach name [split [string trim [read $handle]] "\n"] { dict set listed $name 1 }
close $handle
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $listed [$net getName]]} { $net setSpecial }
}
set parents {}
set attach_lines {}
set handle [open $::env(ATTACH_FILE)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line temporary parent
  dict set parents $temporary $parent
  dict set attach_lines $temporary $line
}
close $handle

# New wires stay on Metal2 to Metal5, below the trunk and the partitions'
# straps on TopMetal1. With Metal2 to Metal4 alone, the write multiplexer's
# output left a Metal2 short beside the spare flop's D pin.
set_routing_layers -signal Metal2-$::env(ROUTE_TOP) -clock Metal2-$::env(ROUTE_TOP)
global_route -verbose
set markers $::env(MARKERS)
detailed_route -output_drc $markers -droute_end_iter 24 -verbose 1

# Markers between held nets come from their special wiring and stay. A
# metal short between a temporary net and its own parent is the join
# itself, since the two become one net. A cut or spacing marker between
# them on the join pin comes from the two access vias there, which the
# final phase merges, and anywhere else it stops the stage. A spacing marker
# against the cover net is spacing to a shape that the final database
# does not have. Any other marker on a routed net stops the stage.
proc join_region {temporary} {
  set pin [lindex [dict get $::attach_lines $temporary] 2]
  set inst [[ord::get_db_block] findInst [regsub {/[^/]*$} $pin {}]]
  if {$inst eq "NULL"} { utl::error FLW 166 "no cell for join pin $pin" }
  set box [[$inst findITerm [regsub {^.*/} $pin {}]] getBBox]
  set margin 600
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc inside {box region} {
  lassign $box x0 y0 x1 y1
  lassign $region left bottom right top
  return [expr {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top}]
}
set cover $::env(COVER_NET)
set counts {held 0 join 0 cover 0 routed 0}
set failed {}
set units [[ord::get_db_block] getDbUnitsPerMicron]
if {[file exists $markers]} {
  set handle [open $markers]
  set kind ""
  set sources ""
  foreach line [split [read $handle] "\n"] {
    regexp {^\s*violation type:\s*(.*)$} $line -> kind
    regexp {^\s*srcs:\s*(.*)$} $line -> sources
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} continue
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    set routed {}
    set others {}
    foreach source [regexp -all -inline {net:(\S+)} $sources] {
      if {[string match net:* $source]} continue
      set net [$block findNet $source]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend routed $source } else { lappend others $source }
    }
    set temporary [lindex $routed 0]
    if {![llength $routed]} {
      dict incr counts held
    } elseif {[llength $routed] == 1 && [dict exists $parents $temporary] \
        && [lsort -unique $others] eq [list [dict get $parents $temporary]] \
        && ($kind eq "Short" && [string match Metal* $layer] \
            || $kind in {{Cut Short} {Cut Spacing} {Metal Spacing}} && $layer in {Metal1 Via1 Metal2} \
               && [inside $box [join_region $temporary]])} {
      dict incr counts join
    } elseif {[lsort -unique $others] eq [list $cover] && ![string match -nocase *short* $kind]} {
      dict incr counts cover
    } else {
      dict incr counts routed
      utl::warn FLW 150 "marker $kind on $layer between [join [concat $routed $others] {, }] at $box"
      foreach name $routed { if {[dict exists $parents $name]} { dict set failed $name 1 } }
    }
    set sources ""
  }
  close $handle
}
utl::report "route markers: [dict get $counts routed] on routed nets, [dict get $counts join] at joins,\
  [dict get $counts held] between held nets only, [dict get $counts cover] against the cover net"
# Joins whose temporary net collides with another net are written out,
# so that the next try joins that net at another pin.
set handle [open $::env(FAILED_JOINS) w]
foreach name [dict keys $failed] { puts $handle [lrange [dict get $attach_lines $name] 1 2] }
close $handle
if {[dict get $counts routed]} {
  write_def $::env(OUT_DEF).failed
  utl::error FLW 120 "the route leaves [dict get $counts routed] violations on its nets, see $markers"
}
write_def $::env(OUT_DEF)
}

# ----------------------------------------------------------------------
# Database sessions
# ----------------------------------------------------------------------

if {$phase in {edit final}} {
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/eco/eco_lib.tcl
set ::clock_tree_built 1
set block  [ord::get_db_block]
set report $::env(REPORT)
}

# ----------------------------------------------------------------------
# Edit phase
# ----------------------------------------------------------------------

if {$phase eq "edit"} {
file delete $report

# The edits name nets and cells of release 1.5's final database, which
# rebuilds the same from its commit.
set start_def $::env(START_DEF)
set start_md5 [lindex [exec md5sum $start_def] 0]
if {$start_md5 ne $::env(START_MD5)} {
  utl::error FLW 107 "$start_def has MD5 $start_md5, not release 1.5's $::env(START_MD5)"
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

# Spares by kind, and the ones taken
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c\d+_(.+)_[a-z]$} [$inst getName] -> kind] && $kind ne "tielo"} {
    dict lappend spares $kind $inst
  }
}
set taken {}

# Spares that an earlier try of this stage found still under their tie
# net's wire after the cut, since the tie route ran Metal2 across them to
# reach other pins of the cluster
set avoided {}
if {[file exists $::env(AVOID_FILE)]} {
  set handle [open $::env(AVOID_FILE)]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line]} { dict set avoided [regsub {/[^/]*$} [lindex $line 0] {}] 1 }
  }
  close $handle
}

# The nearest free spare of a kind to a point. A spare is free while
# every output is open.
proc take_spare {kind x y} {
  set best {}
  foreach inst [dict get $::spares $kind] {
    if {[dict exists $::taken $inst] || [dict exists $::avoided [$inst getName]]} continue
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
    }
    if {!$open} continue
    set gap [distance [centre $inst] [list $x $y]]
    if {![llength $best] || $gap < [lindex $best 1]} { set best [list $inst $gap] }
  }
  if {![llength $best]} { utl::error FLW 151 "no free spare $kind left" }
  set inst [lindex $best 0]
  dict set ::taken $inst $kind
  return $inst
}

# Shapes of a pin, one line each, for the branch cut
proc pin_lines {net kind iterm} {
  set lines {}
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    lappend lines [list $net $kind $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $lines
}

# A pin leaves its net, and the wire branch that reaches it is cut later.
proc cut_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} { utl::error FLW 152 "[$inst getName]/$pin is not connected" }
  if {[$net getWire] ne "NULL"} { lappend ::cuts [list [$net getName] $iterm] }
  $iterm disconnect
}

# A pin joins a net, leaving its tie net or old net first. On a wired net
# the new pin is routed to the wire.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { cut_pin $inst $pin }
  $iterm connect $net
  if {[$net getWire] ne "NULL"} { lappend ::joins [list [$net getName] $iterm] }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { utl::error FLW 106 "cannot create net $name" }
  dict set ::new_nets $name 1
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  utl::error FLW 153 "[$net getName] has no driver"
}

# Net ahead of a chain of buffers
proc tree_root {net} {
  for {set hops 0} {$hops < 40} {incr hops} {
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

# A new register takes the reset or scan-enable net of its neighbour when
# that net drives fewer than eight pins (the Liberty's fanout limit), or
# else the net of the same buffer tree nearest the register that does.
proc tree_net {register neighbour pin} {
  set own [pin_net [$neighbour getName] $pin]
  set root [tree_root $own]
  set best {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend pins $iterm } }
    if {[llength $pins] >= 8 || ![llength $pins]} continue
    if {[[[lindex $pins 0] getMTerm] getName] ne $pin || [tree_root $net] ne $root} continue
    set gap [distance [location [[lindex $pins 0] getInst]] [location $register]]
    if {$net eq $own} { set gap -1 }
    if {![llength $best] || $gap < [lindex $best 1]} { set best [list $net $gap] }
  }
  if {![llength $best]} { utl::error FLW 129 "no $pin net of [$own getName]'s tree with room for [$register getName]" }
  join_pin $register $pin [lindex $best 0]
  return [[lindex $best 0] getName]
}

proc spare_line {role inst} {
  return [format "%-34s %-28s at (%7.1f, %7.1f)" $role [$inst getName] {*}[centre $inst]]
}

set cuts {}
set joins {}
set new_nets {}
set spare_lines {}

# ----------------------------------------------------------------------
# CTRL.CLEAR_ON_READ
# ----------------------------------------------------------------------

# The register file is found as in the spare stage, from the registers
# of CTRL, the window and the error counters, and the new register is the
# spare flop nearest its centroid. Its write multiplexer takes the
# inverted CTRL write strobe that ECO 1's REVERSE multiplexer takes, and
# bit 4 of the write data.
set file_x 0.0
set file_y 0.0
set file_registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![regexp {^u_ahb/([a-z_]+)} [$inst getName] -> register]} continue
  foreach pattern {enable reverse zero close_request bin_width* hysteresis* encoder_errors* link_errors*} {
    if {[string match $pattern $register]} {
      lassign [centre $inst] x y
      set file_x [expr {$file_x + $x}]
      set file_y [expr {$file_y + $y}]
      incr file_registers
      break
    }
  }
}
if {!$file_registers} { utl::error FLW 140 "no register of the AHB register file found" }
set register_file [list [expr {$file_x / $file_registers}] [expr {$file_y / $file_registers}]]

set enable_reg [find_inst {u_ahb/enable$_DFF_PN0_}]
set flop [take_spare sdfrbpq_1 {*}$register_file]
set clear_on_read [new_net u_ahb/clear_on_read]
join_pin $flop Q $clear_on_read
lappend spare_lines [spare_line "CTRL.CLEAR_ON_READ" $flop]

set not_ctrl_write [pin_net u_ahb/eco1_mux_reverse_write S]
set write_data4 [pin_net {u_ahb/write_data\[4\]$_DFFE_PP_} Q]
set gate [take_spare mux2_1 {*}[centre $flop]]
set next [new_net u_ahb/clear_on_read_next]
join_pin $gate S $not_ctrl_write
join_pin $gate A0 $write_data4
join_pin $gate A1 $clear_on_read
join_pin $gate X $next
join_pin $flop D $next
lappend spare_lines [spare_line "write multiplexer" $gate]

write_db $stage/8_eco_1_register.odb

# ----------------------------------------------------------------------
# CTRL read-back
# ----------------------------------------------------------------------

# hrdata[4] loads its register read value through two NOR-type gates at
# the spine's west end, from a value gate beside the register file whose
# A1 input is low while a register read returns 1 in bit 4 and whose B1
# is part_wait. A CTRL read returns 0 there today, so ANDing NAND(CTRL
# addressed, CLEAR_ON_READ) into that A1 returns the bit and leaves every
# other register and the partition responses as they are.
set hrdata4 [find_inst {u_ahb/hrdata\[4\]$_DFFE_PN0P_}]
set load_gate [[driver_of [pin_net [$hrdata4 getName] D]] getInst]
set select_gate [[driver_of [[$load_gate findITerm A1] getNet]] getInst]
set value_gate {}
foreach pin {A B} {
  set root [tree_root [[$select_gate findITerm $pin] getNet]]
  set driver [[driver_of $root] getInst]
  if {[lindex [centre $driver] 0] - [lindex [centre $hrdata4] 0] > 1000.0} { set value_gate $driver }
}
if {$value_gate eq "" || [[$value_gate getMaster] getName] ni {sg13g2_a21oi_1 sg13g2_a21oi_2}} {
  utl::error FLW 154 "no register value gate of hrdata\[4\] beside the register file"
}
if {[tree_root [[$value_gate findITerm B1] getNet]] ne [pin_net {u_ahb/part_wait$_DFF_PN0_} Q]} {
  utl::error FLW 155 "[$value_gate getName] is not gated by part_wait"
}
utl::report "hrdata\[4\] register value gate: [$value_gate getName]"

set ctrl_index [pin_net u_ahb/eco1_and_read_reverse A]
set value_n [[$value_gate findITerm A1] getNet]

set gate [take_spare nand2_1 {*}[centre $value_gate]]
set read_ctrl_n [new_net u_ahb/eco2_read_clear_on_read_n]
join_pin $gate A $ctrl_index
join_pin $gate B $clear_on_read
join_pin $gate Y $read_ctrl_n
lappend spare_lines [spare_line "read-back NAND" $gate]

set gate [take_spare and2_1 {*}[centre $value_gate]]
set value4_n [new_net u_ahb/eco2_read_value4_n]
join_pin $gate A $value_n
join_pin $gate B $read_ctrl_n
join_pin $gate X $value4_n
join_pin $value_gate A1 $value4_n
lappend spare_lines [spare_line "read-back AND" $gate]

write_db $stage/8_eco_2_read_back.odb

# ----------------------------------------------------------------------
# Read clear
# ----------------------------------------------------------------------

# The read clears at the edge that loads hrdata, access_start AND a
# register read. ECO 1's read start at the spine's west end arrives 5.7
# ns after the clock edge at slow, since its decode waits on the CTRL
# write strobe from the register file, and from there the counters' clear
# missed setup by 3.1 ns. The register read is taken instead from the
# decode terms beside the bus registers, which were identified by their
# functions in the released netlist: NOT(access_addr[15:5] = 0), the
# latest of them, and NOT(a valid word access). The register read runs
# to the register file alone, and access_start, CLEAR_ON_READ and the
# index meet it at the a21o of each counter's clear.
set write_flag [pin_net {u_ahb/access_write$_DFFE_PP_} Q]
set not_word [find_net u_ahb/_0522_]
set gate [take_spare or2_1 {*}[centre [[driver_of $not_word] getInst]]]
set no_read [new_net u_ahb/eco2_no_word_read]
join_pin $gate A $not_word
join_pin $gate B $write_flag
join_pin $gate X $no_read
lappend spare_lines [spare_line "register read OR" $gate]
set read_gate [take_spare nor2_1 {*}[centre $gate]]
set register_read [new_net u_ahb/eco2_register_read]
join_pin $read_gate A [find_net u_ahb/_0953_]
join_pin $read_gate B $no_read
join_pin $read_gate Y $register_read
lappend spare_lines [spare_line "register read NOR" $read_gate]

# access_start is the net ahead of the buffers into ECO 1's NOT(access_start),
# taken from its tree where it passes nearest the register file.
set access_start [tree_root [[[[driver_of [find_net u_ahb/_0961_]] getInst] findITerm A] getNet]]
set start_gate [take_spare and2_1 {*}$register_file]
set best {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [tree_root $net] ne $access_start} continue
  set gap [distance [centre [[driver_of $net] getInst]] [centre $start_gate]]
  if {![llength $best] || $gap < [lindex $best 1]} { set best [list $net $gap] }
}
set start_enabled [new_net u_ahb/eco2_start_clear_on_read]
join_pin $start_gate A [lindex $best 0]
join_pin $start_gate B $clear_on_read
join_pin $start_gate X $start_enabled
lappend spare_lines [spare_line "access_start AND" $start_gate]

# The write clear of each counter (write_now and write_index) and the
# decode of top_index were identified by their functions in the released
# netlist: NOR4 outputs that force every bit's next state to 0, and NOR3
# outputs of access_addr[4:2]. Each counter's clear becomes an a21o beside
# the clear's loads, of its write clear OR (register read AND (access_start
# AND CLEAR_ON_READ AND its index)), and a spare buf_8 drives the old
# clear net, whose wires stay, into its weak fanout buffers.
set clear_gates {}
foreach {counter clear index} {encoder_errors u_ahb/_0705_ u_ahb/_0197_ link_errors u_ahb/_0767_ u_ahb/_0210_} {
  set clear [find_net $clear]
  set index [find_net $index]
  set driver [driver_of $clear]
  if {![string match sg13g2_nor4_* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 157 "[$clear getName] is not driven by a NOR4"
  }
  if {![string match sg13g2_nor3_* [[[[driver_of $index] getInst] getMaster] getName]]} {
    utl::error FLW 158 "[$index getName] is not driven by a NOR3"
  }
  set xs {}
  set ys {}
  foreach iterm [$clear getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set gate [take_spare a21o_1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set select_gate [take_spare and2_1 {*}[centre $gate]]
  set buffer [take_spare buf_8 {*}[centre $gate]]
  set selected [new_net u_ahb/eco2_${counter}_clear_on_read]
  join_pin $select_gate A $start_enabled
  join_pin $select_gate B $index
  join_pin $select_gate X $selected
  set write_clear [new_net u_ahb/eco2_${counter}_write_clear]
  set next_clear [new_net u_ahb/eco2_${counter}_clear]
  join_pin [$driver getInst] [[$driver getMTerm] getName] $write_clear
  join_pin $gate A2 $selected
  join_pin $gate B1 $write_clear
  join_pin $gate X $next_clear
  join_pin $buffer A $next_clear
  join_pin $buffer X $clear
  lappend clear_gates $gate
  lappend spare_lines [spare_line "$counter clear" $gate]
  lappend spare_lines [spare_line "$counter index AND" $select_gate]
  lappend spare_lines [spare_line "$counter clear buffer" $buffer]
}

# The register read crosses the spine through a buf_8 beside its gate,
# then spare buffers at most 300 um apart in a straight line, by the
# fewest hops, buf_4s first, to the farther clear gate. A buf_8, or else
# an OR2, XOR2 or MUX2 whose other inputs stay tied low, stands in where
# no buf_4 is in reach: from c05 to c07 the buf_4s are 311 um apart.
proc span {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}
set first [take_spare buf_8 {*}[centre $read_gate]]
set far [lindex $clear_gates 0]
foreach gate $clear_gates {
  if {[span [centre $gate] [centre $first]] > [span [centre $far] [centre $first]]} { set far $gate }
}
set buffer_kinds {buf_4 {A 0} buf_8 {A 1} or2_1 {A 2} xor2_1 {A 2} mux2_1 {A0 2}}
set nodes [list [list start [centre $first]]]
dict for {kind entry} $buffer_kinds {
  foreach inst [dict get $spares $kind] {
    if {[dict exists $taken $inst] || [dict exists $avoided [$inst getName]]} continue
    lappend nodes [list $inst [centre $inst] $kind]
  }
}
lappend nodes [list end [centre $far]]

# Cost by hops, then the kinds' rank, then length
set cost [dict create 0 0.0]
set previous {}
set open [list 0]
set last [expr {[llength $nodes] - 1}]
while {[llength $open]} {
  set here [lindex $open 0]
  foreach node $open { if {[dict get $cost $node] < [dict get $cost $here]} { set here $node } }
  set open [lsearch -all -inline -not $open $here]
  if {$here == $last} break
  for {set node 1} {$node <= $last} {incr node} {
    set length [span [lindex $nodes $here 1] [lindex $nodes $node 1]]
    if {$node == $here || $length > 300.0} continue
    set rank [expr {$node == $last ? 0 : [lindex [dict get $buffer_kinds [lindex $nodes $node 2]] 1]}]
    set total [expr {[dict get $cost $here] + 1e6 + $rank * 1e3 + $length}]
    if {![dict exists $cost $node]} {
      lappend open $node
    } elseif {$total >= [dict get $cost $node]} {
      continue
    }
    dict set cost $node $total
    dict set previous $node $here
  }
}
if {![dict exists $previous $last]} { utl::error FLW 156 "no chain of free buffers 300 um apart for the register read" }
set chain [list [list $first [centre $first] buf_8]]
set tail {}
for {set node [dict get $previous $last]} {$node != 0} {set node [dict get $previous $node]} {
  set tail [linsert $tail 0 [lindex $nodes $node]]
}
lappend chain {*}$tail

set input $register_read
set hop 0
foreach node $chain {
  lassign $node buffer where kind
  dict set taken $buffer $kind
  incr hop
  set output [new_net u_ahb/eco2_register_read_$hop]
  join_pin $buffer [lindex [dict get $buffer_kinds $kind] 0] $input
  join_pin $buffer X $output
  lappend spare_lines [spare_line "register read buffer $hop" $buffer]
  set input $output
}
foreach gate $clear_gates { join_pin $gate A1 $input }

write_db $stage/8_eco_3_read_clear.odb

# ----------------------------------------------------------------------
# Clock and reset
# ----------------------------------------------------------------------

# The register takes a leaf of CTRL.ENABLE's group (the leaves of one
# branch net) with fewer than eight sinks, nearest ENABLE's arrival. If
# every leaf is full, the cluster's spare buf_8 becomes a leaf of its own
# on that branch, which no clock gate precedes.
# Arrivals and the scan link's hold are read in the shift mode, on the
# release's extraction and the placement estimate of the new nets.
estimate_parasitics -placement
read_corner_spef $::env(START_SPEF)
read_constraints $::env(SHIFT_SDC)

proc arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

set own_leaf [pin_net [$enable_reg getName] CLK]
set branch [[[[driver_of $own_leaf] getInst] findITerm A] getNet]
set target [arrival [$enable_reg findITerm CLK]]
set best {}
foreach iterm [$branch getITerms] {
  set output [[$iterm getInst] findITerm X]
  if {![$iterm isInputSignal] || $output eq "NULL"} continue
  set leaf [$output getNet]
  if {$leaf eq "NULL" || [loads $leaf] >= 8} continue
  foreach sink [$leaf getITerms] { if {[$sink isInputSignal]} break }
  set offset [expr {abs([arrival $sink] - $target)}]
  if {![llength $best] || $offset < [lindex $best 1]} { set best [list $leaf $offset] }
}
if {[llength $best]} {
  lassign $best leaf offset
  join_pin $flop CLK $leaf
  set clock_line [format "%s from %s, arrival %.3f ns from ENABLE's (%s has %d sinks)" \
    [$leaf getName] [$branch getName] $offset [$own_leaf getName] [loads $own_leaf]]
} else {
  set buffer [take_spare buf_8 {*}[centre $flop]]
  set leaf [new_net clknet_eco2_clear_on_read]
  $leaf setSigType CLOCK
  join_pin $buffer A $branch
  join_pin $buffer X $leaf
  join_pin $flop CLK $leaf
  lappend spare_lines [spare_line "clock leaf buffer" $buffer]
  set clock_line "[$buffer getName] on [$branch getName], every leaf of the group is full"
}
set reset_line [tree_net $flop $enable_reg RESET_B]

write_db $stage/8_eco_4_clock.odb

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The register goes into the top chain of the clk domain ahead of the
# nearest scan flop whose scan input is a net of its own, so that no
# functional net changes. The new link gets the spare delay cell when its
# shift-mode hold, on the placement estimate, is under 0.1 ns.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 80} {incr hops} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input [$iterm getNet] }
    }
    if {$input eq "" || $input eq "NULL"} { return "" }
    set net $input
  }
  return ""
}

set here [location $flop]
set best {}
foreach inst [$block getInsts] {
  if {$inst eq $flop || ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  set gap [distance [location $inst] $here]
  if {[llength $best] && $gap >= [lindex $best 1]} continue
  set scan_net [[$inst findITerm SCD] getNet]
  if {$scan_net eq "NULL" || [llength [$scan_net getITerms]] != 2 || [llength [$scan_net getBTerms]]} continue
  if {[clock_root $inst] ne "clk"} continue
  set best [list $inst $gap]
}
if {![llength $best]} { utl::error FLW 116 "no scan flop of the clk domain for [$flop getName]" }
lassign $best scan_next scan_gap
set link [pin_net [$scan_next getName] SCD]
join_pin $flop SCD $link
set enable_line [tree_net $flop $scan_next SCE]
join_pin $scan_next SCD $clear_on_read

set hold 1e9
foreach corner {slow fast} {
  foreach path [find_timing_paths -to [get_pins "[$scan_next getName]/SCD"] -path_delay min -corner $corner] {
    set hold [expr {min($hold, [get_property $path slack])}]
  }
}
if {$hold < 0.1} {
  set delay [take_spare dlygate4sd3_1 {*}[centre $flop]]
  set padded [new_net u_ahb/clear_on_read_scan]
  join_pin $delay A $clear_on_read
  join_pin $delay X $padded
  join_pin $scan_next SCD $padded
  lappend spare_lines [spare_line "scan link delay" $delay]
  set scan_line [format "ahead of %s, %.1f um away, hold %+.3f ns direct, padded with %s" \
    [$scan_next getName] $scan_gap $hold [$delay getName]]
} else {
  set scan_line [format "ahead of %s, %.1f um away, hold %+.3f ns direct" [$scan_next getName] $scan_gap $hold]
}

write_db $stage/8_eco_5_scan.odb

# ----------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------

# Nets whose new wires the antenna check found over the ratio get the
# nearest free spare diode at the new input farthest from the net's old
# pins, where the longest new run ends.
foreach name $::env(ANTENNA_NETS) {
  set net [find_net $name]
  set best {}
  foreach join $joins {
    lassign $join parent iterm
    if {$parent ne [$net getName] || ![$iterm isInputSignal]} continue
    set near 1e9
    foreach kept [$net getITerms] {
      if {"[[$kept getInst] getName]/[[$kept getMTerm] getName]" ni [dict get $start_nets $name]} continue
      set near [expr {min($near, [distance [centre [$kept getInst]] [centre [$iterm getInst]]])}]
    }
    if {![llength $best] || $near > [lindex $best 1]} { set best [list $iterm $near] }
  }
  if {![llength $best]} { utl::error FLW 159 "$name has no new input for a diode" }
  set diode [take_spare antennanp {*}[centre [[lindex $best 0] getInst]]]
  join_pin $diode A $net
  lappend spare_lines [spare_line "diode of $name" $diode]
}

write_db $stage/8_eco_6_antenna.odb

# ----------------------------------------------------------------------
# Checks on the edit
# ----------------------------------------------------------------------

# No cell is added, removed, moved or resized, so fill stays as it is.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} { utl::error FLW 160 "cell $name was added" }
  if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_places $name]} {
    utl::error FLW 161 "cell $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $start_places]} { utl::error FLW 162 "cells were removed" }

set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  if {![dict exists $start_nets $name] || [lsort [dict get $start_nets $name]] ne [lsort $pins]} { lappend changed $name }
}
foreach name $changed {
  set count 0
  foreach iterm [[find_net $name] getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr count }
  }
  if {$count > 8 && ![string match spare_c*_tie_* $name]} { utl::error FLW 130 "$name drives $count pins, over the fanout limit of 8" }
}

write_db $stage/8_eco_edit.odb
write_def $stage/8_eco_edit.def

# ----------------------------------------------------------------------
# Cuts and route lists
# ----------------------------------------------------------------------

# Pins of each cut net: the ones cut, and the ones of the start database
# that stay, which the remaining wire must still join
set handle [open $stage/8_eco_cut_pins.txt w]
set cut_nets {}
foreach cut $cuts {
  lassign $cut name iterm
  foreach line [pin_lines $name cut $iterm] { puts $handle $line }
  dict set cut_nets $name 1
}
proc kept_pins {name} {
  set kept {}
  foreach iterm [[find_net $name] getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in [dict get $::start_nets $name]} { lappend kept $iterm }
  }
  return $kept
}
foreach name [dict keys $cut_nets] {
  if {[llength [[find_net $name] getBTerms]]} { utl::error FLW 163 "cut net $name has a port" }
  foreach iterm [kept_pins $name] {
    foreach line [pin_lines $name keep $iterm] { puts $handle $line }
  }
}
close $handle

# Each new pin on a wired net joins the nearest pin that stays on it,
# other than pins whose join collided with another net in an earlier try.
# In the scratch database written for the route, that pin and the new
# ones form a temporary net.
set crowded {}
if {[file exists $::env(CROWDED_FILE)]} {
  set handle [open $::env(CROWDED_FILE)]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line]} { dict set crowded [lindex $line 1] 1 }
  }
  close $handle
}
set groups {}
foreach join $joins {
  lassign $join name iterm
  set best {}
  foreach kept [kept_pins $name] {
    if {[dict exists $crowded "[[$kept getInst] getName]/[[$kept getMTerm] getName]"]} continue
    set gap [distance [centre [$kept getInst]] [centre [$iterm getInst]]]
    if {![llength $best] || $gap < [lindex $best 1]} { set best [list $kept $gap] }
  }
  if {![llength $best]} { utl::error FLW 164 "$name keeps no pin to join" }
  dict lappend groups [list $name [lindex $best 0]] $iterm
}
set route_nets {}
dict for {name flag} $new_nets {
  if {[llength [[find_net $name] getITerms]] > 1} { lappend route_nets $name }
}
set handle [open $stage/8_eco_attach.txt w]
set number 0
dict for {key iterms} $groups {
  lassign $key name kept
  incr number
  set temporary [odb::dbNet_create $block eco2_join_$number]
  foreach iterm [concat [list $kept] $iterms] {
    $iterm disconnect
    $iterm connect $temporary
  }
  lappend route_nets eco2_join_$number
  puts $handle [list eco2_join_$number $name "[[$kept getInst] getName]/[[$kept getMTerm] getName]"]
}
close $handle
set handle [open $stage/8_eco_route_nets.txt w]
puts $handle [join $route_nets "\n"]
close $handle

# Signal pins of the spares left free, tied or open, which the route
# must keep clear for a later change
set handle [open $stage/8_eco_covers.txt w]
dict for {kind insts} $spares {
  foreach inst $insts {
    if {[dict exists $taken $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        puts $handle "[$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      }
    }
  }
}
close $handle
write_def $stage/8_eco_scratch.def

# Spares taken, for the spare check
set handle [open $stage/8_eco_spares_used.txt w]
foreach name [lsort [lmap inst [dict keys $taken] {$inst getName}]] { puts $handle $name }
close $handle

utl::teeFileBegin $report
puts "==== ECO 2 edits ===="
puts "spares used: [dict size $taken], cells added, removed, moved or resized: 0"
puts "nets changed: [llength $changed], new: [dict size $new_nets], pins cut: [llength $cuts], pins joined to wired nets: [llength $joins]"
puts "nets to route: [llength $route_nets] ([dict size $groups] joins)"
puts "\nSpares"
puts [join $spare_lines "\n"]
puts "\nClock:  $clock_line"
puts "Reset:  $reset_line"
puts "Scan:   $scan_line, scan enable $enable_line"
puts "\nChanged nets"
puts [join [lsort $changed] "\n"]
utl::teeFileEnd
}

# ----------------------------------------------------------------------
# Final phase
# ----------------------------------------------------------------------

# The session starts from the edited database. Cut nets take their
# reduced wires, new nets their routed ones, and a wired net that gained
# pins keeps its wire with its temporary nets' wires appended.
if {$phase eq "final"} {
set cut_wires [def_wires $::env(CUT_DEF)]
set routed_wires [def_wires $::env(ROUTED_DEF)]

set handle [open $stage/8_eco_cut_pins.txt]
set cut_nets {}
foreach line [split [string trim [read $handle]] "\n"] { dict set cut_nets [lindex $line 0] 1 }
close $handle
set appended {}
set join_pins {}
set handle [open $stage/8_eco_attach.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line temporary parent pin
  dict lappend appended $parent $temporary
  dict set join_pins $temporary $pin
}
close $handle
set handle [open $stage/8_eco_route_nets.txt]
set route_nets [split [string trim [read $handle]] "\n"]
close $handle

# Via1 points of a wiring, as {x y} pairs
proc via1_points {routing} {
  set points {}
  foreach statement [split [regsub -all {\mNEW\M} $routing "\x01"] "\x01"] {
    if {[regexp {^\s*Metal1\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(Via1\S*)\s*$} $statement -> x y via]} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# Metal2 segments of a wiring, as {x0 y0 x1 y1}
proc metal2_segments {routing} {
  set segments {}
  foreach statement [split [regsub -all {\mNEW\M} $routing "\x01"] "\x01"] {
    if {![regexp {^\s*Metal2\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*$} $statement -> x0 y0 x1 y1]} continue
    if {$x1 eq "*"} { set x1 $x0 }
    if {$y1 eq "*"} { set y1 $y0 }
    dict set segments [list $x0 $y0 $x1 $y1] 1
  }
  return $segments
}

proc on_box {point box} {
  lassign $point x y
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

set rewired {}
set merged {}
foreach name [lsort [concat [dict keys $cut_nets] [dict keys $appended]]] {
  if {[dict exists $rewired $name]} continue
  set routing [expr {[dict exists $cut_wires $name] ? [dict get $cut_wires $name] : ""}]
  set statements {}
  foreach statement [split [regsub -all {\mNEW\M} $routing "\x01"] "\x01"] { dict set statements [join $statement] 1 }
  set own_vias [via1_points $routing]

  # A temporary net's access via on the join pin can repeat the parent's
  # own via there. The repeat is left out, since the extraction then
  # keeps the two wires apart and the net's parasitics miss a part. An
  # access via beside the parent's via on that pin, closer than the cut
  # and Metal2 spacing allow, is replaced by a Metal2 jog onto the
  # parent's via.
  foreach temporary [expr {[dict exists $appended $name] ? [dict get $appended $name] : {}}] {
    if {![dict exists $routed_wires $temporary]} { utl::error FLW 128 "$temporary has no wiring in $::env(ROUTED_DEF)" }
    set pin [dict get $join_pins $temporary]
    set box [[[find_inst [regsub {/[^/]*$} $pin {}]] findITerm [regsub {^.*/} $pin {}]] getBBox]
    set segments [metal2_segments "$routing NEW [dict get $routed_wires $temporary]"]
    foreach statement [split [regsub -all {\mNEW\M} [dict get $routed_wires $temporary] "\x01"] "\x01"] {
      if {[dict exists $statements [join $statement]]} continue
      set access [via1_points $statement]
      set target {}
      if {[llength $access] && [on_box [lindex $access 0] $box]} {
        lassign [lindex $access 0] x y
        foreach point $own_vias {
          lassign $point own_x own_y
          if {[on_box $point $box] && max(abs($own_x - $x), abs($own_y - $y)) < 500} { set target $point }
        }
      }
      if {![llength $target]} {
        append routing " NEW $statement"
        continue
      }
      # A jog that the temporary net already runs is not drawn twice,
      # since the loop would break the net's extraction.
      lassign $target own_x own_y
      set jogs {}
      if {$own_x != $x} { lappend jogs [list $x $y $own_x $y] }
      if {$own_y != $y} { lappend jogs [list $own_x $y $own_x $own_y] }
      foreach jog $jogs {
        lassign $jog x0 y0 x1 y1
        if {[dict exists $segments [list $x0 $y0 $x1 $y1]] || [dict exists $segments [list $x1 $y1 $x0 $y0]]} continue
        append routing [expr {$x0 == $x1 ? " NEW Metal2 ( $x0 $y0 ) ( * $y1 )" : " NEW Metal2 ( $x0 $y0 ) ( $x1 * )"}]
      }
      lappend merged [format "%s at %s: access via (%d, %d) onto (%d, %d)" $name $pin $x $y $own_x $own_y]
    }
  }
  if {$routing eq ""} {
    if {[[find_net $name] getWire] ne "NULL"} { odb::dbWire_destroy [[find_net $name] getWire] }
  } else {
    encode_wire [find_net $name] $routing
  }
  dict set rewired $name 1
}
utl::report "join vias merged: [llength $merged]"
foreach line $merged { utl::report "  $line" }
foreach name $route_nets {
  if {[string match eco2_join_* $name]} continue
  if {![dict exists $routed_wires $name]} { utl::error FLW 128 "$name has no wiring in $::env(ROUTED_DEF)" }
  encode_wire [find_net $name] [dict get $routed_wires $name]
  dict set rewired $name 1
}
utl::report "wires written: [dict size $rewired] nets"
set handle [open $stage/8_eco_rewired.txt w]
puts $handle [join [dict keys $rewired] "\n"]
close $handle

rename_clashing_nets
write_db $stage/8_eco.odb
write_def $stage/8_eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
  sg13g2_decap_4 sg13g2_decap_8} $stage/8_eco.v

# Antenna ratios on the whole routed database
set faults [check_antennas -report_file $stage/reports/8_eco_antenna.rpt]

extract_corners $stage/8_eco
read_constraints $::env(SDC)

# ----------------------------------------------------------------------
# Timing of the new paths
# ----------------------------------------------------------------------

proc worst {pins min_max corner} {
  set worst 1e9
  foreach path [find_timing_paths -to $pins -path_delay $min_max -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

foreach iterm [[find_net u_ahb/clear_on_read] getITerms] {
  if {[$iterm isOutputSignal]} { set flop [$iterm getInst] }
}
set ends [list \
  "CLEAR_ON_READ"  [get_pins "[$flop getName]/D"] \
  "hrdata\[4\]"    [get_pins {u_ahb/hrdata\[4\]$_DFFE_PN0P_/D}] \
  "ENC_ERRORS"     [get_pins u_ahb/encoder_errors*/D] \
  "LINK_ERRORS"    [get_pins u_ahb/link_errors*/D]]
set misses {}
utl::teeFileAppendBegin $report
puts "\n==== Routed ECO 2, extracted ===="
puts "join vias merged: [llength $merged]"
puts "antenna faults: $faults"
foreach {name pins} $ends {
  foreach corner {slow fast} {
    set setup [worst $pins max $corner]
    set hold [worst $pins min $corner]
    puts [format "%-14s %-4s setup %+.3f ns, hold %+.3f ns" $name $corner $setup $hold]
    if {$setup < 0.0 || $hold < 0.0} { lappend misses "$name at $corner" }
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -through [get_pins "[$flop getName]/Q"] -path_delay max -corner slow -fields {slew cap} -digits 3
report_checks -through [get_nets u_ahb/eco2_register_read] -path_delay max -corner slow -fields {slew cap} -digits 3
report_checks -through [get_nets u_ahb/eco2_start_clear_on_read] -path_delay min -corner fast -digits 3
utl::teeFileEnd
if {$faults} {
  utl::error FLW 165 "$faults antenna faults, see $stage/reports/8_eco_antenna.rpt"
}
if {[llength $misses]} {
  utl::error FLW 124 "the ECO misses timing on [join $misses {, }]"
}
}
