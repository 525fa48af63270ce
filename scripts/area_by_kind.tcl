# ----------------------------------------------------------------------
# area_by_kind.tcl: standard-cell count and area by origin
# ----------------------------------------------------------------------

read_db $::env(IN_DB)
set block [ord::get_db_block]

set kinds {
  clock_tree   {^(clkbuf|clkload|delaybuf|clk_far_buffer|sram_clock_tap|clk_)}
  port_buffer  {^(input|output|port_buffer_)[0-9]}
  placement    {^place[0-9]}
  electrical   {^(fanout|wire|max_cap|max_length|load_slew|split)([0-9]|$)}
  setup        {^(rebuffer|gate_clone|sizeup)[0-9]}
  hold         {^(hold[0-9]|removal_pad_)}
  hold_eco     {^hold_eco_}
  antenna      {^(ANTENNA|antenna_|final_antenna|partition_diode_)}
  tie          {^tie_}
}

# Earlier stage databases (STAGE_DBS) are read to attribute hold cells,
# because repair_timing names its delay cells alike in every stage.
set stages {}
set first_stage {}
if {[info exists ::env(STAGE_DBS)]} {
  foreach pair $::env(STAGE_DBS) {
    if {![regexp {^(\w+)=(.+)$} $pair -> stage path] || ![file exists $path]} {
      error "STAGE_DBS entry '$pair' is not stage=database of an existing file"
    }
    lappend stages $stage
    set stage_db [odb::dbDatabase_create]
    odb::read_db $stage_db $path
    foreach inst [[[$stage_db getChip] getBlock] getInsts] {
      if {![dict exists $first_stage [$inst getName]]} { dict set first_stage [$inst getName] $stage }
    }
    odb::dbDatabase_destroy $stage_db
  }
}

set counts {}
set areas {}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  # Escaped slash is one flat name
  set leaf [lindex [split [string map {\\/ _} [$inst getName]] /] end]
  set kind synthesis
  foreach {label pattern} $kinds {
    if {[regexp $pattern $leaf]} { set kind $label; break }
  }
  if {$kind eq "synthesis" && [string match sg13g2_tie* $name]} { set kind tie }
  if {$kind eq "hold" && [dict exists $first_stage [$inst getName]]} {
    set kind hold_[dict get $first_stage [$inst getName]]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts $kind
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
  set total [expr {$total + $area}]
}

set order synthesis
foreach kind [dict keys $kinds] {
  if {$kind eq "hold"} { lappend order {*}[lmap stage $stages {string cat hold_ $stage}] }
  lappend order $kind
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "%-18s %7s %11s %7s" kind cells "area um2" "% core"]
foreach kind $order {
  if {![dict exists $counts $kind]} continue
  puts [format "%-18s %7d %11.1f %7.2f" $kind [dict get $counts $kind] [dict get $areas $kind] \
    [expr {100.0 * [dict get $areas $kind] / $core_area}]]
}
puts [format "%-18s %7d %11.1f %7.2f" total [tcl::mathop::+ {*}[dict values $counts]] $total \
  [expr {100.0 * $total / $core_area}]]
