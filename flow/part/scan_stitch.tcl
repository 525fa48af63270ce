# ----------------------------------------------------------------------
# scan_stitch.tcl: two scan chains stitched by location
# ----------------------------------------------------------------------

# Runs after global placement. The partition has one clock, so neither
# chain crosses a domain and no lockup latch is needed. The west half of
# the flops forms chain 0 and the east half chain 1, each next to its
# own scan_in and scan_out pins. A chain climbs the outer column of its
# half and comes back down the inner one, row band by row band.
set block [ord::get_db_block]

if {[llength [all_clocks]] != 1} {
  utl::error FLW 30 "scan stitching expects one clock, found [llength [all_clocks]]"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {([llength $flops] + 1) / 2}]
set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

set band [ord::microns_to_dbu 11.34]

# Orders one column in serpentine bands, upward or downward.
proc serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set across [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $across $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc net_of {iterm block} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]

for {set chain 0} {$chain < 2} {incr chain} {
  set members [lindex $halves $chain]
  set middle [expr {[llength $members] / 2}]
  set sorted [lsort -integer -index 1 $members]
  if {$chain == 0} {
    set outer [lrange $sorted 0 [expr {$middle - 1}]]
    set inner [lrange $sorted $middle end]
  } else {
    set outer [lrange $sorted $middle end]
    set inner [lrange $sorted 0 [expr {$middle - 1}]]
  }
  set order [concat [serpentine $outer $band 1] [serpentine $inner $band 0]]

  # A synchronizer's first stage never ends a chain.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *stage1* [[lindex $order $last] getName]]} {
    incr last -1
  }
  set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $source
  }
  foreach inst $order {
    set data [$inst findITerm SCD]
    set enable [$inst findITerm SCE]
    $data disconnect
    $enable disconnect
    $data connect $source
    $enable connect $scan_enable
    set source [net_of [$inst findITerm Q] $block]
  }

  # The RTL ties scan_out low until this point.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $source
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  utl::report "scan chain $chain: [llength $order] flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
}
