# Global route preparation

source $::env(COMMON_FLOW_DIR)/port_buffers.tcl

# Repair slew and load before routing. The scan links, reordered after the tree, are longer
# than the stitch made them, and one was over the slew limit.
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose

# The repair after global routing (SKIP_INCREMENTAL_REPAIR = 0) holds slew to 75% of the
# limit. Run 437cea2a met the limit on the global routes' estimate, yet on the extracted
# detailed routes 41 pins at SS and 56 at FF were over it (worst 0.361 ns against 0.32 ns, 13%
# over), on a few long nets of 53 to 82 loads, and the same netlist on the 2.16 um M5 grid
# had 14 and 27. Their repair on the routed database routes every tile again (3 h on run
# 437cea2a), where buffers put in here are routed with the rest. The margin is set after the
# repair above, so it holds the repair on the global routes alone.
set ::env(SLEW_MARGIN) 25

# Keep half of M2 and a third of M3 for the detailed router, since the cells' pins, the M2
# rails and the vias down to them crowd those layers. The upper layers keep the platform's
# quarter.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.25

# Keep the margins free for the top
source [file join [file dirname [info script]] margin_obstruct.tcl]
