# ----------------------------------------------------------------------
# route_settings.tcl: the top's global-route capacity
# ----------------------------------------------------------------------

# The top keeps back 30% of Metal3 and 10% of Metal5, less than the
# partition, because its cells stand at half the density. The spine's
# gcells over the far pair ran one track short (41 gcells of overflow in
# run top-route-1). A region adjustment over the spine alone reported 50
# times the true resource, so the setting covers the whole top.
proc spine_capacity {} {
  set_global_routing_layer_adjustment Metal3 0.30
  set_global_routing_layer_adjustment Metal5 0.10
  utl::report "top routing adjustment: Metal3 0.30, Metal5 0.10"
}
