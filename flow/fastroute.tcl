# Run 6 left three quarters of its first detailed-route violations on M2 and
# M3, where the cells' pins are reached, so global routing keeps more of those
# two layers free than of the layers above.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The tree builder gives each root net a double-spacing rule of its own. With
# the pin access points, the router's first pass then counted a hundred times
# the capacity on one edge beside thirty gated-branch roots placed side by side
# (GRT-0229, run 10), so the rules are taken off and those nets route at the
# normal spacing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
