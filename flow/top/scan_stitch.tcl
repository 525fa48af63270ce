# ----------------------------------------------------------------------
# scan_stitch.tcl: top scan chains 8 to 11 by location
# ----------------------------------------------------------------------

# The top's flops form chains 8 to 10 (clk) and 11 (fl_clk), so no chain
# crosses a clock domain and none needs a lockup latch.
set chain_ports {clk {8 9 10} fl_clk {11}}
set chain_band  100.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port of a flop
proc clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [list [[lindex $ports 0] getName] $inverted] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
    set input [expr {[string match sg13g2_*gcp_* $master] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 140 "no port $name for the scan chains"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 141 "[$inst getName] has no clock from a port"
  }
  lassign $root port inverted
  if {$inverted} {
    utl::error FLW 142 "[$inst getName] captures on the falling edge of $port"
  }
  if {![dict exists $chain_ports $port]} {
    utl::error FLW 143 "[$inst getName] is clocked by $port, which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------

# Domains are walked in alternating 100 um bands and cut into equal
# chains. A chain never ends on a synchronizer's first stage.
set scan_chains {}
dict for {port chain_numbers} $chain_ports {
  if {![dict exists $domains $port]} continue
  set flops [dict get $domains $port]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / $chain_band))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set order [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]

  set count [llength $chain_numbers]
  set total [llength $order]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last  [expr {($k + 1) * $total / $count - 1}]
    set chain [lrange $order $first $last]
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
      if {![string match *stage1* [[lindex $chain $i] getName]]} break
    }
    if {$i < 0} {
      utl::error FLW 144 "chain [lindex $chain_numbers $k] holds only synchronizer first stages"
    }
    set moved [lindex $chain $i]
    lset chain $i [lindex $chain end]
    lset chain end $moved
    lappend scan_chains [lindex $chain_numbers $k] $port $chain
  }
}

set scan_enable [port_net scan_en]
foreach {number port chain} $scan_chains {
  set previous [port_net "scan_in\[$number\]"]
  foreach inst $chain {
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne "NULL"} { $sce disconnect }
    $sce connect $scan_enable
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $previous
    set previous [output_net $inst]
  }

  # Tied-off scan output removed
  set out [$block findBTerm "scan_out\[$number\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  $out connect $previous
}

# Unchained scan inputs
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
    utl::error FLW 145 "[$inst getName] is left off the scan chains"
  }
}
