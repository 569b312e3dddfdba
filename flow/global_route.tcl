# Global route

source $::env(FLOW_DIR)/common.tcl

set ::env(CORNERS) $::env(ROUTE_CORNERS)
load_stage 4_1_cts

# Route with the clock trunks on their own layers
# Every clock net above the leaves is routed on the trunk layers, and the leaves with the signals.
set trunk_low [lindex $::env(CLOCK_TRUNK_LAYERS) 0]
set trunk_high [lindex $::env(CLOCK_TRUNK_LAYERS) end]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) -clock $trunk_low-$trunk_high
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_macro_extension 2
global_route -congestion_iterations 100 -congestion_report_file $::level_dir/reports/global_route_congestion.rpt \
    -verbose

# Repair on routed parasitics
# Each repair is legalized with the router in incremental mode, so only the nets that moved are routed again.
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
set_padding
detailed_placement
global_route -end_incremental -congestion_report_file $::level_dir/reports/global_route_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 20
# Free the delay cells for hold
# The platform bars every xp67 size, which takes the HB delay cells away from hold repair, so scan paths between
# clock branches would need thousands of plain buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations -max_buffer_percent 40
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::level_dir/reports/global_route_congestion.rpt

estimate_parasitics -global_routing
report_stage_timing global_route
report_hold global_route
report_clock_arrivals global_route
save_stage 5_1_grouted
