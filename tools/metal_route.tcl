# Hook of the metal-only fix's route stage (laypnr): the changed nets' new
# wiring on the fix's layers. laypnr keeps a net's old wiring outside the
# range, where set_routing_layers would route such a net anew.
foreach name $changed_nets {
  set_net_routing -layers $::env(METAL_LAYERS) [get_nets $name]
}
