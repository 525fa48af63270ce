# ----------------------------------------------------------------------
# held_route.tcl: route of new nets with every other net held
# ----------------------------------------------------------------------

# The session starts from a DEF in which every net but the ones to route
# is special wiring (scripts/eco_route_def.py), and the final phase of
# the stage copies the routed nets' wires from this session's DEF. ECO 1
# keeps its own copy of this script (route.tcl). COVER_NET names a held
# net that exists in this session only, over pins that the route must
# leave clear.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_lef $::env(PART_LEF)
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set stage $::env(STAGE_DIR)

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# With ROUTE_NETS, any other net still without wires waits for a later
# round and is held too.
if {[info exists ::env(ROUTE_NETS)]} {
  set handle [open $::env(ROUTE_NETS)]
  set listed {}
  foreach name [split [string trim [read $handle]] "\n"] { dict set listed $name 1 }
  close $handle
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $listed [$net getName]]} { $net setSpecial }
  }
}

set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend routed [$net getName] }
}
utl::report "nets to route: [llength $routed]"

# The new nets are short or buffered every 300 um, so they stay on Metal2
# to Metal5, clear of the trunk and the partitions' straps on TopMetal1.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -verbose
set markers $::env(MARKERS)
detailed_route -output_drc $markers -droute_end_iter 24 -verbose 1

# A marker between two held nets comes from their special wiring and
# stays, because the router cannot move either. The routed database keeps
# their original wires, and the sign-off's DRC judges the result. A
# spacing marker between a routed net and the cover net is spacing to a
# shape that the routed database does not have, since the cover lies over
# a Metal1 pin with nothing on Metal2. Any other marker that touches a
# routed net stops the stage.
set cover [expr {[info exists ::env(COVER_NET)] ? $::env(COVER_NET) : ""}]
set held_only 0
set cover_only 0
set routed_markers 0
if {[file exists $markers]} {
  set handle [open $markers]
  set kind ""
  foreach line [split [read $handle] "\n"] {
    regexp {^\s*violation type:\s*(.*)$} $line -> kind
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    set touches 0
    set covered 0
    foreach source [regexp -all -inline {net:(\S+)} $sources] {
      if {[string match net:* $source]} continue
      if {$source eq $cover} { set covered 1; continue }
      set net [$block findNet $source]
      if {$net ne "NULL" && ![$net isSpecial]} { set touches 1 }
    }
    if {$touches && $covered && ![string match -nocase *short* $kind]} {
      incr cover_only
    } elseif {$touches} {
      incr routed_markers
    } else {
      incr held_only
    }
  }
  close $handle
}
utl::report "route markers: $routed_markers on routed nets, $held_only between held nets only, $cover_only against the cover net"
if {$routed_markers} {
  utl::error FLW 120 "the route leaves $routed_markers violations on its nets, see $markers"
}

# Diodes are placed by the edit phase, so an antenna fault here stops the
# stage rather than adding cells that the patched DEF would not carry.
set antenna_report $::env(ANTENNA_REPORT)
set faults [check_antennas -report_file $antenna_report]
if {$faults} {
  utl::error FLW 121 "$faults antenna faults on the ECO's nets, see $antenna_report"
}

write_def $::env(OUT_DEF)
