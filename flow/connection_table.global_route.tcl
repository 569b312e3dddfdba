# Global route of the top

source $::env(FLOW_DIR)/common.tcl

set ::env(CORNERS) $::env(ROUTE_CORNERS)
load_stage 4_1_cts

# Route with the clock trunks on their own layers, as in the partition
set trunk_low [lindex $::env(CLOCK_TRUNK_LAYERS) 0]
set trunk_high [lindex $::env(CLOCK_TRUNK_LAYERS) end]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) -clock $trunk_low-$trunk_high
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$::env(TOP_ROUTING_LAYER) $::env(UPPER_ROUTE_ADJUSTMENT)
set_macro_extension 2
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# Route, accepting overflow
# After the tree of run T16 a hundred rounds left 1,066 overflows (M6 601, M7 463), and with the clock nets
# free to use every layer ten rounds left 1,277, nearly all on M2. They lie in the rows below the partitions,
# 1.8 um tall, which hold the lookup and result port buffers and registers that the placer put beside the
# partitions' south pins, and where the partitions leave no layer above. That is the floorplan's fault, so
# the top is routed with what overflow remains, and the overflow is reported for the next floorplan.
# With thirty rounds the router gave up on T17 (GRT-0232, 1,504 overflows); with ten it ends with a warning.
global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $::level_dir/reports/global_route_congestion.rpt -verbose

# Repair on routed parasitics
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair
report_hold global_route_before_repair
global_route -start_incremental
set_max_transition $::env(DATA_SLEW_LIMIT_PS) [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 20
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations -max_buffer_percent 40
repair_design -slew_margin 10 -cap_margin 10
source $::env(FLOW_DIR)/connection_table.detour.tcl
detour_nets signal $::env(DETOUR_BUFFER) detour_route
set_padding
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::level_dir/reports/global_route_congestion.rpt

estimate_parasitics -global_routing
report_stage_timing global_route
report_hold global_route
save_stage 5_1_grouted
