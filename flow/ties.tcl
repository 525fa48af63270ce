# ----------------------------------------------------------------------
# ties.tcl: tie cells shared by neighbouring loads
# ----------------------------------------------------------------------

# Every flop without a reset ties RESET_B high, and the SRAMs tie their
# BIST, mask and second-port pins. Each tie cell is taken off, and its
# loads are grouped eight at a time along 20 um bands, so that
# neighbouring loads share one new cell at their centre. Unplaced loads
# keep their netlist order. A tie on a port
# is left alone. Constant nets carry no transitions, so sharing costs no
# timing.
proc share_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tie_fanout 8
  foreach {tie_master tie_port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set loads {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $tie_master} continue
      set net [[$inst findITerm $tie_port] getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]]} continue
      # Loads are taken off one by one, so that the timer drops each pin
      # before the net goes: destroying the net with its loads on it left
      # the resizer a stale pin once placement had built the timing graph.
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] eq $inst} continue
          lappend loads $iterm
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }

    set keyed {}
    foreach iterm $loads {
      set box [$iterm getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
      set band [expr {int(floor($y / (20.0 * $dbu)))}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $iterm $x $y]
    }
    set keyed [lsort -index 0 -integer [lsort -index 1 -real $keyed]]

    set master [[ord::get_db] findMaster $tie_master]
    set count 0
    for {set first 0} {$first < [llength $keyed]} {incr first $tie_fanout} {
      set group [lrange $keyed $first [expr {$first + $tie_fanout - 1}]]
      set inst [odb::dbInst_create $block $master "tie_${tie_port}_$count"]
      # The net is named apart from its cell: a Verilog net that shares an
      # instance's name stopped the sign-off's Yosys reads of the final
      # netlist (run top-route-2).
      set net [odb::dbNet_create $block "tie_net_${tie_port}_$count"]
      [$inst findITerm $tie_port] connect $net
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        [lindex $item 2] connect $net
        set sum_x [expr {$sum_x + [lindex $item 3]}]
        set sum_y [expr {$sum_y + [lindex $item 4]}]
      }
      # A group with an unplaced load leaves its tie to the placer.
      set placed 1
      foreach item $group {
        if {![[[lindex $item 2] getInst] isPlaced]} { set placed 0 }
      }
      if {$placed} {
        $inst setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
        $inst setPlacementStatus PLACED
      }
      incr count
    }
    utl::report "$tie_master: $count cells for [llength $loads] loads"
  }
  # The timer keeps a vertex of each destroyed tie output once placement
  # has built its graph (a crash in repair_design), so the graph is
  # built again.
  sta::network_changed_non_sdc
}
