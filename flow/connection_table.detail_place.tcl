# Top detailed placement

source $::env(FLOW_DIR)/common.tcl

load_stage 3_2_resized

# Legalize with padding
set_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place
save_stage 3_3_placed

# Estimate congestion by a global route on the placed cells
# The capacity kept back is the routing stage's, so that the estimate of the north strip matches the route
# that follows, and the router stops after 30 rounds on what it cannot clear.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$::env(TOP_ROUTING_LAYER) $::env(UPPER_ROUTE_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $::level_dir/reports/place_congestion.rpt -verbose
