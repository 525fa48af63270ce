# ----------------------------------------------------------------------
# gate_distances.tcl: top clock gates against their sinks' centroids
# ----------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/gate_distances.tcl with
# DATABASES set to pairs of a column label and a vsa_top database, and
# REPORT optionally set to a file that also receives the table.

source [file join [file dirname [file normalize [info script]]] .. flow top clock_gates.tcl]

set columns {}
set rows    {}
set reaches {}
foreach {label path} $::env(DATABASES) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set gates [clock_gates $block]
  if {![llength $gates]} {
    puts "gate distances: FAIL, no clock gate in $path"
    exit 1
  }
  lappend columns $label
  lappend reaches $label [expr {double([clock_gate_reach $block]) / $dbu}]
  foreach gate $gates {
    set extent [sink_extent [clock_gate_sinks $gate]]
    dict set rows [$gate getName] $label [list [dict get $extent count] [sink_distance $gate $extent]]
  }
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

# Distances in um from each gate's centre to the centroid of its sinks,
# which are counted in the first database that holds the gate.
set width [tcl::mathfunc::max 10 {*}[lmap label $columns {string length $label}]]
set lines [list [format "%-44s %6s %s" "clock gate" sinks [join [lmap label $columns {format %${width}s $label}] " "]]]
foreach name [lsort -dictionary [dict keys $rows]] {
  set sinks ""
  set cells {}
  foreach label $columns {
    if {![dict exists $rows $name $label]} {
      lappend cells [format %${width}s absent]
      continue
    }
    lassign [dict get $rows $name $label] count distance
    if {$sinks eq ""} { set sinks $count }
    set cell [format %.1f $distance]
    if {$count != $sinks} { set cell "$cell ($count)" }
    lappend cells [format %${width}s $cell]
  }
  lappend lines [format "%-44s %6s %s" $name $sinks [join $cells " "]]
}
foreach {label reach} $reaches {
  lappend lines [format "reach in %s: %.2f um (deepest station fence)" $label $reach]
}

puts [join $lines "\n"]
if {[info exists ::env(REPORT)]} {
  set handle [open $::env(REPORT) w]
  puts $handle [join $lines "\n"]
  close $handle
}
