# ----------------------------------------------------------------------
# route_settings.tcl: the top's global-route capacity
# ----------------------------------------------------------------------

# The spine carries the broadcast, drain, register and scan nets along
# its length on Metal3 and Metal5, the top's only horizontal signal
# layers. Its gcells over the far pair ran one track short (capacity 20
# against a demand of 21, 41 gcells of overflow in run top-route-1). The
# top's cells stand at about half the partitions' density, so the top
# keeps back less of those two layers than the partition does: 30% of
# Metal3 and 10% of Metal5, against 50% and 15%. A region adjustment
# over the spine alone was tried on the partition's placement first: it
# reported 50 times the true Metal3 and Metal5 resource and overflowed
# where the plain route did not, so the setting covers the whole top.
# Each stage that routes globally calls this after routing_layers.
proc spine_capacity {} {
  set_global_routing_layer_adjustment Metal3 0.30
  set_global_routing_layer_adjustment Metal5 0.10
  utl::report "top routing adjustment: Metal3 0.30, Metal5 0.10"
}

# The clock tree's upper nets (trunk, group roots, branches) route on
# Metal4 to TopMetal1, and only leaf nets reach down to Metal2 and
# Metal3, the layers that the spine's and the strip's signals crowd.
# This alone did not keep the trunk out of the strip west of the ring
# SRAMs (0.53 pF between clk_trunk_5 and clk_trunk_6 in a trial), which
# the trunk's path in the tree stage does.
proc clock_layers {} {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
  utl::report "top clock nets above the leaves on Metal4 to TopMetal1"
}

