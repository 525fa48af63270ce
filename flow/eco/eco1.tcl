# ----------------------------------------------------------------------
# eco1.tcl: encoder direction ECO on the released top
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair.tcl
set ::clock_tree_built 1

set block  [ord::get_db_block]
set db     [ord::get_db]
set stage  $::env(STAGE_DIR)
set report $::env(REPORT)
set phase  $::env(PHASE)
if {$phase ni {edit final}} {
  utl::error FLW 101 "PHASE must be edit or final, not '$phase'"
}

# ----------------------------------------------------------------------
# Procedures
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
  lappend ::eco_cells $cell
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

# Loads of a net that are not scan inputs
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    lappend loads $iterm
  }
  return $loads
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

# A new register takes the reset or scan-enable net of its neighbour when
# that net drives fewer than eight pins (the Liberty's fanout limit), or
# else the nearest net of the same buffer tree that does.
proc tree_net {register neighbour pin} {
  set own [pin_net [$neighbour getName] $pin]
  set root [tree_root $own]
  set best {}
  foreach net [[ord::get_db_block] getNets] {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {[llength $loads] >= 8 || ![llength $loads]} continue
    if {[[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne $pin} continue
    if {[tree_root $net] ne $root} continue
    set gap [distance [location [[lindex $loads 0] getInst]] [location $neighbour]]
    if {$net eq $own} { set gap -1 }
    if {![llength $best] || $gap < [lindex $best 1]} { set best [list $net $gap] }
  }
  if {![llength $best]} { utl::error FLW 129 "no $pin net of [$own getName]'s tree with room for [$register getName]" }
  connect $register $pin [lindex $best 0]
  return [[lindex $best 0] getName]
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

# ----------------------------------------------------------------------
# Edit phase
# ----------------------------------------------------------------------

if {$phase eq "edit"} {
file delete $report
set eco_cells {}

# The edits name nets and cells of release 1.3's final database, which
# rebuilds the same from its commit.
set start_def $::env(START_DEF)
set start_md5 [lindex [exec md5sum $start_def] 0]
if {$start_md5 ne $::env(START_MD5)} {
  utl::error FLW 107 "$start_def has MD5 $start_md5, not release 1.3's $::env(START_MD5)"
}
set start_insts [llength [$block getInsts]]
set start_nets {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  dict set start_nets [$net getName] [lsort $pins]
}

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# The register names are those of the synthesized patched RTL, so that
# the equivalence check pairs them.
set reverse      [new_cell sg13g2_sdfrbpq_1 {u_ahb/reverse$_DFFE_PN0P_}]
set reverse_copy [new_cell sg13g2_sdfrbpq_1 {u_encoder/reverse_copy$_DFF_PN0_}]
set reverse_q      [new_net reverse]
set reverse_copy_q [new_net u_encoder/reverse_copy]
connect $reverse Q $reverse_q
connect $reverse_copy Q $reverse_copy_q

set enable_reg     {u_ahb/enable$_DFF_PN0_}
set width_copy_reg {u_encoder/width_copy\[0\]$_DFF_PN0_}

# ----------------------------------------------------------------------
# CTRL write
# ----------------------------------------------------------------------

# The write strobe is found as the input that the ZERO and CLOSE
# registers' NOR gates share, which is NOT(CTRL written this cycle).
set shared {}
foreach register {u_ahb/zero$_DFF_PN0_ u_ahb/close_request$_DFF_PN0_} {
  set driver {}
  foreach iterm [[pin_net $register D] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_nor2_1"} {
    utl::error FLW 108 "$register is not driven by a NOR gate"
  }
  lappend shared [lsort [lmap pin {A B} {[[$driver findITerm $pin] getNet] getName}]]
}
set not_ctrl_write [lindex [lindex $shared 0] [expr {[lindex [lindex $shared 0] 0] in [lindex $shared 1] ? 0 : 1}]]
if {$not_ctrl_write ni [lindex $shared 1]} {
  utl::error FLW 109 "the ZERO and CLOSE registers share no write strobe"
}
set not_ctrl_write [find_net $not_ctrl_write]
utl::report "CTRL write strobe, inverted: [$not_ctrl_write getName]"

set reverse_next [new_net u_ahb/reverse_next]
set write_mux [new_cell sg13g2_mux2_1 u_ahb/eco1_mux_reverse_write]
connect $write_mux S $not_ctrl_write
connect $write_mux A0 [pin_net {u_ahb/write_data\[3\]$_DFFE_PP_} Q]
connect $write_mux A1 $reverse_q
connect $write_mux X $reverse_next
connect $reverse D $reverse_next

# ----------------------------------------------------------------------
# CTRL read-back
# ----------------------------------------------------------------------

# A read of CTRL loads REVERSE into hrdata[3], whose released value is 0
# there, so the register's next state is its old one OR (CTRL read and
# REVERSE). The three nets below were identified by their functions in
# the released netlist: NOT(access_start), NOT(a register read decoded)
# and CTRL addressed (haddr[4:2] = 0).
set not_start  [find_net u_ahb/_0961_]
set not_read   [find_net u_ahb/_0959_]
set ctrl_index [find_net u_ahb/_0947_]
set hrdata3    {u_ahb/hrdata\[3\]$_DFFE_PN0P_}
set hrdata3_old [pin_net $hrdata3 D]

set read_start [new_net u_ahb/eco1_read_start]
set gate [new_cell sg13g2_nor2_1 u_ahb/eco1_nor_read_start]
connect $gate A $not_start
connect $gate B $not_read
connect $gate Y $read_start

set read_reverse [new_net u_ahb/eco1_read_reverse]
set gate [new_cell sg13g2_and2_1 u_ahb/eco1_and_read_reverse]
connect $gate A $ctrl_index
connect $gate B $reverse_q
connect $gate X $read_reverse

set hrdata3_next [new_net u_ahb/eco1_hrdata3_next]
set gate [new_cell sg13g2_a21o_1 u_ahb/eco1_ao_hrdata3]
connect $gate A1 $read_start
connect $gate A2 $read_reverse
connect $gate B1 $hrdata3_old
connect $gate X $hrdata3_next
connect [find_inst $hrdata3] D $hrdata3_next

# ----------------------------------------------------------------------
# Copy register and count direction
# ----------------------------------------------------------------------

connect $reverse_copy D $reverse_q

# Reversing the count is the same as swapping the phase and the last
# phase at the step decoder, since phase_step then changes sign: steps
# of +1 and -1 swap and a step of 2 stays illegal. The decoder reads
# bit 1 through one XNOR of phase[1] and last_phase[1], which the swap
# leaves unchanged, and bit 0 as last_phase[0] and NOT(phase[0]), which
# are taken through two multiplexers on reverse_copy.
set last0_reg {u_encoder/last_phase\[0\]$_DFF_PN0_}
set last1_reg {u_encoder/last_phase\[1\]$_DFF_PN0_}
set last0     [pin_net $last0_reg Q]
set phase0    [pin_net $last0_reg D]
set last1     [pin_net $last1_reg Q]
set phase1    [pin_net $last1_reg D]

set phase0_driver {}
foreach iterm [$phase0 getITerms] {
  if {[$iterm isOutputSignal]} { set phase0_driver [$iterm getInst] }
}
if {$phase0_driver eq "" || ![string match sg13g2_inv_* [[$phase0_driver getMaster] getName]]} {
  utl::error FLW 110 "phase\[0\] is not driven by an inverter"
}
set phase0_n [[$phase0_driver findITerm A] getNet]

set bit1_loads [data_loads $last1]
if {[llength $bit1_loads] != 1 || ![string match sg13g2_xnor2_* [[[[lindex $bit1_loads 0] getInst] getMaster] getName]]} {
  utl::error FLW 111 "last_phase\[1\] does not feed the decoder through one XNOR gate"
}
set xnor [[lindex $bit1_loads 0] getInst]
if {[lsort [lmap pin {A B} {[[$xnor findITerm $pin] getNet] getName}]] ne [lsort [list [$phase1 getName] [$last1 getName]]]} {
  utl::error FLW 112 "the bit 1 XNOR does not compare phase\[1\] with last_phase\[1\]"
}

set from_loads [data_loads $last0]
set to_loads {}
foreach iterm [data_loads $phase0_n] {
  if {[$iterm getInst] ne $phase0_driver} { lappend to_loads $iterm }
}
if {[llength $from_loads] != 2 || [llength $to_loads] != 2} {
  utl::error FLW 113 "the decoder reads last_phase\[0\] [llength $from_loads] times and NOT(phase\[0\]) [llength $to_loads] times, not twice each"
}

set last0_n [new_net u_encoder/eco1_last_phase0_n]
set gate [new_cell sg13g2_inv_1 u_encoder/eco1_inv_last_phase0]
connect $gate A $last0
connect $gate Y $last0_n

set step_from [new_net u_encoder/eco1_step_from0]
set gate [new_cell sg13g2_mux2_1 u_encoder/eco1_mux_step_from0]
connect $gate S $reverse_copy_q
connect $gate A0 $last0
connect $gate A1 $phase0
connect $gate X $step_from

set step_to_n [new_net u_encoder/eco1_step_to0_n]
set gate [new_cell sg13g2_mux2_1 u_encoder/eco1_mux_step_to0]
connect $gate S $reverse_copy_q
connect $gate A0 $phase0_n
connect $gate A1 $last0_n
connect $gate X $step_to_n

foreach iterm $from_loads { set pin [[$iterm getMTerm] getName]; connect [$iterm getInst] $pin $step_from }
foreach iterm $to_loads { set pin [[$iterm getMTerm] getName]; connect [$iterm getInst] $pin $step_to_n }

# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------

# Gates that drove a changed net and now drive nothing are removed, and
# so on back through their inputs.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [lsort $pins]
}
set candidates {}
dict for {name pins} $start_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [net_pins $net] ne $pins} { lappend candidates $net }
}
set swept {}
while {[llength $candidates]} {
  set next {}
  foreach net $candidates {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver eq "" || $loads || [llength [$net getBTerms]]} continue
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || $driver in $eco_cells} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
  }
  set candidates $next
}
utl::report "dead gates removed: [llength $swept] [join $swept { }]"

