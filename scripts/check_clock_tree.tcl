# ----------------------------------------------------------------------
# check_clock_tree.tcl: insertion delay, SRAM offset and clock slew
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set corner  $::env(CORNER)
set report  [open $::env(REPORT) w]
set failures 0
set block   [ord::get_db_block]

proc result {name ok detail} {
  upvar #0 report report failures failures
  set line [format "%-4s  %-30s %s" [expr {$ok eq "note" ? "note" : ($ok ? "ok" : "FAIL")}] $name $detail]
  puts $report $line
  puts $line
  if {$ok ne "note" && !$ok} { incr failures }
}

proc finish {} {
  upvar #0 report report failures failures
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  puts $report "clock tree $::corner: $verdict"
  puts "clock tree $::corner: $verdict"
  close $report
  exit [expr {$failures ? 1 : 0}]
}

puts $report "database  $::env(IN_DB)"
puts $report "corner    $corner"

# ----------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------

# SPEF, or estimate for development
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    result parasitics 0 "missing $::env(SPEF)"
    finish
  }
  read_spef $::env(SPEF)
  result parasitics 1 "extracted, $::env(SPEF)"
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"} {
  estimate_parasitics -placement
  result parasitics note "placement estimate (ESTIMATE=1): development figures, not a sign-off result"
} else {
  result parasitics 0 "no SPEF given, and ESTIMATE=1 not set"
  finish
}

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# ----------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------

# Tree pins and sinks
proc tree_of {port_name} {
  set pins {}
  set sinks {}
  set cells 0
  set widest 0
  set bterm [$::block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return [list {} {} 0 0] }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      lappend pins [$iterm getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} {
        set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
      } elseif {[string match sg13g2_*gcp_* $master] && $pin eq "CLK"} {
        set output GCLK
      } else {
        lappend sinks [$iterm getName]
        continue
      }
      incr cells
      set out [$inst findITerm $output]
      lappend pins [$out getName]
      if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
    }
  }
  return [list $pins $sinks $cells $widest]
}

proc pin_name {name} { return [regsub -all {\\} $name {}] }

# Mean rising arrival in ns
proc arrival {name} {
  set pin [get_pins [pin_name $name]]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} { return "" }
  return [expr {($late + $early) / 2.0}]
}

proc stats {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# ----------------------------------------------------------------------
# Clock-path slew limit
# ----------------------------------------------------------------------

# SDC limit, or SLEW_MAX
set slew_limit ""
set handle [open $::env(SDC_FILE)]
foreach line [split [read $handle] "\n"] {
  if {[string match "set_max_transition*" [string trim $line]] && [string match "*-clock_path*" $line]} {
    foreach word [regsub -all {\[[^]]*\]} $line {}] {
      if {[string is double -strict $word]} { set slew_limit $word; break }
    }
  }
}
close $handle
if {[info exists ::env(SLEW_MAX)] && $::env(SLEW_MAX) ne ""} { set slew_limit $::env(SLEW_MAX) }

# ----------------------------------------------------------------------
# Each clock
# ----------------------------------------------------------------------

# Partition insertion from clock file
set partition_insertion 0.0
if {[info exists ::env(PART_LIB)] && $::env(PART_LIB) ne ""} {
  set clock_file [file rootname $::env(PART_LIB)].clock
  if {![file exists $clock_file]} {
    result "partition view" 0 "missing $clock_file"
    finish
  }
  set handle [open $clock_file]
  set text [read $handle]
  close $handle
  if {![regexp {mean ([-0-9.]+)} $text -> partition_insertion]} {
    result "partition view" 0 "no mean register arrival in $clock_file"
    finish
  }
  result "partition view" 1 [format "registers' mean arrival %.3f ns (%s)" $partition_insertion $clock_file]
}

