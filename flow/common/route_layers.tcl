# ============================================================================
# route_layers.tcl : routing layers and capacities for global routing
# ============================================================================
# Detailed routing stays on MIN_ROUTING_LAYER to MAX_ROUTING_LAYER. A level
# may name a GR_CEILING_LAYER above its top routing layer: the global
# router then counts that layer in its range with no capacity, so that no
# net is routed on it. The router blocks every gcell of the top routing
# layer over a hardened block's instance when that layer is its highest;
# with a layer above it at no capacity, the top routing layer keeps its
# tracks over the block (the top's routing record, section 7).

proc hfe_routing_layers {} {
  set bottom [hfe_setting MIN_ROUTING_LAYER]
  set top    [hfe_setting MAX_ROUTING_LAYER]
  set ceiling ""
  set variable $::env(HFE_LEVEL)_GR_CEILING_LAYER
  if {[info exists ::env($variable)]} {
    set ceiling [string trim $::env($variable)]
  }
  if {$ceiling eq ""} {
    set_routing_layers -signal $bottom-$top -clock [hfe_setting MIN_CLOCK_LAYER]-$top
    set_global_routing_layer_adjustment $bottom-$top [hfe_setting LAYER_ADJUSTMENT]
    return
  }
  set tech [[ord::get_db] getTech]
  set top_level     [[$tech findLayer $top] getRoutingLevel]
  set ceiling_layer [$tech findLayer $ceiling]
  if {$ceiling_layer eq "NULL" || [$ceiling_layer getRoutingLevel] != $top_level + 1} {
    error "HFE-ROUTE GR_CEILING_LAYER $ceiling is not the routing layer above $top"
  }
  set_routing_layers -signal $bottom-$ceiling -clock [hfe_setting MIN_CLOCK_LAYER]-$top
  set_global_routing_layer_adjustment $bottom-$top [hfe_setting LAYER_ADJUSTMENT]
  set_global_routing_layer_adjustment $ceiling 1.0
  puts "HFE-ROUTE global routing on $bottom to $top, $ceiling counted with no capacity"
}
