# ----------------------------------------------------------------------
# rebudget.tcl: port budgets moved once from a flat run
# ----------------------------------------------------------------------

set out $::env(OUT)
file mkdir $out

proc fail {message} {
  puts "rebudget: FAIL $message"
  exit 1
}

foreach name {PART_NETLIST PART_SPEF PART_SDC FLAT_PORTS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "missing $name"
  }
}

sta::set_thread_count 4

# ----------------------------------------------------------------------
# Partition alone
# ----------------------------------------------------------------------

# Slow corner, the flat run's SPEF
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_lib_dir/${master}_slow_1p08V_125C.lib
}
read_verilog $::env(PART_NETLIST)
link_design vsa_part
read_spef $::env(PART_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded_unannotated 0
set parsed 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ } $line]} { incr parsed; continue }
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} { incr loaded_unannotated }
}
# A driver without loads (the tree's dummy loads) has no SPEF entry.
if {$parsed != 2 || $loaded_unannotated} {
  fail "$loaded_unannotated loaded drivers without parasitics"
}
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)

# Worst setup through each port
set partition_slack {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set worst ""
  foreach end [find_timing_paths -through $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} continue
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst ne ""} { dict set partition_slack $name $worst }
}
if {[dict size $partition_slack] == 0} {
  fail "no constrained port path in the partition"
}

# ----------------------------------------------------------------------
# Flat slack in four placements
# ----------------------------------------------------------------------

set handle [open $::env(FLAT_PORTS)]
set header [gets $handle]
if {$header ne "instance\tport\tdirection\tsetup_ns\tsetup_clock_apart_ns\thold_ns\thold_clock_apart_ns"} {
  fail "unexpected header in $::env(FLAT_PORTS)"
}
set flat_rows {}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 7} { fail "unparsed line: $line" }
  lappend flat_rows $fields
}
close $handle
if {[llength $flat_rows] != 800} {
  fail "[llength $flat_rows] flat rows, 800 expected (200 ports, four placements)"
}

# ----------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------

set groups {
  broadcast_in  input  {bc_valid bc_addr[*] bc_data[*] ctl_frame ctl_first ctl_close}
  status_out    output {st_ready st_busy st_closed st_perr}
  drain_in      input  {dr_req dr_credit}
  drain_out     output {dr_valid dr_last dr_data[*]}
  register_in   input  {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}
  register_out  output {cfg_rvalid cfg_rdata[*]}
  reset_in      input  {rst_n}
  scan_in       input  {scan_en test_mode scan_in[*]}
  scan_out      output {scan_out[*]}
}
set budget $::env(BUDGET_MAX)

proc in_group {port patterns} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} { return 1 }
  }
  return 0
}

set report [open $out/rebudget.txt w]
puts $report [format "%-13s %-6s %5s %9s %9s %-24s %9s %-18s %9s" \
  group dir ports part_ns top_ns worst_top_pin flat_ns worst_part_pin new_max]
set grouped 0
foreach {group direction patterns} $groups {
  set part_worst ""
  set part_pin ""
  set top_worst ""
  set top_pin ""
  set flat_at_top ""
  set ports 0
  dict for {port slack} $partition_slack {
    if {![in_group $port $patterns]} continue
    incr ports
    if {$part_worst eq "" || $slack < $part_worst} { set part_worst $slack; set part_pin $port }
  }
  foreach row $flat_rows {
    lassign $row instance port dir setup
    if {![in_group $port $patterns] || $setup eq "-" || ![dict exists $partition_slack $port]} continue
    if {$dir ne $direction} { fail "$port is $dir in the flat run, $direction in its group" }
    # Top slack is the flat slack less the partition slack, because the
    # budget splits one path between the two levels.
    set top [expr {$setup - [dict get $partition_slack $port]}]
    if {$top_worst eq "" || $top < $top_worst} {
      set top_worst $top
      set top_pin $instance/$port
      set flat_at_top $setup
    }
  }
  if {$ports == 0 || $top_worst eq ""} { fail "group $group has no timed port" }
  incr grouped $ports
  # Moving the maximum by d takes d from the partition and gives it to
  # the top, so half the difference equalises the two.
  set moved [expr {$budget + ($part_worst - $top_worst) / 2.0}]
  set new_max [expr {floor($moved / 0.05 + 1e-9) * 0.05}]
  puts $report [format "%-13s %-6s %5d %+9.3f %+9.3f %-24s %+9.3f %-18s %9.2f" \
    $group $direction $ports $part_worst $top_worst $top_pin $flat_at_top $part_pin $new_max]
}
if {$grouped != [dict size $partition_slack]} {
  fail "$grouped grouped ports, [dict size $partition_slack] ports with paths"
}
close $report
puts [exec cat $out/rebudget.txt]
puts "rebudget: done"
