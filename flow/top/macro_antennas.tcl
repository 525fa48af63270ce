# ----------------------------------------------------------------------
# macro_antennas.tcl: buffers ahead of SRAM inputs near the antenna limit
# ----------------------------------------------------------------------

# Sourced by the final stage only, after antenna.tcl and keep_outs.tcl.
#
# The SRAMs' LEF gives each input a gate area (0.20085 um2 on A_ADDR),
# and check_antennas judges their nets on it. The strict antenna deck
# (make check-antenna-strict) measures the gates in the SRAM's layout
# instead. On release 1.7's top (run release-9) it gave ring slot 1's
# A_ADDR[6] gates a Metal3 ratio of 241.93, over the 220 that may stand,
# where check_antennas gave the same net's Metal3 island 186.15 (limit
# 200): the net ran 183 um on Metal3 from the pin and met its driver only
# through Metal4. Both figures count the same island, so the kit's LEF
# gate area stands about 1.30 times the drawn one, and an SRAM input is
# held to 150 here (220 / 1.30 = 169, less a margin for the figures'
# spread over the other inputs, which the run did not measure). The next
# highest SRAM input of that top stood at 64.72.

# Worst cumulative area ratio of a net against its required ratio,
# scaled to a limit of 200, from check_antennas' verbose report. Layers
# whose required ratio is raised by a connected diffusion count on that
# raised figure.
proc net_antenna_ratio {net_name scratch} {
  check_antennas -net $net_name -verbose -report_file $scratch
  set handle [open $scratch]
  set text [read $handle]
  close $handle
  set worst 0.0
  set value ""
  set seen 0
  foreach line [split $text "\n"] {
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} continue
    if {$value ne "" && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
      incr seen
      if {$required > 0} { set worst [expr {max($worst, $value / $required * 200.0)}] }
    }
    set value ""
  }
  if {!$seen && [string match "*Net: *" $text]} {
    utl::error FLW 83 "check_antennas gave no cumulative area ratio for $net_name in $scratch"
  }
  return $worst
}

# Every SRAM input pin whose net stands over limit gets a sg13g2_buf_8 at
# the pin, so that the long wire ends at the buffer's input, which the
# strict deck and check_antennas judge alike. Returns report lines and
# the number of buffers.
proc buffer_macro_antennas {limit markers prefix scratch} {
  set block [ord::get_db_block]
  set pins {}
  set lines {}
  set judged 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      incr judged
      set ratio [net_antenna_ratio [$net getName] $scratch]
      if {$ratio <= $limit} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $name
      lappend lines [format "%s on %s: ratio %.2f over %.0f, buffer added" $name [$net getName] $ratio $limit]
    }
  }
  if {!$judged} { utl::error FLW 84 "no SRAM input pin to judge" }
  lappend lines "SRAM input pins judged: $judged, over $limit: [llength $pins]"
  if {![llength $pins]} { return [list $lines 0] }
  set before [net_signatures]
  global_route -start_incremental
  set index 0
  foreach name $pins {
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
    incr index
  }
  clear_keep_outs
  detailed_placement
  destroy_changed_wires $before
  global_route -end_incremental -allow_congestion
  route_detailed $markers
  return [list $lines $index]
}
