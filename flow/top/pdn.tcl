# ----------------------------------------------------------------------
# pdn.tcl: top power grid, TopMetal2 mesh fed from bumps
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORT)
file delete $report

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

# SRAM supplies on core net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
check_supply_pins

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# TopMetal2 runs east-west, 10 um wide, one strap of each net every 200 um
# and 90 um between the two, so no wide pair comes within the 5 um of
# TM2.bR. TopMetal1 straps stop at the obstruction over each partition.
set strap_width 10.0
set strap_pitch 200.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 50.40 -offset 20.16
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset 40.0

# Over the west arm one 6 um VDD strap (x = 1007.0 to 1013.0) beside the
# channel's VSS strap ties that arm's VDD to the grid. It keeps 6.5 um
# from u_part3, because pdngen cuts a strap that passes a macro closer.
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
add_pdn_stripe -grid core -layer TopMetal1 -width 6.00 -pitch 4000.0 \
  -offset [expr {1010.00 - $core_left}] -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------
# Partition and SRAM grids
# ----------------------------------------------------------------------

# Partition TopMetal1 straps joined
define_pdn_grid -name partition -macro -voltage_domains CORE -cells vsa_part -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# The ring SRAMs have VDD! only along the pin edge (38.8 um deep), so
# Metal5 straps every 15.12 um cross that band at least twice per net.
define_pdn_grid -name ring -macro -voltage_domains CORE \
  -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo {2.0 2.0}
add_pdn_stripe -grid ring -layer Metal5 -width 2.00 -pitch 15.12 -offset 4.00
add_pdn_connect -grid ring -layers {Metal4 Metal5}
add_pdn_connect -grid ring -layers {Metal5 TopMetal1}

pdngen

# Connectivity is checked after placement, because the tie cells on the
# SRAM pins move onto rows only then.
check_supply_pins

# ----------------------------------------------------------------------
# TopMetal2 spacing
# ----------------------------------------------------------------------

# TM2.bR measured on every TopMetal2 shape, rings and straps alike
set wide {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
      lappend wide [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
set limit_width [expr {5.0 * $dbu}]
set limit_run   [expr {50.0 * $dbu}]
set closest 1e9
set violations 0
foreach a $wide {
  lassign $a ax1 ay1 ax2 ay2
  if {min($ax2 - $ax1, $ay2 - $ay1) <= $limit_width} continue
  foreach b $wide {
    if {$a eq $b} continue
    lassign $b bx1 by1 bx2 by2
    if {min($bx2 - $bx1, $by2 - $by1) <= $limit_width} continue
    set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$run_x > $limit_run && $run_y < 0} {
      set gap [expr {-$run_y}]
    } elseif {$run_y > $limit_run && $run_x < 0} {
      set gap [expr {-$run_x}]
    } else {
      continue
    }
    set closest [expr {min($closest, $gap)}]
    if {$gap < $limit_width} { incr violations }
  }
}
if {$violations} {
  utl::error FLW 130 "$violations pairs of wide TopMetal2 lines closer than 5 um"
}

# ----------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------

# Bump array on a 200 um pitch per net, VSS offset by 100 um. The list
# feeds the sign-off's static IR-drop analysis.
set bump_pitch  200.0
set bump_margin 50.0
set bump_offset {VDD 100.0 VSS 200.0}
set bumps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
      if {[$wire yMax] - [$wire yMin] != round($strap_width * $dbu)} continue
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      set x_min [expr {[$wire xMin] / double($dbu) + $bump_margin}]
      set x_max [expr {[$wire xMax] / double($dbu) - $bump_margin}]
      for {set x [dict get $bump_offset $net]} {$x <= $x_max} {set x [expr {$x + $bump_pitch}]} {
        if {$x >= $x_min} { lappend bumps [list $net $x $y] }
      }
    }
  }
}
set bumps [lsort -index 2 -real [lsort -index 1 -real $bumps]]

set bump_file [file join [file dirname $report] bumps.toml]
set handle [open $bump_file w]
puts $handle "# TopMetal2 bumps, $bump_pitch um pitch per net: layer, x, y in um"
foreach net {VDD VSS} {
  set points [lmap bump $bumps {
    expr {[lindex $bump 0] eq $net ? [format {["TopMetal2", %.1f, %.1f]} {*}[lrange $bump 1 2]] : [continue]}
  }]
  puts $handle "sources.$net = \[[join $points {, }]\]"
}
close $handle

# ----------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------

utl::teeFileBegin $report
foreach net {VDD VSS} {
  set counts {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      set layer [expr {[$wire isVia] ? "via" : [[$wire getTechLayer] getName]}]
      dict incr counts $layer
    }
  }
  puts "$net shapes: $counts"
  puts "$net bumps: [llength [lsearch -all -index 0 $bumps $net]]"
}
puts [format "TopMetal2 wide lines: %d, closest parallel pair %.2f um (limit 5.00)" \
  [llength $wide] [expr {$closest / double($dbu)}]]
puts "bump list: $bump_file"
utl::teeFileEnd

write_db $::env(OUT_DB)
