# ----------------------------------------------------------------------
# place.tcl: partition placement, scan stitching and repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
read_constraints $::env(SDC)

set report $::env(REPORT)
file delete $report

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

set density 0.60
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------
# Frame store data registers at their SRAM's pin edge
# ----------------------------------------------------------------------

# The global placer left the frame stores' data registers between their
# source (the broadcast register) and the SRAM, about 340 um from the
# even store's pins behind bank B and the store itself, and each A_DIN
# net ran from a one-drive register round the macro (1.40 ns of slew at
# slow against 0.595 in run part-route-2). Each register that drives an
# A_DIN pin moves two rows off its pin, and the cell that drives its D
# pin alone (the hold multiplexer, which also reads Q) one row further.
# Buffers between the register and the pin stay one row off the pin.
# The long wire is then the broadcast register's, into standard cells.
set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]
set moved 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
  set sram_box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![string match A_DIN* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    # Timing-driven global placement may already have put a buffer on
    # the way, which moves with the register.
    set chain {}
    set flop ""
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} { set flop $inst; break }
      if {![regexp {^sg13g2_(buf|inv)_} $master]} break
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} break
    }
    if {$flop eq ""} continue
    set pin_box [$iterm getBBox]
    set below [expr {[$pin_box yMin] - [$sram_box yMin] < $row_height}]
    set step [expr {$below ? -$row_height : $row_height}]
    set edge [expr {$below ? [$sram_box yMin] - $row_height : [$sram_box yMax]}]
    foreach inst $chain {
      $inst setLocation [$pin_box xMin] [expr {$edge + $step}]
    }
    $flop setLocation [$pin_box xMin] [expr {$edge + 2 * $step}]
    incr moved
    set d_net [[$flop findITerm D] getNet]
    if {$d_net eq "NULL"} continue
    set d_driver [$d_net getFirstOutput]
    if {$d_driver eq "NULL" || [llength [$d_net getITerms]] != 2} continue
    set mux [$d_driver getInst]
    if {[[$mux getMaster] isBlock] || [string match sg13g2_sdf* [[$mux getMaster] getName]]} continue
    $mux setLocation [$pin_box xMin] [expr {$edge + 3 * $step}]
  }
}
if {$moved != 128} {
  utl::error FLW 31 "expected 128 frame store data registers on A_DIN pins, found $moved"
}
utl::report "frame store data registers moved to their SRAM pin edges: $moved"

source $::env(FLOW_DIR)/part/scan_stitch.tcl

# ----------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------

estimate_parasitics -placement
# The functional constraints hold the test controls by case analysis,
# and repair_design leaves a constant net alone: scan_en, which reaches
# about 2,200 scan enables, kept one driver and 127 ns of slew (run
# part-route-3, first try). Shift times both nets, so they are lifted
# for the electrical repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Setup repair only. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 60
detailed_placement
check_placement -verbose
optimize_mirroring

# ----------------------------------------------------------------------
# Fatal checks
# ----------------------------------------------------------------------

global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
check_constrained $report

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

utl::teeFileAppendBegin $report
puts "\n== setup at the slow corner, 5% OCV, uncertainty 0.25 ns, ideal clock"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area
report_cell_usage
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
utl::teeFileEnd

write_db $::env(OUT_DB)

# Congestion estimate from a global route that may overflow. The
# checkpoint is written first, so that it carries no route guides.
global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/reports/4_congestion.rpt
