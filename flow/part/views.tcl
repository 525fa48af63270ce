# ----------------------------------------------------------------------
# views.tcl: abstract LEF or one timing view of the partition
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# Every layer that the partition uses is obstructed whole, so the top
# routes no signal across it.
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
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

  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name vsa_part_$corner -cell_name vsa_part $::env(LIB)
}