write_db $stage/8_eco_1_netlist.odb

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Each new cell goes beside the cell that anchors it. Fill and decap
# cells around it are removed, every other cell is locked, and the
# legalizer moves only the new cells.
set anchors [list \
  [$reverse getName]           $enable_reg \
  [$reverse_copy getName]      $width_copy_reg \
  u_ahb/eco1_mux_reverse_write $enable_reg \
  u_ahb/eco1_and_read_reverse  u_ahb/_1354_ \
  u_ahb/eco1_nor_read_start    $hrdata3 \
  u_ahb/eco1_ao_hrdata3        $hrdata3 \
  u_encoder/eco1_inv_last_phase0 $last0_reg \
  u_encoder/eco1_mux_step_from0 u_encoder/_2793_ \
  u_encoder/eco1_mux_step_to0  u_encoder/_2794_]

# A new cell goes into the nearest run of fill and decap cells in one
# row that is wide enough for it, and those fill cells are removed. The
# legalizer then only checks it. Runs lie in the spine or the southeast
# region, outside every fence, as the flow's keep-outs require.
proc usable {box} {
  set block [ord::get_db_block]
  set south [[$block findInst u_part0] getBBox]
  set north [[$block findInst u_part2] getBBox]
  set east  [[$block findInst u_part1] getBBox]
  set core  [$block getCoreArea]
  set inside 0
  foreach {x1 y1 x2 y2} [list [$core xMin] [$south yMax] [$east xMax] [$north yMin] \
      [$east xMax] [$core yMin] [$core xMax] [$north yMin]] {
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} { set inside 1 }
  }
  if {!$inside} { return 0 }
  foreach region [$block getRegions] {
    foreach area [$region getBoundaries] {
      if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} { return 0 }
    }
  }
  return 1
}

