# Detailed route

source $::env(FLOW_DIR)/common.tcl

set ::env(CORNERS) $::env(ROUTE_CORNERS)
load_stage 5_1_grouted

# Route on the global router's guides
set_thread_count $::env(THREADS)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_ROUTING_LAYER) \
    -output_drc $::level_dir/reports/detail_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "detail_route: $violations violations left"

save_stage 5_2_routed
