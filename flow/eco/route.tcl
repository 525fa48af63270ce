# ----------------------------------------------------------------------
# route.tcl: ECO route with every other net held
# ----------------------------------------------------------------------

# The session starts from a DEF in which every net but the changed ones
# is special wiring (scripts/eco_route_def.py), because the incremental
# router also moves neighbours and the clock trunk. The edited
# checkpoint is not used, since the router crashed on one, and the final
# phase copies the routed nets' wires from this session's DEF.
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

set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend routed [$net getName] }
}
utl::report "nets to route: [llength $routed]"

# The new nets are short or buffered every 300 um, so they stay on Metal2
# to Metal5, clear of the trunk and the partitions' straps on TopMetal1.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -verbose
set markers $stage/reports/8_eco_route_drc.rpt
detailed_route -output_drc $markers -droute_end_iter 24 -verbose 1

# A marker between two held nets comes from their special wiring and
# stays, because the router cannot move either. The routed database keeps
# their original wires, and the sign-off's DRC judges the result. A
# marker that touches a routed net stops the stage.
set held_only 0
set routed_markers 0
if {[file exists $markers]} {
  set handle [open $markers]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    set touches 0
    foreach source [regexp -all -inline {net:(\S+)} $sources] {
      if {[string match net:* $source]} continue
      set net [$block findNet $source]
      if {$net ne "NULL" && ![$net isSpecial]} { set touches 1 }
    }
    if {$touches} { incr routed_markers } else { incr held_only }
  }
  close $handle
}
utl::report "route markers: $routed_markers on routed nets, $held_only between held nets only"
if {$routed_markers} {
  utl::error FLW 120 "the ECO route leaves $routed_markers violations on its nets, see $markers"
}

# Diodes are placed by the edit phase, so an antenna fault here stops the
# stage rather than adding cells that the patched DEF would not carry.
set antenna_report $stage/reports/8_eco_antenna.rpt
set faults [check_antennas -report_file $antenna_report]
if {$faults} {
  utl::error FLW 121 "$faults antenna faults on the ECO's nets, see $antenna_report"
}

write_def $::env(OUT_DEF)