# Wires of other nets on Metal1, Via1 and Metal2 over a cell's pins
# would stop the router from reaching them, since those nets are held as
# they are. Their shapes near the ECO's cells are read once.
proc wire_obstacles {skip} {
  set decoder_path [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  set bin [ord::microns_to_dbu 20.0]
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $skip [$net getName]]} continue
    $decoder_path begin $wire
    while {[$decoder_path getNextPath $path]} {
      while {[$decoder_path getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          if {[[$via getBottomLayer] getName] ne "Metal1"} continue
        } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
          continue
        }
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set bx [expr {[$shape xMin] / $bin}]} {$bx <= [$shape xMax] / $bin} {incr bx} {
          for {set by [expr {[$shape yMin] / $bin}]} {$by <= [$shape yMax] / $bin} {incr by} {
            dict lappend shapes "$bx,$by" $rect
          }
        }
      }
    }
  }
  return $shapes
}

# Pin boxes of a master placed at (x, y) in a row of the given orientation
proc pin_boxes {master x y orient} {
  set boxes {}
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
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

# A wire within 0.4 um of a pin, across the tracks, leaves no room for
# the access via's landing and its spacing.
proc blocked_pins {master x y orient} {
  set bin [ord::microns_to_dbu 20.0]
  set margin_x [ord::microns_to_dbu 0.4]
  set margin_y [ord::microns_to_dbu 0.2]
  set count 0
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

proc free_spot {cell x y} {
  set master [$cell getMaster]
  set width [$master getWidth]
  set step [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set reach [ord::microns_to_dbu 80.0]
  set cx [ord::microns_to_dbu $x]
  set cy [ord::microns_to_dbu $y]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]} continue
    set box [$inst getBBox]
    if {abs([$box xMin] - $cx) > $reach || abs([$box yMin] - $cy) > $reach || ![usable $box]} continue
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set best {}
  dict for {row fills} $rows {
    set run {}
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill x0 x1 inst
      if {[llength $run] && $x0 != [lindex $run 1]} { set run {} }
      if {![llength $run]} { set run [list $x0 $x1 [list $inst]] } else { lset run 1 $x1; lset run 2 [concat [lindex $run 2] [list $inst]] }
      set orient [[lindex $run 2 0] getOrient]
      # Every site of the run that the cell fits in, scored by blocked
      # pins first and distance second
      for {set start [lindex $run 0]} {$start + $width <= [lindex $run 1]} {incr start $step} {
        set gap [expr {abs($start - $cx) + abs($row - $cy)}]
        if {[llength $best] && [lindex $best 0] == 0 && $gap >= [lindex $best 1]} continue
        set blocked [blocked_pins $master $start $row $orient]
        if {![llength $best] || $blocked < [lindex $best 0] || ($blocked == [lindex $best 0] && $gap < [lindex $best 1])} {
          set best [list $blocked $gap $start $row [lindex $run 2]]
        }
      }
    }
  }
  if {![llength $best]} { utl::error FLW 119 "no free run for [$cell getName] within 80 um of ($x, $y)" }
  if {[lindex $best 0]} { utl::warn FLW 122 "[$cell getName] has [lindex $best 0] pins under other nets' wires" }
  return [lrange $best 2 end]
}

