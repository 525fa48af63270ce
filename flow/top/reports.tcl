# ----------------------------------------------------------------------
# reports.tcl: report lines shared by the top's stages
# ----------------------------------------------------------------------

# One line a corner: worst and total setup and hold slack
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
