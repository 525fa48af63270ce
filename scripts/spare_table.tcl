# ----------------------------------------------------------------------
# spare_table.tcl: table of the spare clusters for the integration notes
# ----------------------------------------------------------------------

# openroad -exit scripts/spare_table.tcl with IN_DB (a spare stage's
# database), SITES (its 8_spare_sites.txt) and OUT (an RST table). Each
# cluster's planned site, the box that holds its spare and tie cells
# (cell outlines) and its tie cells. Stops on a cluster without a site or
# a site without cells.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_(.*)$} [$inst getName] -> cluster rest]} continue
  set box [$inst getBBox]
  set entry [expr {[dict exists $clusters $cluster] ? [dict get $clusters $cluster] : [list 1e12 1e12 -1e12 -1e12 0]}]
  lassign $entry x0 y0 x1 y1 ties
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  if {[string match tielo_* $rest]} { incr ties }
  dict set clusters $cluster [list $x0 $y0 $x1 $y1 $ties]
}
set handle [open $::env(SITES)]
set sites [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $sites] != [dict size $clusters]} {
  utl::error FLW 160 "[llength $sites] sites in $::env(SITES) but [dict size $clusters] clusters in the database"
}
proc um {value} {
  set text [format %.1f $value]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}
set rows {}
set index 0
foreach site $sites {
  incr index
  set name [format c%02d $index]
  if {![dict exists $clusters $name]} { utl::error FLW 161 "site $index has no cluster $name in the database" }
  lassign $site sx sy
  lassign [dict get $clusters $name] x0 y0 x1 y1 ties
  lappend rows [list $name "([um $sx], [um $sy])" \
    "[um [ord::dbu_to_microns $x0]] to [um [ord::dbu_to_microns $x1]]" \
    "[um [ord::dbu_to_microns $y0]] to [um [ord::dbu_to_microns $y1]]" $ties]
}
set header {Cluster {Site (um)} {Cells, x (um)} {Cells, y (um)} {Tie cells}}
set widths {7 18 18 18 9}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set handle [open $::env(OUT) w]
puts $handle $rule
puts $handle [join [lmap width $widths cell $header {format "%-${width}s" $cell}] "  "]
puts $handle $rule
foreach row $rows { puts $handle [string trimright [join [lmap width $widths cell $row {format "%-${width}s" $cell}] "  "]] }
puts $handle $rule
close $handle
utl::report "spare table: [llength $rows] clusters written to $::env(OUT)"