proc place_at {cell x y} {
  lassign [free_spot $cell $x $y] start row fills
  set orient [[lindex $fills 0] getOrient]
  set removed {}
  set width [[$cell getMaster] getWidth]
  foreach fill $fills {
    set box [$fill getBBox]
    if {[$box xMax] <= $start || [$box xMin] >= $start + $width} continue
    lappend removed [[$fill getMaster] getName]
    odb::dbInst_destroy $fill
  }
  $cell setOrient $orient
  $cell setLocation $start $row
  $cell setPlacementStatus PLACED
  return $removed
}

set changing {}
dict for {name pins} $start_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [net_pins $net] ne $pins} { dict set changing $name 1 }
}
set obstacles [wire_obstacles $changing]
set removed_fill {}
foreach {cell anchor} $anchors {
  set anchor [find_inst $anchor]
  lappend removed_fill {*}[place_at [find_inst $cell] {*}[location $anchor]]
}

proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $::eco_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize

write_db $stage/8_eco_2_place.odb

# ----------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------

# Each new register takes the leaf of the register whose path it
# parallels. A leaf with eight sinks is full (the Liberty's fanout limit),
# and the register then takes the leaf of the same tree whose arrival is
# nearest, within 150 um, and never one below a clock gate that the
# parallel register lacks.
estimate_parasitics -placement
read_corner_spef $::env(START_SPEF)
read_constraints $::env(SDC)

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

