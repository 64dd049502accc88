# Global route preparation

source $::env(COMMON_FLOW_DIR)/port_buffers.tcl

# Repair slew and load before routing, since the repair after global routing is skipped.
# The scan links, reordered after the tree, are longer than the stitch made them, and one
# was over the slew limit.
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose

# Keep half of M2 and a third of M3 for the detailed router, since the cells' pins, the M2
# rails and the vias down to them crowd those layers. The upper layers keep the platform's
# quarter.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.25
