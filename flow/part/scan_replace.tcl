# ----------------------------------------------------------------------
# scan_replace.tcl: swap every flop for its scan twin
# ----------------------------------------------------------------------

# Runs ahead of the power grid, because scan_replace crashes on this kit
# once the grid is built. The chains are stitched after global placement.
set block [ord::get_db_block]

scan_replace

set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  utl::error FLW 20 "[llength $plain] flops kept no scan twin, first [lrange $plain 0 4]"
}
utl::report "scan flops: $scan"