proc gates_above {net} {
  set gates {}
  for {set hops 0} {$hops < 60} {incr hops} {
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} break
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} { lappend gates [$driver getName] }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} { set input [$iterm getNet] }
    }
    if {$input eq ""} break
    set net $input
  }
  return $gates
}

proc clock_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc leaf_for {register parallel} {
  set block [ord::get_db_block]
  set own [pin_net $parallel CLK]
  set tree [regsub {^clknet_leaf_[0-9]+_} [$own getName] {}]
  if {[sinks $own] < 8} {
    connect $register CLK $own
    return [list [$own getName] 0.0 "leaf of [$parallel getName]"]
  }
  set own_gates [gates_above $own]
  set target [clock_arrival $parallel CLK]
  set best {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match "clknet_leaf_*_$tree" [$net getName]]} continue
    if {[sinks $net] >= 8} continue
    set far 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [distance [location [$iterm getInst]] [location $parallel]] > 150.0} { set far 1 }
    }
    if {$far} continue
    set extra 0
    foreach gate [gates_above $net] { if {$gate ni $own_gates} { set extra 1 } }
    if {$extra} continue
    set sink {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { set sink $iterm; break } }
    set arrival [clock_arrival [$sink getInst] [[$sink getMTerm] getName]]
    set offset [expr {abs($arrival - $target)}]
    if {![llength $best] || $offset < [lindex $best 1]} { set best [list $net $offset] }
  }
  if {![llength $best]} { utl::error FLW 115 "no leaf of $tree with room within 150 um of [$parallel getName]" }
  connect $register CLK [lindex $best 0]
  return [list [[lindex $best 0] getName] [lindex $best 1] "[$own getName] of [$parallel getName] has 8 sinks"]
}

set leaf_lines {}
foreach {register parallel} [list $reverse [find_inst $enable_reg] $reverse_copy [find_inst $width_copy_reg]] {
  lassign [leaf_for $register $parallel] leaf offset reason
  lappend leaf_lines [format "%-36s %-40s arrival %.3f ns from %s (%s)" [$register getName] $leaf $offset [$parallel getName] $reason]
  lappend leaf_lines [format "%-36s reset %s" [$register getName] [tree_net $register $parallel RESET_B]]
}

write_db $stage/8_eco_3_clock.odb

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Each new register goes into the top chain of the clk domain ahead of
# the nearest scan flop whose scan input is a net of its own, so that no
# functional net changes. A delay cell on the link into that flop keeps
# shift-mode hold, since the two are clocked from different leaves.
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

