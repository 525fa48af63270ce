# ----------------------------------------------------------------------
# check_clock_slew.tcl: slew at every pin of the top's clock trees
# ----------------------------------------------------------------------

set corner   $::env(CORNER)
set mode     $::env(MODE)
set report   [open $::env(REPORT) w]
set failures 0

proc result {name ok detail} {
  upvar #0 report report failures failures
  set line [format "%-4s  %-22s %s" [expr {$ok eq "note" ? "note" : ($ok ? "ok" : "FAIL")}] $name $detail]
  puts $report $line
  puts $line
  if {$ok ne "note" && !$ok} { incr failures }
}

proc finish {} {
  upvar #0 report report failures failures
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  puts $report "$verdict  clock slew $::mode $::corner"
  puts "$verdict  clock slew $::mode $::corner"
  close $report
  exit [expr {$failures ? 1 : 0}]
}

puts $report "database  $::env(IN_DB)"
puts $report "sdc       $::env(SDC_FILE)"
puts $report "corner    $corner"
puts $report "mode      $mode"

# Errors end in a FAIL line
if {[catch {

# ----------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
set block [ord::get_db_block]

# Sign-off extraction only
if {![info exists ::env(SPEF)] || $::env(SPEF) eq "" || ![file exists $::env(SPEF)]} {
  result parasitics 0 "missing SPEF '[expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]'"
  finish
}
read_spef $::env(SPEF)
result parasitics 1 "extracted, $::env(SPEF)"

# Propagated clocks
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# ----------------------------------------------------------------------
# Limit
# ----------------------------------------------------------------------

# SDC limit, CLOCK_SLEW_MAX override
set limit ""
set handle [open $::env(SDC_FILE)]
foreach line [split [read $handle] "\n"] {
  if {[string match "set_max_transition*" [string trim $line]] && [string match "*-clock_path*" $line]} {
    foreach word [regsub -all {\[[^]]*\]} $line {}] {
      if {[string is double -strict $word]} { set limit $word; break }
    }
  }
}
close $handle
if {[info exists ::env(CLOCK_SLEW_MAX)] && $::env(CLOCK_SLEW_MAX) ne ""} {
  set limit $::env(CLOCK_SLEW_MAX)
  result limit note [format "%.3f ns from CLOCK_SLEW_MAX, not the SDC's" $limit]
} elseif {$limit eq ""} {
  result limit 0 "$::env(SDC_FILE) sets no set_max_transition -clock_path"
  finish
} else {
  result limit 1 [format "%.3f ns, set_max_transition -clock_path of the SDC" $limit]
}

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

# Clock network walk
proc clock_loads {source} {
  set loads {}
  set seen [dict create $source 1]
  set queue [list $source]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        set to [$edge to_pin]
        if {$role eq "wire"} {
          if {[dict exists $seen $to]} continue
          dict set seen $to 1
          lappend loads $to
          lappend queue $to
        } elseif {$role eq "combinational" && ![[[sta::sta_to_db_inst [$to instance]] getMaster] isBlock]} {
          if {[dict exists $seen $to]} continue
          dict set seen $to 1
          lappend queue $to
        }
      }
      $edges finish
    }
  }
  return $loads
}

set register_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set register_pins $pin 1 }

# Loads by kind
set pins [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set loads [clock_loads $source]
    result $clock_name [expr {[llength $loads] > 0}] "[llength $loads] loads from [get_full_name $source]"
    dict set pins $source [list port $clock_name]
    foreach pin $loads {
      if {[dict exists $pins $pin]} continue
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      set master_name [$master getName]
      set combinational 0
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "combinational"} { set combinational 1 }
        }
        $edges finish
      }
      if {$master_name eq "vsa_part"} {
        set kind partition
      } elseif {[$master isBlock]} {
        set kind sram
      } elseif {$combinational} {
        set kind tree
      } elseif {[dict exists $register_pins $pin]} {
        set kind register
      } elseif {[string match *ANTENNACELL [$master getType]]} {
        set kind diode
      } else {
        set kind other
      }
      dict set pins $pin [list $kind $clock_name]
    }
  }
}

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

