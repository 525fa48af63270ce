# ----------------------------------------------------------------------
# views.tcl: abstract LEF or one timing view of the partition
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# Every layer that the partition uses is obstructed whole, so the top
# routes no signal across it.
# The writer bloats the obstructions 0.22 um past the outline, and the
# top's detailed router then found no access point for the first
# connected pin of each placement (DRT-0073 on bc_addr[0], run
# top-route-2's trial; a copy of the view with the obstructions ending
# at the outline gave every pin access). Each obstruction is therefore
# clipped to the outline.
proc clip_obstructions {lef} {
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    utl::error FLW 80 "$lef has no SIZE"
  }
  set out {}
  set in_obs 0
  set clipped 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set box [list [expr {max($x1, 0.0)}] [expr {max($y1, 0.0)}] \
        [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
      if {$box ne [list $x1 $y1 $x2 $y2]} { incr clipped }
      set line "${indent}RECT  [join [lmap value $box {format %.3f $value}] { }] ;"
    }
    lappend out $line
  }
  if {!$clipped} {
    utl::warn FLW 81 "no obstruction of $lef reached past the outline"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  utl::report "obstructions clipped to the outline: $clipped"
}

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  clip_obstructions $::env(LEF)
}

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

# The constraints are read without set_driving_cell, because
# write_timing_model adds the clock driver's delay to every arc and the
# top would then read hold from the view too optimistically.
if {[info exists ::env(LIB)]} {
  set corner [lindex $corner_names 0]
  set undriven $::env(STAGE_DIR)/views/vsa_part.views.sdc
  set source [open $::env(SDC)]
  set target [open $undriven w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} { puts $target $line }
  }
  close $source
  close $target
  # A database with a clock tree is timed with propagated clocks, and a
  # routed one with its extracted parasitics.
  set ::clock_tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
  read_constraints $undriven

  # The sign-off's SPEF of the corner is read as it stands, since its
  # extraction already carries the corner. The flow's own SPEF takes the
  # corner's capacitance factor.
  if {[info exists ::env(SIGNOFF_SPEF)]} {
    read_spef $::env(SIGNOFF_SPEF)
  } elseif {[info exists ::env(SPEF)]} {
    read_corner_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name vsa_part_$corner -cell_name vsa_part $::env(LIB)

  # The top taps each placement's clk pin against the registers' mean
  # arrival, which the view's max_clock_tree_path (the latest register)
  # does not give. A database without a tree has no such figure, and
  # the top's tree stage then stops on the missing file.
  if {!$::clock_tree_built} { exit }
  lassign [::clock_arrival::measure clk] name register_pins means
  set arrivals {}
  dict for {pin corners} $register_pins { lappend arrivals [dict get $corners $corner] }
  set handle [open [file rootname $::env(LIB)].clock w]
  puts $handle [format "corner %s registers %d mean %.4f min %.4f max %.4f" $corner [llength $arrivals] \
    [sta::time_sta_ui [dict get $means $corner]] \
    [sta::time_sta_ui [tcl::mathfunc::min {*}$arrivals]] [sta::time_sta_ui [tcl::mathfunc::max {*}$arrivals]]]
  close $handle
}