set scan_lines {}
foreach register [list $reverse $reverse_copy] {
  set here [location $register]
  set best {}
  foreach inst [$block getInsts] {
    if {$inst in $eco_cells || ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set gap [distance [location $inst] $here]
    if {[llength $best] && $gap >= [lindex $best 1]} continue
    set scan_net [[$inst findITerm SCD] getNet]
    if {$scan_net eq "NULL" || [llength [$scan_net getITerms]] != 2 || [llength [$scan_net getBTerms]]} continue
    if {[clock_root $inst] ne "clk"} continue
    set best [list $inst $gap]
  }
  if {![llength $best]} { utl::error FLW 116 "no scan flop of the clk domain for [$register getName]" }
  set next [lindex $best 0]
  connect $register SCD [pin_net [$next getName] SCD]
  set enable_net [tree_net $register $next SCE]
  set stem [regsub {\$.*$} [$register getName] {}]
  set link [new_net "${stem}_scan"]
  set delay [new_cell sg13g2_dlygate4sd3_1 "${stem}_scan_hold"]
  connect $delay A [[$register findITerm Q] getNet]
  connect $delay X $link
  connect $next SCD $link
  lappend anchors [$delay getName] [$next getName]
  lappend removed_fill {*}[place_at $delay {*}[location $register]]
  lappend scan_lines [format "%-36s ahead of %s, %.1f um away, scan enable %s" [$register getName] [$next getName] [lindex $best 1] $enable_net]
}

# ----------------------------------------------------------------------
# Long nets
# ----------------------------------------------------------------------

# Loads more than 200 um from the driver of a new net are buffered every
# 300 um or less on the straight line to their centroid. At 360 um a
# Metal3 run broke the 200 antenna ratio at the next buffer's input.
proc net_span {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set xs {}
  set ys {}
  foreach iterm $loads { lassign [location [$iterm getInst]] x y; lappend xs $x; lappend ys $y }
  set centroid [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  return [list $driver $loads $centroid]
}

set buffer_lines {}
set buffered 0
foreach name {u_ahb/eco1_read_reverse u_encoder/reverse_copy} {
  set net [find_net $name]
  lassign [net_span $net] driver loads centroid
  set start [location [$driver getInst]]
  set near {}
  set far {}
  foreach iterm $loads {
    if {[distance [location [$iterm getInst]] $start] > 200.0} { lappend far $iterm } else { lappend near $iterm }
  }
  if {![llength $far]} continue
  set xs [lmap iterm $far {lindex [location [$iterm getInst]] 0}]
  set ys [lmap iterm $far {lindex [location [$iterm getInst]] 1}]
  set centroid [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set loads $far
  set length [distance $start $centroid]
  set count [expr {int(ceil($length / 300.0)) - 1}]
  if {$count < 1} continue
  # The loads move to the last buffer, and each buffer drives the next.
  set tail [new_net "${name}_buffered_$count"]
  foreach iterm $loads { connect [$iterm getInst] [[$iterm getMTerm] getName] $tail }
  set input $net
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [expr {[lindex $start 0] + $fraction * ([lindex $centroid 0] - [lindex $start 0])}]
    set y [expr {[lindex $start 1] + $fraction * ([lindex $centroid 1] - [lindex $start 1])}]
    set buffer [new_cell sg13g2_buf_4 "${name}_buffer_$index"]
    connect $buffer A $input
    set output [expr {$index == $count ? $tail : [new_net "${name}_buffered_$index"]}]
    connect $buffer X $output
    lappend removed_fill {*}[place_at $buffer $x $y]
    lappend buffer_lines [format "%-40s at (%.1f, %.1f)" [$buffer getName] $x $y]
    set input $output
    incr buffered
  }
}
legalize

write_db $stage/8_eco_4_scan_buffers.odb

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

# The new paths are timed with the release's extraction for the old nets
# and the placement estimate for the new ones, and a path short of 0.05
# ns of hold at slow or fast gets a delay cell at its endpoint. The final
# phase times them again on the route's extraction.
estimate_parasitics -placement
read_corner_spef $::env(START_SPEF)

proc worst_hold {pin} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -to $pin -path_delay min -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc pad_endpoint {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  set delay [new_cell sg13g2_dlygate4sd3_1 "[$inst getName]_${pin}_hold"]
  set padded [new_net "[$inst getName]_${pin}_padded"]
  connect $delay A $net
  connect $delay X $padded
  connect $inst $pin $padded
  return $delay
}

set hold_lines {}
set endpoints [list $reverse D $reverse_copy D [find_inst $hrdata3] D]
foreach {inst pin} $endpoints {
  set inst [find_inst $inst]
  set name "[$inst getName]/$pin"
  set slack [worst_hold [get_pins $name]]
  if {$slack < 0.05} {
    set delay [pad_endpoint $inst $pin]
    lappend removed_fill {*}[place_at $delay {*}[location $inst]]
    lappend hold_lines [format "%-44s hold %+.3f ns, padded with %s" $name $slack [$delay getName]]
  } else {
    lappend hold_lines [format "%-44s hold %+.3f ns" $name $slack]
  }
}

# Paths from the copy register through the decoder swap end at the
# count and illegal-step registers, and a miss there is padded at the
# copy register's output ahead of its buffer.
set decoder_ends [get_pins [list {u_encoder/count\[*\]$_DFFE_PN0P_/D} {u_encoder/illegal_step$_DFF_PN0_/D}]]
set slack 1e9
foreach corner {slow fast} {
  foreach path [find_timing_paths -from [get_pins {u_encoder/reverse_copy$_DFF_PN0_/CLK}] -to $decoder_ends \
      -path_delay min -corner $corner -group_path_count 100 -endpoint_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
}
if {$slack < 0.05} {
  set buffer [find_inst u_encoder/reverse_copy_buffer_1]
  set delay [pad_endpoint $buffer A]
  lappend removed_fill {*}[place_at $delay {*}[location $buffer]]
  lappend hold_lines [format "%-44s hold %+.3f ns, padded with %s" "reverse_copy to the decoder" $slack [$delay getName]]
} else {
  lappend hold_lines [format "%-44s hold %+.3f ns" "reverse_copy to the decoder" $slack]
}
legalize

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/eco/antenna_fix.tcl
lassign [add_pin_diodes $::env(ANTENNA_NETS)] antenna_cells antenna_nets
foreach cell $antenna_cells { lappend eco_cells [find_inst $cell] }
legalize

write_db $stage/8_eco_5_hold_antenna.odb

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Fill goes back into the gaps that the new cells left. The filler step
# covers the whole core, so any filler that it puts outside the cleared
# windows is taken out again.
set windows {}
foreach inst $eco_cells {
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - [ord::microns_to_dbu 40.0]}] [expr {[$box yMin] - [ord::microns_to_dbu 20.0]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu 40.0]}] [expr {[$box yMax] + [ord::microns_to_dbu 20.0]}]]
}
filler_placement -prefix ECO1_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_added 0
set fill_outside 0
foreach inst [$block getInsts] {
  if {![string match ECO1_FILL_* [$inst getName]]} continue
  set box [$inst getBBox]
  set inside 0
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { set inside 1; break }
  }
  if {$inside} { incr fill_added } else { incr fill_outside; odb::dbInst_destroy $inst }
}
global_connect
check_placement -verbose

