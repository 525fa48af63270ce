# ----------------------------------------------------------------------
# port_slack.tcl: slack at every partition port in all four placements
# ----------------------------------------------------------------------

# Sourced by flat_timing.tcl after the constraints
set skew_limit $::env(PORT_SKEW_MAX)
set rows {}
set negative 0
set skewed 0
set pins_with_paths 0
set compared 0

source [file join [file dirname [info script]] register_pin.tcl]

# Worst slack through a pin, and the launch less the capture clock
# arrival at the path's two registers, in ns on the side of the check
# ("-" at a port). Runs before flat-timing-2 reported the capture clock's
# network delay less the launch clock's source latency instead.
proc worst_through {pin side} {
  set worst ""
  set ends {}
  foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} continue
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set ends [list [[[$end path] start_path] pin] [$end pin]]
    }
  }
  if {$worst eq ""} { return "" }
  # Read the arrivals only once the path ends are released, because
  # reading them while the list of ends lives crashed the timer.
  lassign $ends start finish
  set launch [register_clock_pin $start]
  set capture [register_clock_pin $finish]
  set apart -
  if {$launch ne "" && $capture ne ""} {
    set apart [expr {[get_property $launch arrival_${side}_rise] - [get_property $capture arrival_${side}_rise]}]
  }
  return [list $worst $apart]
}

# Every pin of every placement
foreach name $partitions {
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    set row [list $name $port $direction]
    foreach side {max min} {
      set worst [worst_through $pin $side]
      if {$worst eq ""} {
        lappend row - -
        continue
      }
      lassign $worst slack apart
      lappend row $slack $apart
      if {$slack < 0} { incr negative }
      if {$::clock_tree_built && $apart ne "-" && abs($apart) > $skew_limit} { incr skewed }
      if {$apart ne "-"} { incr compared }
    }
    if {[lindex $row 3] ne "-" || [lindex $row 5] ne "-"} { incr pins_with_paths }
    lappend rows $row
  }
}

# ----------------------------------------------------------------------
# Per-pin table
# ----------------------------------------------------------------------

set handle [open $out/port_slack.tsv w]
puts $handle "instance\tport\tdirection\tsetup_ns\tsetup_clock_apart_ns\thold_ns\thold_clock_apart_ns"
foreach row $rows {
  puts $handle [join [lmap value $row {expr {[string is double -strict $value] ? [format %.3f $value] : $value}}] "\t"]
}
close $handle

# ----------------------------------------------------------------------
# Table by port group
# ----------------------------------------------------------------------

# Worst bit of each bus
set groups {}
foreach row $rows {
  lassign $row name port direction setup setup_apart hold hold_apart
  set group [regsub {\[\d+\]$} $port {}]
  foreach {key value} [list setup $setup hold $hold] {
    if {$value eq "-"} continue
    set id [list $group $name $key]
    if {![dict exists $groups $id] || $value < [dict get $groups $id]} { dict set groups $id $value }
  }
  dict set groups [list $group direction] $direction
}
set names [lsort -unique [lmap id [dict keys $groups] {lindex $id 0}]]
set header [list Port Dir]
foreach name $partitions { lappend header "$name setup" "$name hold" }
set table [list $header]
foreach group $names {
  set line [list $group [dict get $groups [list $group direction]]]
  foreach name $partitions {
    foreach key {setup hold} {
      set id [list $group $name $key]
      if {[dict exists $groups $id]} {
        lappend line [format %.3f [dict get $groups $id]]
      } else {
        lappend line -
      }
    }
  }
  lappend table $line
}
set widths {}
foreach column [lindex $table 0] { lappend widths 0 }
foreach line $table {
  set widths [lmap width $widths cell $line {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set handle [open $out/port_slack.rst w]
puts $handle "Worst port slack (ns) in mode $mode at the $corner corner, by port group and placement[expr {$estimate ? ", from estimated parasitics (not a sign-off figure)" : ""}]."
puts $handle ""
puts $handle $rule
set index 0
foreach line $table {
  puts $handle [join [lmap width $widths cell $line {format "%-${width}s" $cell}] "  "]
  if {$index == 0} { puts $handle $rule }
  incr index
}
puts $handle $rule
close $handle

result port_slack [expr {$negative == 0 && $pins_with_paths > 0}] \
  "[llength $rows] partition pins, $pins_with_paths with paths, $negative negative slacks, see $out/port_slack.rst"
if {$::clock_tree_built} {
  result port_clocks [expr {$skewed == 0 && $compared > 0}] "$skewed of $compared register-to-register port paths with registers more than $skew_limit ns apart"
} else {
  result port_clocks note "ideal clocks, register arrivals not compared"
}
