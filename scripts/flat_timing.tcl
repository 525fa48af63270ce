# ----------------------------------------------------------------------
# flat_timing.tcl: setup and hold across the top and its partitions
# ----------------------------------------------------------------------

# One mode and corner a session
set corner   $::env(CORNER)
set mode     $::env(MODE)
set out      $::env(OUT)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set failures 0

file mkdir $out
set summary [open $out/summary.txt w]

proc result {name ok detail} {
  upvar #0 summary summary failures failures
  set label [expr {$ok eq "note" ? "note" : ($ok ? "ok" : "FAIL")}]
  set line [format "%-4s  %-26s %s" $label $name $detail]
  puts $summary $line
  puts $line
  if {$ok ne "note" && !$ok} { incr failures }
}

proc finish {} {
  upvar #0 summary summary failures failures estimate estimate
  set verdict [expr {$failures ? "FAIL" : ($estimate ? "PASS (estimate, not a sign-off figure)" : "PASS")}]
  puts $summary "flat timing $::mode $::corner: $verdict"
  puts "flat timing $::mode $::corner: $verdict"
  close $summary
  exit [expr {$failures ? 1 : 0}]
}

puts $summary "mode $mode, corner $corner"
if {$estimate} {
  result parasitics note "ESTIMATE=1: estimated or missing parasitics, for development only and not a sign-off figure"
}

sta::set_thread_count 4

# ----------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------

# Read the platform's standard-cell views, as the sign-off does, and the
# kit's SRAM views, because the platform's SRAM views state
# max_capacitance in farads under a unit of pF.
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_views $corner]} {
  result corner 0 "unknown corner $corner"
  finish
}
read_liberty $lib_dir/[dict get $cell_views $corner].lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_lib_dir/${master}_[dict get $sram_views $corner].lib
}

# Partition netlist replaces black box
foreach netlist [list $::env(PART_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $netlist]} {
    result netlist 0 "missing $netlist"
    finish
  }
  read_verilog $netlist
}
link_design vsa_top

