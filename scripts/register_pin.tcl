# ----------------------------------------------------------------------
# register_pin.tcl: clock pin of the register behind a pin
# ----------------------------------------------------------------------

# Register clock pin, "" for a port
proc register_clock_pin {pin} {
  if {[$pin is_top_level_port]} { return "" }
  set found ""
  set pins [[$pin instance] pin_iterator]
  while {[$pins has_next]} {
    set candidate [$pins next]
    if {$found eq "" && [get_property $candidate is_register_clock]} { set found $candidate }
  }
  $pins finish
  return $found
}
