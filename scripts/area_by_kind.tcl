# ----------------------------------------------------------------------
# area_by_kind.tcl: standard-cell count and area by origin
# ----------------------------------------------------------------------

# Reads one database (IN_DB) and sorts every cell but fill and decap by
# the step that made it, from the name that step gives its cells.
read_db $::env(IN_DB)
set block [ord::get_db_block]

set kinds {
  clock_tree   {^(clkbuf|clkload|delaybuf|clk_far_buffer|sram_clock_tap|clk_)}
  hold         {^(hold|removal_pad)[0-9_]}
  port_buffer  {^(input|output|port_buffer_)[0-9]}
  placement    {^place[0-9]}
  electrical   {^(fanout|wire|max_cap|load_slew|split)[0-9]}
  setup        {^(rebuffer|gate_clone|sizeup)[0-9]}
  antenna      {^(ANTENNA|antenna_|final_antenna)}
  tie          {^tie_}
}

set counts {}
set areas {}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  # A name with an escaped slash (the tree's buffers of a gated clock,
  # clkbuf_0_u_geom\/g_node...) is one flat name.
  set leaf [lindex [split [string map {\\/ _} [$inst getName]] /] end]
  set kind synthesis
  foreach {label pattern} $kinds {
    if {[regexp $pattern $leaf]} { set kind $label; break }
  }
  if {$kind eq "synthesis" && [string match sg13g2_tie* $name]} { set kind tie }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts $kind
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
  set total [expr {$total + $area}]
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "%-12s %7s %11s %7s" kind cells "area um2" "% core"]
foreach kind [concat synthesis [dict keys $kinds]] {
  if {![dict exists $counts $kind]} continue
  puts [format "%-12s %7d %11.1f %7.2f" $kind [dict get $counts $kind] [dict get $areas $kind] \
    [expr {100.0 * [dict get $areas $kind] / $core_area}]]
}
puts [format "%-12s %7d %11.1f %7.2f" total [tcl::mathop::+ {*}[dict values $counts]] $total \
  [expr {100.0 * $total / $core_area}]]
