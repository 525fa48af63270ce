# ----------------------------------------------------------------------
# write_netlist.tcl: netlist of a database and its scan chains
# ----------------------------------------------------------------------

# Flow setup only for an estimate
if {[info exists ::env(OUT_SPEF)]} {
  source $::env(FLOW_DIR)/common.tcl
  estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
} else {
  read_db $::env(IN_DB)
}
set block [ord::get_db_block]

# Rename instances that share a net's name, in this session only,
# because Verilator refuses them (the placer's tie cells). Timing keeps
# the names, which the SPEF uses.
if {[info exists ::env(RENAME_CLASHES)] && $::env(RENAME_CLASHES) eq "1"} {
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename "[$inst getName]_cell"
    }
  }
}

# Netlist
write_verilog $::env(OUT_NETLIST)
if {![info exists ::env(OUT_CHAINS)]} { exit }
set chain_count $::env(CHAINS)

# ----------------------------------------------------------------------
# Partition chains seen from the top
# ----------------------------------------------------------------------

# A partition counts as the chain traced in its own database.
set partition_chains {}
if {[info exists ::env(PART_CHAINS)] && $::env(PART_CHAINS) ne ""} {
  set handle [open $::env(PART_CHAINS)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) length (\d+) inverted (\d) lockup (\d)} $line -> chain length inverted lockup]} {
      dict set partition_chains $chain [list $length $inverted $lockup]
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 200 "unreadable line in $::env(PART_CHAINS): $line"
    }
  }
  close $handle
}

# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------

# Driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Walk back from scan_out
proc trace_chain {block chain partition_chains} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$out eq "NULL"} { utl::error FLW 201 "no port scan_out\[$chain\]" }
  set net [$out getNet]
  set length 0
  set inverted 0
  set lockup ""
  set last ""
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} { utl::error FLW 202 "chain $chain is open after $length flops" }
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach port [$net getBTerms] {
        if {[$port getName] eq "scan_in\[$chain\]"} {
          return [list $length $inverted [expr {$lockup eq "1"}] $last]
        }
      }
      utl::error FLW 203 "chain $chain: net [$net getName] has no driver and no scan_in\[$chain\]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr length
      if {$lockup eq ""} { set lockup 0 }
      if {$last eq ""} { set last [$inst getName] }
      set next SCD
    } elseif {[string match sg13g2_dllr* $master]} {
      if {$lockup eq ""} { set lockup 1 }
      set next D
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set next A
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set next A
    } elseif {[regexp {^scan_out\[(\d+)\]$} $pin -> inner] && [dict exists $partition_chains $inner]} {
      lassign [dict get $partition_chains $inner] inner_length inner_inverted inner_lockup
      incr length $inner_length
      set inverted [expr {$inverted ^ $inner_inverted}]
      if {$lockup eq ""} { set lockup $inner_lockup }
      if {$last eq ""} { set last "[$inst getName]/scan_out\[$inner\]" }
      set next "scan_in\[$inner\]"
    } else {
      utl::error FLW 204 "chain $chain: [$inst getName] ($master, pin $pin) is not a scan element"
    }
    set input [$inst findITerm $next]
    if {$input eq "NULL"} { utl::error FLW 205 "chain $chain: [$inst getName] has no pin $next" }
    set net [$input getNet]
  }
  utl::error FLW 206 "chain $chain does not reach scan_in\[$chain\]"
}

# Chains file
set handle [open $::env(OUT_CHAINS) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $block $chain $partition_chains] length inverted lockup last
  puts $handle "chain $chain length $length inverted $inverted lockup $lockup last $last"
}
close $handle
