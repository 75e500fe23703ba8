# Cluster global route setup

# Repair setup to the B0 reserve, as after placement and the tree
set ::env(SETUP_SLACK_MARGIN) $::env(CLUSTER_SETUP_RESERVE)

# Keep global routes off the lowest layers
# The platform's 25% adjustment on every layer left 25 gcells over capacity in
# one column at the west edge of the crossbar block. At 18% global route was
# clean, but the first detailed route pass left 34,449 markers, 84% of them
# between x = 160 and 300 um (the crossbar block) and mostly shorts and
# end-of-line spacing on M2 and M3, while M5 to M7 carried 1 to 12%. Reserve
# more of M2 and M3 for the cells' own pins and move the long wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
