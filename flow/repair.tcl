# ----------------------------------------------------------------------
# repair.tcl: clean-up after timing repair
# ----------------------------------------------------------------------

# repair_timing can string dozens of one-drive buffers (rebuffer*) in
# series on one path and then fail on it: 28 of them, about 3.3 ns, led
# to the worst placed path of run top-route-2's trial. Every rebuffer
# that drives or is driven by another rebuffer alone is removed, and the
# caller repairs again. Returns the number removed.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set chained 0
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]
        && [llength [$input getITerms]] == 2} {
      set chained 1
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match *rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      set chained 1
    }
    if {$chained} { lappend names [$inst getName] }
  }
  # remove_buffers with no argument would strip every buffer, the clock
  # tree too, so it runs only on a list that is not empty.
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  utl::report "rebuffer chains: [llength $names] buffers removed"
  return [llength $names]
}

# Wire length above which the top's repair_design buffers a net whatever
# its slew, in um. Run top-route-2's trial buffered wires over 400 um
# (4,113 buffers) and took placed setup from -1.863 to -1.269 ns, but
# the global route then overflowed by 3,444 gcells against none. With
# the AHB read forwarded locally, the trial without it read -0.746 ns
# after the tree, so it is off by default; TOP_MAX_WIRE_UM sets a length
# for a trial.
proc max_wire_args {} {
  set length [expr {[info exists ::env(TOP_MAX_WIRE_UM)] ? $::env(TOP_MAX_WIRE_UM) : 0}]
  if {$length > 0} { return [list -max_wire_length $length] }
  return {}
}

# A net that shares its name with an instance is renamed, since Yosys
# cannot read such a netlist ("Failed to detect width for identifier",
# run top-route-2: the top's tie nets were named after their cells).
# Returns the number renamed.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    $net rename "${name}_net"
    incr count
  }
  utl::report "nets renamed apart from an instance of the same name: $count"
  return $count
}

# Cells that a repair left as they were are locked while the new and
# resized ones are legalized, and placed again after. In the routed top
# the final stage's legalization otherwise moved 1,063 cells by up to
# 154 um (run top-route-3): 1,297 nets lost their wires, and the
# incremental route among the kept wires overflowed by 206 gcells.
# Takes the masters by instance name from before the repair, returns
# the locked instances.
proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc lock_unchanged {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  utl::report "cells locked for legalization: [llength $locked]"
  return $locked
}

proc unlock {locked} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Every register or clock gate farther than reach_um from the driver of
# its clock net gets a buffer of its own beside it. The tree builder
# hangs some sinks straight on a branch net whose buffer stands far off:
# in the top, u_encoder/count[26] sat 670 um from its driver, across the
# ring, and its clock pin reached 319 ps at typical against 150 (release
# top build's sign-off). Both levels' tree stages call it. Returns the
# number buffered.
proc buffer_far_sinks {reach_um master_name prefix} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set row_height [ord::microns_to_dbu 3.78]
  set far_sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_sdf* $master] && ![string match sg13g2_*lgcp* $master]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { lappend far_sinks $iterm }
    }
  }
  set buffer_master [[ord::get_db] findMaster $master_name]
  set index 0
  foreach iterm $far_sinks {
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}_buffer_$index]
    $buffer setLocation $x [expr {$y + $row_height}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${prefix}_net_$index]
    $leaf setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf
    [$buffer findITerm X] connect $leaf
    [$buffer findITerm A] connect $net
    incr index
  }
  utl::report "clock sinks over $reach_um um from their driver, buffered: $index"
  return $index
}

# Hold ECO on the routed database, for both levels' final stages. The
# repairs before the route time the nets that they change by estimate,
# and the route then moves them: the top's repair reported every
# endpoint above 0.05 ns and left ring slot 3's A_DIN[0] at -0.021 ns
# once routed (run top-route-6's trials), and the partition's needed a
# hold margin of 0.15 ns for the same reason (bank B's A_DIN[33] at
# -0.015 ns after a repair to 0.1 ns, commit 2c7d4a3). The routed
# database is extracted with the kit's pattern rules (the caller defines
# the process corner). The electrical repair runs again where a slew or
# load limit is broken, each endpoint whose hold slack lies under
# slack_max gets a delay cell beside its pin if it has over 1 ns of
# setup to spare, and the changes are legalized and routed
# incrementally. before_placement is run ahead of the legalization.
# Returns the slew and load misses, the hold misses and the delay cells
# added.
proc hold_eco {spef markers slack_max repair_args before_placement} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
  read_corner_spef $spef

  set hold_pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $slack_max] {
    dict set hold_pins [get_full_name [$end pin]] [$end pin]
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set eco_cells 0
  if {[dict size $hold_pins] || $electrical} {
    set before [net_signatures]
    set masters_before [instance_masters]
    global_route -start_incremental
    if {$electrical} {
      repair_design -slew_margin 20 -cap_margin 20 {*}$repair_args
    }
    dict for {name pin} $hold_pins {
      set setup [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
      if {$setup ne "" && [sta::time_sta_ui [$setup slack]] < 1.0} {
        utl::warn FLW 66 "hold miss at $name left alone: under 1 ns of setup slack"
        continue
      }
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name hold_eco_$eco_cells -net_name hold_eco_net_$eco_cells
      incr eco_cells
    }
    set locked [lock_unchanged $masters_before]
    {*}$before_placement
    detailed_placement
    unlock $locked
    destroy_changed_wires $before
    global_route -end_incremental -allow_congestion
    route_detailed $markers
  }
  return [list $electrical [dict size $hold_pins] $eco_cells]
}
