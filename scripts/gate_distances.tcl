# ----------------------------------------------------------------------
# gate_distances.tcl: top clock gates against their sinks' centroids
# ----------------------------------------------------------------------

# Inputs: DATABASES (label and vsa_top database pairs), REPORT (optional)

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

# Gate distances in um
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