write_db $stage/8_eco_6_fill.odb

# ----------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------

set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} { lappend changed $name }
}
foreach name [dict keys $start_nets] {
  if {[$block findNet $name] eq "NULL"} { utl::error FLW 117 "net $name was removed" }
}
# Every changed net keeps within the Liberty's fanout limit
foreach name $changed {
  set loads 0
  foreach iterm [[find_net $name] getITerms] { if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr loads } }
  if {$loads > 8} { utl::error FLW 130 "$name drives $loads pins, over the fanout limit of 8" }
}

set handle [open $stage/8_eco_nets.txt w]
puts $handle [join [lsort $changed] "\n"]
close $handle

write_db $stage/8_eco_edit.odb
write_def $stage/8_eco_edit.def

utl::teeFileBegin $report
puts "==== ECO 1 edits ===="
puts "cells added: [llength $eco_cells] ([expr {[llength $eco_cells] - [llength $antenna_cells]}] logic, scan and buffer cells, [llength $antenna_cells] antenna diodes), fill cells added: $fill_added"
puts "fill and decap cells removed: [llength $removed_fill]"
puts "dead gates removed: [llength $swept] [join $swept { }]"
puts "nets to route: [llength $changed]"
puts "\nClock leaves"
puts [join $leaf_lines "\n"]
puts "\nScan"
puts [join $scan_lines "\n"]
puts "\nBuffers"
puts [join $buffer_lines "\n"]
puts "\nHold of the new paths (placement estimate)"
puts [join $hold_lines "\n"]
puts "\nAntenna repair"
puts "diodes: [join $antenna_cells { }]"
utl::teeFileEnd
}