set partitions [lsort [lmap cell [get_cells u_part*] {get_full_name $cell}]]
result partitions [expr {[llength $partitions] == 4}] "[join $partitions { }] linked to the partition's netlist"
foreach name $partitions {
  if {[get_property [get_cells $name] ref_name] ne "vsa_part" || [llength [get_cells $name/*]] == 0} {
    result $name 0 "still a black box"
  }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Top SPEF, then each partition's
set spefs [list $::env(TOP_SPEF) ""]
foreach name $partitions { lappend spefs $::env(PART_SPEF) $name }
foreach {spef path} $spefs {
  if {$spef eq "" || ![file exists $spef]} {
    result spef [expr {$estimate ? "note" : 0}] "missing SPEF '$spef'[expr {$path ne "" ? " for $path" : ""}]"
    continue
  }
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  result spef 1 "[expr {$path eq "" ? "top" : $path}] from $spef"
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# Drivers without loads (an unused input port, or a spare tie cell whose
# loads a metal change took) have no SPEF entry and are not counted.
set unannotated 0
set unloaded 0
set partial 0
set partial_names {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section whole; continue }
  if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
  if {![regexp {^ (\S.*)$} $line -> driver]} continue
  if {$section eq "partial"} { incr partial; lappend partial_names $driver; continue }
  set loads 1
  catch {
    if {[llength [get_ports -quiet $driver]]} {
      set net [get_nets -quiet $driver]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $driver]]
    }
    set loads 0
    if {[llength $net]} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    incr unannotated
  }
}
if {$unannotated || $partial} {
  result annotation [expr {$estimate ? "note" : 0}] \
    "$unannotated unannotated and $partial partly annotated drivers ([join [lrange $partial_names 0 5] {, }]), $unloaded drivers without loads"
} else {
  result annotation 1 "every loaded driver annotated, $unloaded drivers without loads"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Top SDC for this mode. Once the trees are built it propagates the
# clocks and counts the budgets from the mean register arrival.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
if {!$::clock_tree_built} {
  result clocks [expr {$estimate ? "note" : 0}] "ideal clocks (CLOCK_TREE_BUILT=0)"
}
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC_FILE)} message]
set text [sta::redirect_string_end]
if {$failed} {
  result sdc 0 "reading $::env(SDC_FILE) failed: $message"
  finish
}
set unmatched [regexp -all -line {^Warning: .*not found} $text]
result sdc [expr {$unmatched == 0}] "$::env(SDC_FILE), $unmatched names that match nothing"

# ----------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks
set text [sta::redirect_string_end]
set handle [open $out/check_setup.rpt w]
puts $handle $text
close $handle
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained
set unclocked 0
regexp {There (?:is|are) (\d+) register/latch pins? with no clock} $text -> unclocked
result constrained [expr {$unconstrained == 0 && $unclocked == 0}] \
  "$unconstrained unconstrained endpoints, $unclocked clock pins without a clock"

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

set wns_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set wns_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns_hold  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
result setup [expr {$wns_setup >= 0}] [format "WNS %.3f ns, TNS %.3f ns" $wns_setup $tns_setup]
result hold  [expr {$wns_hold >= 0}]  [format "WNS %.3f ns, TNS %.3f ns" $wns_hold $tns_hold]

sta::redirect_file_begin $out/setup_paths.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 3
sta::redirect_file_end
sta::redirect_file_begin $out/hold_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 3
sta::redirect_file_end

# ----------------------------------------------------------------------
# Partition clock slew
# ----------------------------------------------------------------------

# Report the top's clock-path limit inside the partitions as a note
# only, because their trees are frozen and their own constraints set
# none. A tree that cannot be read fails.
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

# Clock network from each source
set seen [dict create]
set loads {}
foreach clock [all_clocks] {
  set queue [get_property $clock sources]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set to [$edge to_pin]
        if {[$edge role] ni {wire combinational} || [dict exists $seen $to]} continue
        dict set seen $to 1
        lappend queue $to
        if {[$edge role] eq "wire"} { lappend loads $to }
      }
      $edges finish
    }
  }
}

# Slew at partition clock pins
set inside {}
set unread 0
foreach pin $loads {
  set name [get_full_name $pin]
  if {![regexp {^u_part\d+/} $name]} continue
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || max($rise, $fall) <= 0.0} {
    incr unread
    continue
  }
  lappend inside [list [expr {max($rise, $fall)}] $name]
}
set inside [lsort -real -decreasing -index 0 $inside]
set empty [lmap name $partitions {
  if {[llength [lsearch -all -glob -index 1 $inside $name/*]]} continue
  set name
}]

if {!$::clock_tree_built} {
  result "partition clock slew" note "not read, the clocks are ideal"
} elseif {![llength $inside] || [llength $empty] || $unread} {
  result "partition clock slew" 0 \
    "[llength $inside] clock pins read inside the partitions, $unread without a slew, none in [join $empty {, }]"
} else {
  set over 0
  if {$slew_limit ne ""} {
    foreach entry $inside { if {[lindex $entry 0] > $slew_limit} { incr over } }
  }
  lassign [lindex $inside 0] worst worst_pin
  result "partition clock slew" note [format "worst %.3f ns at %s, %s of %d pins inside the partitions" \
    $worst $worst_pin [expr {$slew_limit eq "" ? "the SDC sets no clock-path limit" : "$over over $slew_limit ns"}] \
    [llength $inside]]

  set handle [open $out/partition_clock_slew.rpt w]
  puts $handle "mode $mode, corner $corner, limit [expr {$slew_limit eq "" ? "none" : "$slew_limit ns"}]"
  puts $handle ""
  puts $handle [format "%-10s %6s  %9s  %s" partition pins "worst ns" "worst pin"]
  foreach name $partitions {
    set entries [lsearch -all -inline -glob -index 1 $inside $name/*]
    if {![llength $entries]} {
      puts $handle [format "%-10s %6d  %9s" $name 0 -]
      continue
    }
    puts $handle [format "%-10s %6d  %9.3f  %s" $name [llength $entries] {*}[lindex $entries 0]]
  }
  puts $handle ""
  puts $handle [format "%9s  %s" "slew ns" pin]
  foreach entry [lrange $inside 0 19] {
    puts $handle [format "%9.3f  %s" {*}$entry]
  }
  close $handle
}

if {[info exists ::env(PORT_SLACK)] && $::env(PORT_SLACK) eq "1"} {
  source [file join [file dirname [info script]] port_slack.tcl]
}

finish
