# ============================================================================
# pre_grt.tcl  Routing resources of the top for the global router
# ============================================================================

# The top's own cells fill a tenth of its area, so the router is given more
# of each layer than the stock reservation of a quarter leaves it.
set_global_routing_layer_adjustment M2-M7 $::env(GRT_LAYER_ADJUST)
