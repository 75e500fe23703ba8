# Cluster global route setup

# Repair setup to the B0 reserve, as after placement and the tree
set ::env(SETUP_SLACK_MARGIN) $::env(CLUSTER_SETUP_RESERVE)

# Leave more of each layer to the router
# The platform's 25% adjustment left 25 gcells over capacity, all in one
# column at the west edge of the crossbar block, where the bank buses turn
# into the block on M2, M4 and M6. Overall usage was 25%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.18
