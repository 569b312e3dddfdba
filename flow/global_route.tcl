# Global route

source $::env(FLOW_DIR)/common.tcl

set ::env(CORNERS) $::env(ROUTE_CORNERS)
load_stage 4_1_cts
source $::env(FLOW_DIR)/clock.tcl

# Route with the clock trunks on their own layers
# Every clock net above the leaves is routed on the trunk layers, and the leaves with the signals.
set trunk_low [lindex $::env(CLOCK_TRUNK_LAYERS) 0]
set trunk_high [lindex $::env(CLOCK_TRUNK_LAYERS) end]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) -clock $trunk_low-$trunk_high

# Reserve routing capacity
# Less is kept back on M5 and above. With 0.25 there too, the router detoured the trunk nets around the pin
# escapes at the north edge, and one gated branch came 250 ps late.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$::env(TOP_ROUTING_LAYER) $::env(UPPER_ROUTE_ADJUSTMENT)

# Keep most of the layer under the trunks back
# The router treats the clock layers as a preference. Where the horizontal trunk layer was busy, it ran clock
# trunk wires on M4 for up to 10 um, and that layer's capacity is what decides how often.
if {[has_setting UNDER_TRUNK_ROUTE_ADJUSTMENT]} {
    set tech [ord::get_db_tech]
    set under [$tech findRoutingLayer [expr {[[$tech findLayer $trunk_low] getRoutingLevel] - 1}]]
    set_global_routing_layer_adjustment [$under getName] $::env(UNDER_TRUNK_ROUTE_ADJUSTMENT)
}
set_macro_extension 2

# Take the tree's spacing rules off
# The tree builder gives its upper nets double spacing, which on the two trunk layers made the router
# drop them one net at a time while it searched for a route without overflow.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
global_route -congestion_iterations 100 -congestion_report_file $::level_dir/reports/global_route_congestion.rpt \
    -verbose

# Repair on routed parasitics
# Each repair is legalized with the router in incremental mode, so only the nets that moved are routed again.
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair
report_hold global_route_before_repair
global_route -start_incremental

# Bring the port registers back to the mean on routed clock wires
# The placer is set up first, because insert_buffer legalizes each new buffer and stopped with a floating
# point exception in a session that had not placed anything yet.
if {[has_setting PORT_CLOCK_BAND_PS]} {
    set ::clock_parasitics -global_routing
    set_padding
    detailed_placement
    band_port_registers [get_clocks $::env(PARTITION_CLOCK)] $::env(PORT_CLOCK_BAND_PS) {clk scan_enable test_mode}
}

# Repair slews to a limit below the Liberty's
# Signoff read 342 ps on an enable pin that the routed estimate had kept under the 320 ps limit, and the hold
# cells added after repair_design slowed a few more nets past it.
if {[has_setting DATA_SLEW_LIMIT_PS]} {
    set_max_transition $::env(DATA_SLEW_LIMIT_PS) [current_design]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 20
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations -max_buffer_percent 40
if {[has_setting DATA_SLEW_LIMIT_PS]} {
    repair_design -slew_margin 10 -cap_margin 10
}
set_padding
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::level_dir/reports/global_route_congestion.rpt

# Route every net again
# The incremental routes left some moved buffers' pins outside any guide, which stops the detailed router.
global_route -congestion_iterations 100 -congestion_report_file $::level_dir/reports/global_route_congestion.rpt \
    -verbose

# Keep the clock trunks on their layers
source $::env(FLOW_DIR)/trunk.tcl
lift_trunk_guides

estimate_parasitics -global_routing
report_stage_timing global_route
report_hold global_route
report_clock_arrivals global_route
save_stage 5_1_grouted