# Walk coverage
set traced [dict create]
dict for {pin info} $pins { dict set traced [regsub -all {\\} [get_full_name $pin] {}] 1 }
set missed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [regsub -all {\\} [$iterm getName] {}]
    if {![dict exists $traced $name]} { lappend missed $name }
  }
}
dict for {pin _} $register_pins {
  set name [regsub -all {\\} [get_full_name $pin] {}]
  if {[llength [get_property $pin clocks]] && ![dict exists $traced $name]} {
    lappend missed $name
  }
}
set missed [lsort -unique $missed]
result coverage [expr {[llength $missed] == 0}] \
  [expr {[llength $missed] ? "[llength $missed] clock pins not reached from a clock source, such as [lrange $missed 0 4]" \
    : "every input on a CLOCK net and every clocked register pin reached"}]

# ----------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------

set count [dict create port 0 tree 0 register 0 sram 0 partition 0 diode 0 other 0]
set worst_of [dict create]
set slews {}
set unread {}
set ideal 0
dict for {pin info} $pins {
  lassign $info kind clock_name
  set name [get_full_name $pin]
  dict incr count $kind
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || max($rise, $fall) <= 0.0} {
    lappend unread $name
    continue
  }
  if {$kind ne "port" && [sta::is_ideal_clock $pin]} { incr ideal }
  set slew [expr {max($rise, $fall)}]
  lappend slews [list $slew $name $kind $clock_name]
  if {![dict exists $worst_of $kind] || $slew > [lindex [dict get $worst_of $kind] 0]} {
    dict set worst_of $kind [list $slew $name]
  }
}

set registers [llength [all_registers -cells]]
set total [dict size $pins]
result pins [expr {$total >= $registers && [dict get $count register] > 0}] \
  "$total pins read, [dict get $count register] register clock pins, $registers registers in the design"
if {[llength $unread]} {
  result "no slew" 0 "[llength $unread] pins without a slew, such as [lrange $unread 0 4]"
}
if {$ideal} {
  result propagation 0 "$ideal pins on an ideal clock"
}
if {[dict get $count other]} {
  result "other pins" note "[dict get $count other] pins that are neither tree cells, registers nor macros"
}

puts $report ""
puts $report [format "      %-22s %6s  %9s  %s" kind pins "worst ns" "worst pin"]
foreach {kind label} {
  port      "clock port"
  tree      "buffer and gate input"
  register  "register clock pin"
  sram      "SRAM A_CLK"
  partition "partition clk"
  diode     "antenna diode"
  other     "other"
} {
  if {[dict exists $worst_of $kind]} {
    lassign [dict get $worst_of $kind] slew name
    puts $report [format "      %-22s %6d  %9.3f  %s" $label [dict get $count $kind] $slew $name]
  } else {
    puts $report [format "      %-22s %6d  %9s" $label [dict get $count $kind] -]
  }
}
puts $report ""

set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $limit} { incr over }
}
if {[llength $slews]} {
  lassign [lindex $slews 0] slew name kind clock_name
  result slew [expr {$over == 0}] [format "worst %.3f ns at %s (%s), %d of %d pins over %.3f ns" \
    $slew $name $clock_name $over [llength $slews] $limit]
} else {
  result slew 0 "no slew read"
}

puts $report ""
puts $report [format "      %9s  %-8s %-10s %s" "slew ns" clock kind pin]
foreach entry [lrange $slews 0 19] {
  lassign $entry slew name kind clock_name
  puts $report [format "      %9.3f  %-8s %-10s %s%s" $slew $clock_name $kind $name [expr {$slew > $limit ? "  over" : ""}]]
}
puts $report ""

} message]} {
  result error 0 "[lindex [split $message "\n"] 0], see the run's log"
}

finish
