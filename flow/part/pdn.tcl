# ----------------------------------------------------------------------
# pdn.tcl: partition power grid up to TopMetal1
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set report $::env(REPORT)
file delete $report

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

# The SRAM periphery (VDD!) and array (VDDARRAY!) share the core supply.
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

# Metal1 rails run east-west like Metal5, so they join the TopMetal1
# straps directly. Metal5 straps are kept to the SRAMs because Metal5
# carries the bands' east-west signals, and because core Metal5 straps
# between the rails and TopMetal1 stall pdngen on this kit. TopMetal1
# straps are the partition's supply pins, where the top lands its
# TopMetal2 grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 48.00  -offset 12.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------

# The SRAM supply pins stand upright on Metal4, VDD! only along the pin
# edge (38.8 um deep). Metal5 straps every 15.12 um cross that band at
# least twice for each net, whatever the orientation. The halo stays
# under a micron: at the rows' 3.78 um keep-out it cut the TopMetal1
# vias off the rail next to each SRAM, and that rail dropped 1% of VDD.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -halo {0.96 0.84}
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 15.12 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------

check_supply_pins

utl::teeFileBegin $report
foreach net {VDD VSS} {
  set wires 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    incr wires [llength [$swire getWires]]
  }
  puts "$net special wires and vias: $wires"
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    set boxes 0
    foreach bpin [$bterm getBPins] { incr boxes [llength [$bpin getBoxes]] }
    puts "supply pin [$bterm getName]: $boxes shapes"
  }
}
utl::teeFileEnd

write_db $::env(OUT_DB)