set sram_offset_min $::env(SRAM_OFFSET_MIN)
set sram_offset_max $::env(SRAM_OFFSET_MAX)

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set port_name [get_name [lindex [get_property $clock sources] 0]]
  lassign [tree_of $port_name] tree_pins sinks cells widest
  # Fail a clock whose widest net drives hundreds of pins, because only
  # repair buffers then stand between the port and the registers.
  if {$cells == 0 || $widest > $::env(TREE_FANOUT_MAX)} {
    result "$name tree" 0 "$cells cells, widest net drives $widest pins, so no tree is built"
    continue
  }
  result "$name tree" 1 "$cells cells, [llength $tree_pins] pins, [llength $sinks] sinks, widest net drives $widest pins"

  # Sinks by kind
  set registers {}
  set srams {}
  set partitions {}
  set other {}
  foreach sink $sinks {
    set inst_name [string range $sink 0 [expr {[string last / $sink] - 1}]]
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master]} {
      lappend srams $sink
    } elseif {$master eq "vsa_part"} {
      lappend partitions $sink
    } elseif {[string match sg13g2_*df* $master]} {
      lappend registers $sink
    } else {
      lappend other $sink
    }
  }
  if {[llength $other]} {
    result "$name other sinks" note "[llength $other] sinks that are neither flops nor macros, such as [lindex $other 0]"
  }

  # Register insertion delay and skew
  set times {}
  set missing 0
  foreach sink $registers {
    set time [arrival $sink]
    if {$time eq ""} { incr missing; continue }
    lappend times $time
  }
  if {![llength $times] || $missing} {
    result "$name registers" 0 "[llength $registers] registers, $missing without a clock arrival"
    continue
  }
  lassign [stats $times] early late mean
  result "$name insertion" 1 [format "registers %.3f to %.3f ns, mean %.3f ns (%d)" $early $late $mean [llength $times]]
  result "$name register skew" 1 [format "%.3f ns" [expr {$late - $early}]]

  # SRAM lead, judged at slow
  foreach sink $srams {
    set time [arrival $sink]
    if {$time eq ""} {
      result "$name [pin_name $sink]" 0 "no clock arrival"
      continue
    }
    set offset [expr {$mean - $time}]
    if {$corner eq "slow"} {
      result "$name SRAM [pin_name $sink]" [expr {$offset >= $sram_offset_min && $offset <= $sram_offset_max}] \
        [format "%.3f ns, %.3f ns ahead (%.2f to %.2f)" $time $offset $sram_offset_min $sram_offset_max]
    } else {
      result "$name SRAM [pin_name $sink]" note [format "%.3f ns, %.3f ns ahead (half the slow offset is planned)" $time $offset]
    }
  }

  # Partition clock pins are only reported, because flat timing judges
  # their skew.
  foreach sink $partitions {
    set time [arrival $sink]
    if {$time eq ""} {
      result "$name [pin_name $sink]" 0 "no clock arrival"
      continue
    }
    set inside [expr {$time + $partition_insertion}]
    result "$name [pin_name $sink]" note [format "%.3f ns, registers inside at %.3f ns, %+.3f ns from the top's mean" \
      $time $inside [expr {$inside - $mean}]]
  }

  # Clock slew at every tree pin
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach name_pin $tree_pins {
    set slew [get_property [get_pins [pin_name $name_pin]] slew_max]
    if {![string is double -strict $slew]} {
      result "$name slew" 0 "no slew at [pin_name $name_pin]"
      continue
    }
    if {$slew > $worst} { set worst $slew; set worst_pin [pin_name $name_pin] }
    if {$slew_limit ne "" && $slew > $slew_limit} { incr over }
  }
  if {$slew_limit eq ""} {
    result "$name slew" note [format "worst %.3f ns at %s; the SDC sets no clock-path limit" $worst $worst_pin]
  } else {
    result "$name slew" [expr {$over == 0}] [format "worst %.3f ns at %s, %d pins over %.3f ns" $worst $worst_pin $over $slew_limit]
  }
}

finish