# ----------------------------------------------------------------------
# Final phase
# ----------------------------------------------------------------------

# The session starts from the edited database, and the wires of the
# routed nets are copied into it from the scratch session's DEF. A
# database read from a DEF lost the released one's instance hierarchy,
# so STA could not find its cells in an extracted SPEF (STA-1648 and
# STA-1650 on every coupling node).
if {$phase eq "final"} {

proc def_wires {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {\nNETS \d+ ;\n(.*?)\nEND NETS} $text -> body]} {
    utl::error FLW 125 "$path has no NETS section"
  }
  set wires {}
  foreach block [regexp -all -inline {\n\s*- [^;]*;} "\n$body"] {
    set name [lindex [regexp -inline {^\s*- (\S+)} [string trim $block]] 1]
    set at [string first "+ ROUTED" $block]
    if {$at < 0} continue
    dict set wires $name [string range $block [expr {$at + 8}] end-1]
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

set routed_wires [def_wires $::env(ROUTED_DEF)]
set handle [open $stage/8_eco_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle
foreach name $changed {
  if {![dict exists $routed_wires $name]} { utl::error FLW 128 "$name has no wiring in $::env(ROUTED_DEF)" }
  encode_wire [find_net $name] [dict get $routed_wires $name]
}
utl::report "wires copied from the ECO route: [llength $changed] nets"

rename_clashing_nets
write_db $stage/8_eco.odb
write_def $stage/8_eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
  sg13g2_decap_4 sg13g2_decap_8} $stage/8_eco.v

# One extraction with the kit's pattern rules, and a copy for each corner
# whose C_UNIT carries the sign-off's capacitance factor, for the clock,
# port and flat-timing checks.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $stage/8_eco.spef
set handle [open $stage/8_eco.spef]
set text [read $handle]
close $handle
if {![regexp -line -indices {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line value unit]} {
  utl::error FLW 123 "$stage/8_eco.spef has no C_UNIT line"
}
foreach corner {slow typ fast} {
  set nominal [string range $text {*}$value]
  set handle [open $stage/8_eco_$corner.spef w]
  puts -nonewline $handle [string replace $text {*}$line "*C_UNIT [expr {$nominal * [dict get $cap_scale $corner]}] [string range $text {*}$unit]"]
  close $handle
}
read_corner_spef $stage/8_eco.spef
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

set new_ends [get_pins [list {u_ahb/reverse$_DFFE_PN0P_/D} {u_encoder/reverse_copy$_DFF_PN0_/D} \
  {u_ahb/hrdata\[3\]$_DFFE_PN0P_/D} {u_encoder/count\[*\]$_DFFE_PN0P_/D} {u_encoder/illegal_step$_DFF_PN0_/D}]]
set misses {}
utl::teeFileAppendBegin $report
puts "\n==== Routed ECO, extracted ===="
foreach corner {slow fast} {
  set setup [worst $new_ends max $corner]
  set hold [worst $new_ends min $corner]
  puts [format "new and changed registers at %-4s setup %+.3f ns, hold %+.3f ns" $corner $setup $hold]
  if {$setup < 0.0 || $hold < 0.0} { lappend misses "new paths at $corner" }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -through [get_pins {u_ahb/eco1_ao_hrdata3/A2}] -path_delay max -corner slow -fields {slew cap} -digits 3
report_checks -to [get_pins {u_encoder/reverse_copy$_DFF_PN0_/D}] -path_delay min -corner fast -digits 3
report_checks -to [get_pins {u_encoder/width_copy\[0\]$_DFF_PN0_/D}] -path_delay min -corner fast -digits 3
utl::teeFileEnd
if {[llength $misses]} {
  utl::error FLW 124 "the ECO misses timing on [join $misses {, }]"
}
}
