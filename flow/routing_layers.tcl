# Routing layers and global-route capacity, shared by the global route stage and the
# congestion probe. Crowding Metal2 slows the detailed router most, so Metal2 and Metal3
# keep more of their capacity in reserve than the upper layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The spine passage holds no cells, so its Metal2 needs no room for pin access and keeps
# the upper layers' reserve.
set passage [spine_passage [ord::get_db_block]]
set_global_routing_region_adjustment $passage -layer Metal2 -adjustment 0.15
