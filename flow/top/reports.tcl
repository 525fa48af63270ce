# ----------------------------------------------------------------------
# reports.tcl: report lines shared by the top's stages
# ----------------------------------------------------------------------

# Setup and hold per corner
proc slack_line {title} {
  puts "\n==== $title ===="
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-5s setup wns %.3f tns %.3f   hold wns %.3f tns %.3f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Clock plan at slow
#
# It is not printed on global-route parasitics, which read registers 3.05
# to 4.29 ns against 2.83 to 3.48 ns on extraction (trial top-route-8).
proc clock_plan_lines {title} {
  puts "\n==== $title ===="
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk] name register_pins means
  set arrivals {}
  dict for {pin corners} $register_pins { lappend arrivals [dict get $corners slow] }
  if {![llength $arrivals]} {
    utl::error FLW 58 "no clk register arrival to report"
  }
  set mean [sta::time_sta_ui [dict get $means slow]]
  puts [format "clk registers %d, mean %.3f, min %.3f, max %.3f ns" [llength $arrivals] $mean \
    [sta::time_sta_ui [tcl::mathfunc::min {*}$arrivals]] [sta::time_sta_ui [tcl::mathfunc::max {*}$arrivals]]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} continue
    set pin [get_pins [$inst getName]/A_CLK]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival clk slow]} {
      utl::error FLW 59 "no clk arrival at [$inst getName]/A_CLK"
    }
    puts [format "%-40s %.3f ns, %.3f ahead" [$inst getName]/A_CLK \
      [sta::time_sta_ui [dict get $arrival clk slow]] [expr {$mean - [sta::time_sta_ui [dict get $arrival clk slow]]}]]
  }
}
