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
# Outline edges
# ----------------------------------------------------------------------

# The outer Metal1 rails are centred on the outline, so pdngen stacks
# their vias half outside it and stretches the TopMetal1 straps and pins
# up to 0.63 um past it. On the south edge those stacks also cross the
# Metal2 and Metal4 port pins. The stacks are rebuilt inside the outline,
# none under a port pin, and the straps and pins are cut back to it.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set top_y [[$block getDieArea] yMax]

proc array_via {name bottom cut top cols size spacing bottom_enclosure top_enclosure} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer    [$tech findLayer $cut]
  $params setTopLayer    [$tech findLayer $top]
  $params setXCutSize    $size
  $params setYCutSize    $size
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setXBottomEnclosure [lindex $bottom_enclosure 0]
  $params setYBottomEnclosure [lindex $bottom_enclosure 1]
  $params setXTopEnclosure    [lindex $top_enclosure 0]
  $params setYTopEnclosure    [lindex $top_enclosure 1]
  $params setNumCutRows 1
  $params setNumCutCols $cols
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

# Edge stack: cuts 10 nm inside the outline, Metal2 to Metal4 pads of
# minimum width, one Metal5 pad up to the TopMetal1 cuts.
set edge_vias [list   [array_via edge_via1 Metal1 Via1 Metal2 9 190 220 {50 10} {50 5}]   [array_via edge_via2 Metal2 Via2 Metal3 9 190 220 {50 5}  {50 5}]   [array_via edge_via3 Metal3 Via3 Metal4 9 190 220 {50 5}  {50 5}]   [array_via edge_via4 Metal4 Via4 Metal5 9 190 220 {50 5}  {50 5}]]
set edge_top_via [array_via edge_via5 Metal5 TopVia1 TopMetal1 4 420 420 {100 100} {420 420}]

# Port pins near the south edge, as x ranges with a spacing margin
set pin_spans {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] < 2000} {
        lappend pin_spans [list [expr {[$box xMin] - 500}] [expr {[$box xMax] + 500}]]
      }
    }
  }
}

set rebuilt 0
set skipped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set stacks {}
    foreach wire [$swire getWires] {
      if {[$wire yMin] >= 0 && [$wire yMax] <= $top_y} continue
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {[[$via getBottomLayer] getName] eq "Metal1"} {
          set edge [expr {[$wire yMin] < 0 ? "south" : "north"}]
          lappend stacks [list $edge [$wire xMin] [$wire xMax]]
        }
        odb::dbSBox_destroy $wire
      } elseif {[[$wire getTechLayer] getName] eq "TopMetal1"} {
        set layer [$wire getTechLayer]
        set type  [$wire getWireShapeType]
        lassign [list [$wire xMin] [$wire xMax]] x_min x_max
        odb::dbSBox_destroy $wire
        odb::dbSBox_create $swire $layer $x_min 0 $x_max $top_y $type
      } elseif {[[$wire getTechLayer] getName] ne "Metal1"} {
        odb::dbSBox_destroy $wire
      }
    }

    foreach stack $stacks {
      lassign $stack edge x_min x_max
      set clear 1
      foreach span $pin_spans {
        if {$edge eq "south" && $x_min < [lindex $span 1] && $x_max > [lindex $span 0]} { set clear 0 }
      }
      if {!$clear} {
        incr skipped
        continue
      }
      set x [expr {($x_min + $x_max) / 2}]
      if {$edge eq "south"} {
        set cut_y 105
        set pad   [list 5 940]
        set top_y_center 630
      } else {
        set cut_y [expr {$top_y - 105}]
        set pad   [list [expr {$top_y - 940}] [expr {$top_y - 5}]]
        set top_y_center [expr {$top_y - 630}]
      }
      foreach via $edge_vias {
        odb::dbSBox_create $swire $via $x $cut_y STRIPE
      }
      odb::dbSBox_create $swire [$tech findLayer Metal5] $x_min [lindex $pad 0] $x_max [lindex $pad 1] STRIPE
      odb::dbSBox_create $swire $edge_top_via $x $top_y_center STRIPE
      incr rebuilt
    }
  }

  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [expr {max([$box yMin], 0)}] \
          [$box xMax] [expr {min([$box yMax], $top_y)}]]
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }
  }
}
puts "edge stacks rebuilt inside the outline: $rebuilt, left out under port pins: $skipped"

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
