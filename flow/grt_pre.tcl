# Global routing reserves

# Keep more of Metal2 and Metal3 free for the detailed router than placement
# assumed. With the placement's 0.30 and 0.20 the global route filled Metal2 and
# Metal3 to 42% and left Metal4 and Metal5 under 9%, so raising the lower
# layers' reserve moves nets up. They are set here and not in the floorplan
# because global placement reads the floorplan's values and would spread the
# cells for them.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
